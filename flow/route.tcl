source [file dirname [info script]]/settings.tcl

# Hold is repaired at the slow and fast corners together, as after the tree.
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
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set_extracted_wire_rc
set_dont_use $dont_use_cells
set_dont_use $place_dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set output_dir [file dirname $::env(LAYOUT_OUTPUT)]
set reports $output_dir/reports
file mkdir $reports

# global route
# Any overflow left after the congestion rounds stops the stage here, ahead of
# detailed routing.
global_route -verbose -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_tns
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -format slack_only
}

# timing repair on the global routes
repair_design
# hold margin: the ECO's 5 ps aim plus 2.2 ps, the 95th percentile of the global-route estimate's optimism over the
# ends that it put under 15 ps, rounded up (run 020; doc/plan.rst, section Repair margins)
set grt_hold_margin 8
repair_timing -setup -setup_margin $setup_margin
# hold repair may take the kit's delay cells, which give one end its delay in one cell where buffers took two or
# three; they stay barred from every other repair
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $grt_hold_margin -hold_missed_only
set_dont_use $hold_delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_design_area
write_db $output_dir/5_1_grt.odb
write_def $output_dir/5_1_grt.def

# antennas
# The kit's LEF files carry no antenna rules and the library has no diode, so
# the check is kept for the record and nothing is repaired.
puts "antenna violations after global route: [check_antennas]"

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
puts "antenna violations after detailed route: [check_antennas]"
puts "wiring faults: [check_wiring]"

write_db $::env(LAYOUT_OUTPUT)
write_def [file rootname $::env(LAYOUT_OUTPUT)].def

# clock report on the global routes
# Latencies are taken without the derates, so that skew is the tree's own.
unset_timing_derate
set clock_report [open $reports/5_1_grt_clock.rpt w]
foreach corner $corners {
  with_output_to_variable latency {report_clock_latency -scenes $corner}
  puts $clock_report "corner $corner"
  puts $clock_report $latency
}
close $clock_report
