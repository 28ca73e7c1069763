source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_db $::env(LAYOUT_INPUT)

set taps_before [llength [get_cells -quiet -filter "ref_name == $tap_master" *]]

# filler
# Plain fillers only, because the decap cells carry first-metal obstructions
# that can short or crowd wires the router has already drawn. Every threshold
# flavour is offered so that each gap takes the implant of its neighbours.
set filler_masters {}
foreach flavour {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILLER_ $filler_masters

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# row coverage
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[lsearch -exact $filler_masters [$master getName]] >= 0} {
    incr fillers
  }
}
set units [[ord::get_db_block] getDbUnitsPerMicron]
set taps_after [llength [get_cells -quiet -filter "ref_name == $tap_master" *]]
puts [format "fill: %d fillers, taps %d before and %d after" $fillers $taps_before $taps_after]
puts [format "fill: rows %.1f um2, cells %.1f um2, %.4f%% of the rows covered" \
  [expr {$row_area / $units / $units}] [expr {$cell_area / $units / $units}] [expr {100.0 * $cell_area / $row_area}]]

check_placement -verbose
puts "wiring faults: [check_wiring]"

write_db $::env(LAYOUT_OUTPUT)
write_def [file rootname $::env(LAYOUT_OUTPUT)].def

# netlist without the physical cells
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(LAYOUT_OUTPUT)].v
