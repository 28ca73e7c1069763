source [file dirname [info script]]/pair_settings.tcl

# One corner a session, since with several loaded the clock latencies of the
# macros' own trees mix corners.
set corner $::env(PAIR_CORNER)
set macro_netlist $::env(PAIR_MACRO_NETLIST)
set macro_spef $::env(PAIR_MACRO_SPEF)

# both levels as netlists
# The macro is read as its routed netlist, not as its abstract, so its LEF and
# Liberty views stay unread.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
  read_liberty $lib
}
read_verilog $macro_netlist
read_verilog $::env(LAYOUT_NETLIST)
link_design -hier mdet_pair

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
# The SRAMs have a typical view only, which takes the 10% derate of the macro's
# own sign-off.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# parasitics of the pair and of each copy of the macro
read_spef $::env(PAIR_SPEF)
foreach inst [list $pair_west $pair_east] {
  read_spef -path $inst $macro_spef
}

puts "flat: [llength [get_cells -hierarchical *]] cells at $corner"

# links between the macros
set model [dict create]
if {[file exists $::env(PAIR_MODEL_LOG)]} {
  set log [open $::env(PAIR_MODEL_LOG)]
  while {[gets $log line] >= 0} {
    if {[regexp {^link (\S+) (\S+) (\S+): (\S+) ps} $line -> link kind model_corner slack]} {
      dict set model "$link $kind $model_corner" $slack
    }
  }
  close $log
}
set checks [expr {$corner eq "ss" ? {max min} : {min}}]
foreach {link pins} {strobe {strobe_out} ring {ring_out_data[*] ring_out_frame}} {
  set through [get_pins [lmap pin $pins {string cat $pair_west/$pin}]]
  foreach check $checks {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $check -through $through -group_path_count 100 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts "flat link $link $kind $corner: no path"
      continue
    }
    set key "$link $kind $corner"
    if {[dict exists $model $key]} {
      set from_model [dict get $model $key]
      puts [format "flat link %s %s %s: %.1f ps flat, %.1f ps from the models, %+.1f ps" \
        $link $kind $corner $worst $from_model [expr {$worst - $from_model}]]
    } else {
      puts [format "flat link %s %s %s: %.1f ps flat, no model figure" $link $kind $corner $worst]
    }
    report_checks -path_delay $check -through $through -fields {slew cap} -digits 1
  }
}
