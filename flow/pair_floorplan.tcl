source [file dirname [info script]]/pair_settings.tcl
source [file dirname [info script]]/pair_libraries.tcl

read_verilog $::env(LAYOUT_NETLIST)
link_design mdet_pair

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# macro outline
# The notch is the south-east corner that the first-metal obstruction leaves
# out of the macro's bounding box.
set master [$db findMaster $pair_macro]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set notch_x $macro_width
set notch_y 0.0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ne "M1"} {
    continue
  }
  set x_min [expr {double([$box xMin]) / $dbu}]
  set y_min [expr {double([$box yMin]) / $dbu}]
  set x_max [expr {double([$box xMax]) / $dbu}]
  if {$y_min == 0.0 && $x_max < $macro_width} {
    set notch_x [expr {min($notch_x, $x_max)}]
  }
  if {$y_min > 0.0 && $x_max == $macro_width} {
    set notch_y [expr {max($notch_y, $y_min)}]
  }
}
if {$notch_x >= $macro_width || $notch_y <= 0.0} {
  error "pair floorplan: no south-east notch found in the obstructions of $pair_macro"
}

# outline
# The die is the bounding box of both macros and their margins. It has to be
# a rectangle, because each macro's own box includes its notch and must lie
# inside the die.
set west_x [snap_up $pair_side_margin $pair_grid_x]
set macro_y [snap_up $pair_south_margin $pair_grid_y]
set east_x [expr {$west_x + $macro_width}]
set macro_top [expr {$macro_y + $macro_height}]
set die_width [expr {$east_x + $macro_width + $west_x}]
set die_height [expr {$macro_top + [snap_up $pair_north_margin $row_height]}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# M5 tracks
# The macro is 9517.5 M5 pitches wide, so a single pattern would leave every
# north and south pin of u_east half a pitch off the tracks. Each macro gets a
# pattern of its own, the west one ending a pitch short of the abutment.
set m5 [[$db getTech] findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_pitch [expr {round(0.048 * $dbu)}]
set m5_offset [expr {round(0.012 * $dbu)}]
odb::dbTrackGrid_destroy $m5_grid
set m5_grid [odb::dbTrackGrid_create $block $m5]
set east_start [expr {round($east_x * $dbu) + $m5_offset}]
set west_count [expr {($east_start - $m5_offset) / $m5_pitch}]
set east_count [expr {(round($die_width * $dbu) - $east_start) / $m5_pitch + 1}]
$m5_grid addGridPatternX $m5_offset $west_count $m5_pitch
$m5_grid addGridPatternX $east_start $east_count $m5_pitch
$m5_grid addGridPatternY $m5_offset [expr {round($die_height * $dbu) / $m5_pitch}] $m5_pitch

# macros
foreach {name x} [list $pair_west $west_x $pair_east $east_x] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($macro_y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# rows
# Cells are needed for the shared inputs and for a buffer at every port, so
# rows stand in a strip of four in the north margin over all north pins, in
# the south margin under each macro's south pins, and in each side margin
# beside the ring and strobe pins. No row reaches a notch.
proc pin_span {pins} {
  global pair_strip_overhang site_width
  set low [expr {floor(([tcl::mathfunc::min {*}$pins] - $pair_strip_overhang) / $site_width) * $site_width}]
  set high [expr {ceil(([tcl::mathfunc::max {*}$pins] + $pair_strip_overhang) / $site_width) * $site_width}]
  list $low $high
}
set north_pins {}
set south_pins {west {} east {}}
set side_pins {}
foreach iterm [concat [[$block findInst $pair_west] getITerms] [[$block findInst $pair_east] getITerms]] {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set outline [[$iterm getInst] getBBox]
  if {[$box yMax] == [$outline yMax]} {
    lappend north_pins $x
  } elseif {[$box yMin] == [$outline yMin]} {
    dict lappend south_pins [string map {u_ {}} [[$iterm getInst] getName]] $x
  } else {
    lappend side_pins [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set site_master [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
proc add_strip {name low high bottom} {
  global block site_master pair_strip_rows row_height site_width dbu die_width
  set low [expr {max(0.0, $low)}]
  set high [expr {min($die_width, $high)}]
  set sites [expr {int(round(($high - $low) / $site_width))}]
  for {set index 0} {$index < $pair_strip_rows} {incr index} {
    set y [expr {$bottom + $index * $row_height}]
    odb::dbRow_create $block ${name}_$index $site_master [expr {round($low * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $sites [expr {round($site_width * $dbu)}]
  }
  puts [format "pair floorplan: %d rows of %d sites from %.3f to %.3f um, %.3f um up" $pair_strip_rows $sites $low $high $bottom]
}
lassign [pin_span $north_pins] strip_low strip_high
add_strip NORTH $strip_low $strip_high [expr {$macro_top + $pair_strip_gap}]
foreach {side x} [list west $west_x east $east_x] {
  lassign [pin_span [dict get $south_pins $side]] low high
  add_strip SOUTH_[string toupper $side] $low [expr {min($high, $x + $notch_x)}] $pair_south_strip_gap
}

# notches
# Both notches stay empty for the top level's deinterleaver SRAMs. Blockages
# on every metal keep the router and the power grid out of them, and no row
# reaches them.
set tech [$db getTech]
foreach x [list $west_x $east_x] {
  set notch [list [expr {round(($x + $notch_x) * $dbu)}] [expr {round($macro_y * $dbu)}] \
    [expr {round(($x + $macro_width) * $dbu)}] [expr {round(($macro_y + $notch_y) * $dbu)}]]
  if {$x == $east_x} {
    lset notch 2 [expr {round($die_width * $dbu)}]
  }
  lset notch 1 0
  for {set level 1} {$level <= 9} {incr level} {
    odb::dbObstruction_create $block [$tech findLayer M$level] {*}$notch
  }
}

puts [format "pair floorplan: die %.3f x %.3f um, macros at %.3f and %.3f, %.3f um up, notch %.3f x %.3f um" \
  $die_width $die_height $west_x $east_x $macro_y [expr {$macro_width - $notch_x}] $notch_y]

# taps
# The halo is what the strips keep from the macros, because the default cut
# every row of them away.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y [expr {$pair_strip_gap / 2}]

# side rows
# Rows this short get no taps from tapcell, so they are added after it, each
# with a tap at its outer end.
set side_bottom [expr {floor(([tcl::mathfunc::min {*}$side_pins] - $pair_side_row_overhang) / $row_height) * $row_height}]
set side_top [expr {ceil(([tcl::mathfunc::max {*}$side_pins] + $pair_side_row_overhang) / $row_height) * $row_height}]
set side_rows [expr {int(round(($side_top - $side_bottom) / $row_height))}]
set side_sites [expr {int(floor(($west_x - $pair_side_row_gap) / $site_width))}]
set tap [$db findMaster $tap_master]
foreach {side low} [list WEST 0.0 EAST [expr {$die_width - $side_sites * $site_width}]] {
  for {set index 0} {$index < $side_rows} {incr index} {
    set y [expr {$side_bottom + $index * $row_height}]
    set orient [expr {int(round($y / $row_height)) % 2 ? "MX" : "R0"}]
    set row [odb::dbRow_create $block SIDE_${side}_$index $site_master [expr {round($low * $dbu)}] [expr {round($y * $dbu)}] \
      $orient HORIZONTAL $side_sites [expr {round($site_width * $dbu)}]]
    set cell [odb::dbInst_create $block $tap TAP_SIDE_${side}_$index]
    set tap_x [expr {$side eq "WEST" ? round($low * $dbu) : round($die_width * $dbu) - [$tap getWidth]}]
    $cell setOrient $orient
    $cell setLocation $tap_x [expr {round($y * $dbu)}]
    $cell setPlacementStatus FIRM
  }
}
puts [format "pair floorplan: %d rows of %d sites on each side, from %.3f to %.3f um up" $side_rows $side_sites $side_bottom $side_top]

write_db $::env(LAYOUT_OUTPUT)
