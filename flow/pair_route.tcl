source [file dirname [info script]]/pair_settings.tcl
source [file dirname [info script]]/pair_libraries.tcl

read_db $::env(LAYOUT_INPUT)
# the constraints take their macro register clocks at the corner of the libraries read
set ::env(PAIR_CORNER) ss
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

# link wires
# The ring and strobe pins of the two macros abut, so the router leaves their
# nets without wire and extraction finds nothing to annotate. Each link gets a
# wire of its own on the pins' layer, from the middle of one pin to the middle
# of the other, after detailed routing, which would rip it up.
set block [ord::get_db_block]
set link_count 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  if {![[[[lindex $iterms 0] getInst] getMaster] isBlock] || ![[[[lindex $iterms 1] getInst] getMaster] isBlock]} {
    continue
  }
  set ends {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend ends [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign $ends x1 y1 x2 y2
  if {$y1 != $y2} {
    error "link wires: the pins of [$net getName] do not face each other"
  }
  set mpin [lindex [[[lindex $iterms 0] getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x1 $y1
  $encoder addITerm [lindex $iterms 0]
  $encoder addPoint $x2 $y2
  $encoder addITerm [lindex $iterms 1]
  $encoder end
  incr link_count
}
puts "pair links: $link_count wires"

write_db $::env(LAYOUT_OUTPUT)
write_def [file rootname $::env(LAYOUT_OUTPUT)].def
