source [file dirname [info script]]/pair_settings.tcl
source [file dirname [info script]]/pair_libraries.tcl

read_db $::env(LAYOUT_INPUT)
read_sdc $::env(LAYOUT_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $pair_routing_layers -clock $pair_clock_routing_layers
# The only long wires are the branches of the shared inputs along the north
# margin, which otherwise take the thin M2 rail layer.
set_global_routing_layer_adjustment M2 $pair_m2_adjustment

set output_dir [file dirname $::env(LAYOUT_OUTPUT)]
set reports $output_dir/reports
file mkdir $reports

# global route
# Any overflow left after the congestion rounds stops the stage here.
global_route -verbose -congestion_report_file $reports/5_1_grt_congestion.rpt
write_db $output_dir/5_1_grt.odb

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
puts "antenna violations after detailed route: [check_antennas]"

write_db $::env(LAYOUT_OUTPUT)
write_def [file rootname $::env(LAYOUT_OUTPUT)].def
