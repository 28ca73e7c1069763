source [file dirname [info script]]/pair_settings.tcl
source [file dirname [info script]]/pair_libraries.tcl

read_db $::env(LAYOUT_INPUT)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip straps
# The strips' rails reach M8 through short M7 straps. Two narrow M8 straps run
# over the second and fourth rails of each strip, and the wide M8 straps over
# the macros, which start at the macros' south edge, stop short of the north
# strip's by the wide-metal spacing of 1 um. The stripe's strap count is a
# count of VDD and VSS pairs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north_bottom 1e18
set south_bottom 1e18
foreach row [$block getRows] {
  set bottom [expr {double([[$row getBBox] yMin]) / $dbu}]
  if {[string match NORTH_* [$row getName]]} {
    set north_bottom [expr {min($north_bottom, $bottom)}]
  } elseif {[string match SOUTH_* [$row getName]]} {
    set south_bottom [expr {min($south_bottom, $bottom)}]
  }
}
set pair_m8_offset [expr {double([[[$block findInst $pair_west] getBBox] yMin]) / $dbu}]
set strip_m8_offset [expr {$north_bottom + $row_height}]
set south_m8_offset [expr {$south_bottom + $row_height}]
set m8_top [expr {$strip_m8_offset - $pair_strip_m8_width / 2 - $pair_m8_wide_spacing - $pair_m8_width / 2}]
set m8_sets [expr {int(floor(($m8_top - $pair_m8_offset - $pair_m8_pitch / 2) / $pair_m8_pitch)) + 1}]

# pair grid
# The M9 straps are the pair's supply pins.
define_pdn_grid -name pair -voltage_domains CORE -pins M9
add_pdn_stripe -grid pair -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid pair -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid pair -layer M7 -width $pair_strip_m7_width -pitch $pair_strip_m7_pitch -offset 1.0
# The side rows reach M8 through a VDD and a VSS strap on M7 in each side
# margin, whose set repeats from the west margin into the east one.
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set side_margin [expr {double([[[$block findInst $pair_west] getBBox] xMin]) / $dbu}]
add_pdn_stripe -grid pair -layer M7 -width $pair_strip_m7_width -spacing $pair_side_m7_spacing \
  -pitch [expr {$die_width - $side_margin}] -offset $pair_side_m7_offset -number_of_straps 2
add_pdn_stripe -grid pair -layer M8 -width $pair_m8_width -pitch $pair_m8_pitch -offset $pair_m8_offset -extend_to_boundary \
  -number_of_straps $m8_sets
foreach offset [list $strip_m8_offset $south_m8_offset] {
  add_pdn_stripe -grid pair -layer M8 -width $pair_strip_m8_width -spacing $pair_strip_m8_spacing -pitch $pair_strip_m8_pitch \
    -offset $offset -number_of_straps 2
}
add_pdn_stripe -grid pair -layer M9 -width $pair_m9_width -pitch $pair_m9_pitch -offset $pair_m9_offset -extend_to_boundary
add_pdn_connect -grid pair -layers {M1 M2}
# pdngen packs the V6 cuts of the stack 34 nm apart, below the 45 nm of the kit
add_pdn_connect -grid pair -layers {M2 M7} -cut_pitch $pair_stack_cut_pitch
add_pdn_connect -grid pair -layers {M7 M8} -cut_pitch $pair_m7_m8_cut_pitch
add_pdn_connect -grid pair -layers {M8 M9} -cut_pitch $pair_m8_m9_cut_pitch

# macro straps
# Only vias, from the pair's M8 straps down onto the macros' M7 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $pair_macro]
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch $pair_m7_m8_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LAYOUT_OUTPUT)
write_def [file rootname $::env(LAYOUT_OUTPUT)].def
