source [file dirname [info script]]/settings.tcl

set corners {ss tt ff}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LAYOUT_INPUT)

set reports [file dirname $::env(LAYOUT_INPUT)]/reports
file mkdir $reports

# parasitics
# The extraction stage writes this SPEF from the same layout. It is read before the constraints, so that the port budgets
# are taken from the extracted tree, and again after them, because set_load in the constraints is timed wrongly until the
# SPEF is read anew.
set spef [file rootname $::env(LAYOUT_INPUT)].spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}

# setup at the slow corner
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes ss -group_path_count 10 -format end
report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/6_eco_setup.rpt

# hold at the slow and fast corners
foreach corner {ss ff} {
  puts "hold at $corner"
  report_checks -path_delay min -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack > $reports/6_eco_hold_$corner.rpt
}
report_tns -min
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.rpt

# cells and threshold flavours
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "design cells %d without spares, taps and srams, slvt %d, %.2f%%" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# router violations
set markers 0
set drc [open $reports/6_eco_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
}
close $drc
puts "router violations: $markers"

# clock report
# Latencies are taken without the derates, so that skew is the tree's own.
unset_timing_derate
set clock_report [open $reports/6_eco_clock.rpt w]
foreach corner $corners {
  with_output_to_variable latency {report_clock_latency -scenes $corner}
  puts $clock_report "corner $corner"
  puts $clock_report $latency
}
close $clock_report
