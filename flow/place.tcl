source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_db $::env(LAYOUT_INPUT)
read_sdc $::env(LAYOUT_SDC)
# scan_en is left free here, unlike in the functional constraints, so that the
# enable tree and the shift paths are repaired too
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $place_dont_use_cells
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_max_fanout $max_fanout [current_design]

# global placement
# Routability mode is left off. At the target density the congestion map after
# placement has no overflow once the router has rerouted, with under 2% of the die
# above 100% along the sram pin edges, and routability mode gave the very same
# placement.
# The placer keeps none of its own buffering and sizing (-keep_resize_below_overflow 0): in release 1.0 it kept 17,253
# buffers that it had put in while the cells were still spreading. Design and setup repair below run on the cells where
# they stand.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# spare cells on their grid, dont_touch from here on (flow/spares.tcl)
source [file dirname [info script]]/spares.tcl

# design repair
estimate_parasitics -placement
repair_design

# timing repair
repair_timing -setup -setup_margin $setup_margin

# detailed placement
# legalization moves the repaired cells and costs about 7 ps of WNS and 4 ns of TNS, so a second, shorter repair follows on the legal placement
detailed_placement
# the spares are legal now and stay where they stand
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

write_db $::env(LAYOUT_OUTPUT)
write_def [file rootname $::env(LAYOUT_OUTPUT)].def
