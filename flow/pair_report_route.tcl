source [file dirname [info script]]/pair_settings.tcl

# corners
# Both macros are timed from their own Liberty model of each corner.
set corners {ss tt ff}
set macro_views $::env(PAIR_MACRO_VIEWS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_views/$pair_macro.lef
define_corners {*}$corners
foreach corner $corners {
  foreach lib [string map [list _SS_ _[string toupper $corner]_] [lsearch -all -inline -not -glob $slow_libs *fakeram*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $macro_views/${pair_macro}_$corner.lib
}
read_db $::env(LAYOUT_INPUT)

set reports [file dirname $::env(LAYOUT_INPUT)]/reports
file mkdir $reports

# parasitics
# The SPEF is read before the constraints and again after them, because
# set_load in the constraints is timed wrongly until the SPEF is read anew.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(LAYOUT_INPUT)].spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# The constraints set the macro register clocks from the arrival at the macro
# pins, which this session holds at three corners, so the latency of each
# corner is set again here before that corner is reported.
set ::clock_tree_built 1
set ::env(PAIR_CORNER) ss
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [get_clocks {core_clk ring_clk}]
foreach corner $corners {
  read_spef -corner $corner $spef
}

proc set_register_latency {corner} {
  set channel [open build/mdet_pair/mdet_arrival_$corner.txt]
  set macro_arrival [dict create {*}[read $channel]]
  close $channel
  foreach clock {core_clk ring_clk} {
    foreach macro {west east} {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 u_$macro/$clock}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at u_$macro/$clock at $corner"
      }
      set latency [expr {($early + $late) / 2 + [dict get $macro_arrival $clock]}]
      set_clock_latency -source $latency [get_clocks ${clock}_$macro]
      puts [format "register clock %s_%s at %s: %.1f ps" $clock $macro $corner $latency]
    }
  }
}

proc worst_slack {check corner} {
  set slacks [lmap path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1] {
    get_property $path slack
  }]
  tcl::mathfunc::min {*}$slacks
}

# setup at the slow corner
set_register_latency ss
puts "worst slack max [worst_slack max ss]"
report_tns
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/5_route_setup.rpt

# hold at the slow and fast corners
set hold_slacks {}
foreach corner {ss ff} {
  set_register_latency $corner
  puts "hold at $corner"
  report_checks -path_delay min -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack > $reports/5_route_hold_$corner.rpt
  lappend hold_slacks [worst_slack min $corner]
}
report_tns -min
puts "worst slack min [tcl::mathfunc::min {*}$hold_slacks]"
set_register_latency ss
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt

# links between the macros
# The ring and the strobe leave u_west on its east edge and enter u_east on its
# west edge, with no cell between, so each path is timed from one macro model
# into the other.
set links [open $reports/5_route_links.rpt w]
set worst_link {setup "" hold ""}
foreach {link pins} {strobe {strobe_out} ring {ring_out_data[*] ring_out_frame}} {
  set through [get_pins [lmap pin $pins {string cat $pair_west/$pin}]]
  foreach {check corner} {max ss min ss min ff} {
    set paths [find_timing_paths -path_delay $check -scenes $corner -through $through \
      -group_path_count 100 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
      puts "link $link $kind $corner: no path"
    } else {
      if {[dict get $worst_link $kind] eq "" || $worst < [dict get $worst_link $kind]} {
        dict set worst_link $kind $worst
      }
      puts [format "link %s %s %s: %.1f ps over %d paths" $link $kind $corner $worst [llength $paths]]
    }
    puts $links "$link $kind $corner"
    with_output_to_variable text {
      report_checks -path_delay $check -scenes $corner -through $through -fields {slew cap}
    }
    puts $links $text
  }
}
close $links
# a missing link path counts as a miss in the stage gate, which then finds no figure
dict for {kind slack} $worst_link {
  if {$slack ne ""} {
    puts [format "worst link slack %s %.1f" $kind $slack]
  }
}

# router violations
set markers 0
set drc [open $reports/5_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
}
close $drc
puts "router violations: $markers"

# clock report
# Latencies are taken without the derates, so that the skew between the two
# macro clock pins is the pair's own.
unset_timing_derate
set clock_report [open $reports/5_route_clock.rpt w]
foreach corner $corners {
  with_output_to_variable latency {report_clock_latency -scenes $corner}
  puts $clock_report "corner $corner"
  puts $clock_report $latency
}
close $clock_report
