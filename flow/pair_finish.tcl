source [file dirname [info script]]/pair_settings.tcl
source [file dirname [info script]]/pair_libraries.tcl

read_db $::env(LAYOUT_INPUT)

# filler
# Plain fillers only, as in the macro, so that no decap obstruction meets the
# routed wires.
set filler_masters {}
foreach flavour {R L SL} {
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILLER_ $filler_masters

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# row coverage
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set fillers 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[lsearch -exact $filler_masters [$master getName]] >= 0} {
    incr fillers
  } elseif {[$master getName] ne $tap_master} {
    incr cells
  }
}
puts [format "fill: %d fillers, %d cells besides taps and fillers" $fillers $cells]
puts [format "fill: rows %.1f um2, cells %.1f um2, %.4f%% of the rows covered" \
  [expr {$row_area / $units / $units}] [expr {$cell_area / $units / $units}] [expr {100.0 * $cell_area / $row_area}]]

check_placement -verbose

write_db $::env(LAYOUT_OUTPUT)
write_def [file rootname $::env(LAYOUT_OUTPUT)].def

# netlist without the physical cells
write_verilog -remove_cells {FILLER* TAPCELL*} [file rootname $::env(LAYOUT_OUTPUT)].v
