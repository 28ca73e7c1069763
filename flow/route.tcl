source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_db $::env(LAYOUT_INPUT)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set output_dir [file dirname $::env(LAYOUT_OUTPUT)]
set reports $output_dir/reports
file mkdir $reports

# global route
# Any overflow left after the congestion rounds stops the stage here, ahead of
# detailed routing.
global_route -verbose -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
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
