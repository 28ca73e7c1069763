source [file dirname [info script]]/pair_settings.tcl
source [file dirname [info script]]/pair_libraries.tcl

read_db $::env(LAYOUT_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set abutment [expr {double([[[$block findInst $pair_east] getBBox] xMin]) / $dbu}]

proc pin_layer {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  [lindex [$mpin getGeometry] 0] getTechLayer
}

# Draws a port's pin on the die edge, as deep into the die as the macro pin is
# into the macro. The pins are drawn here rather than by place_pin, which snaps
# to the first pattern of a layer's tracks and so misses u_east's.
proc draw_pin {bterm layer side center across depth} {
  global die_width die_height dbu
  set half [expr {round($across * $dbu) / 2}]
  set middle [expr {round($center * $dbu)}]
  set deep [expr {round($depth * $dbu)}]
  set top [expr {round($die_height * $dbu)}]
  set right [expr {round($die_width * $dbu)}]
  switch $side {
    north {set box [list [expr {$middle - $half}] [expr {$top - $deep}] [expr {$middle + $half}] $top]}
    south {set box [list [expr {$middle - $half}] 0 [expr {$middle + $half}] $deep]}
    west {set box [list 0 [expr {$middle - $half}] $deep [expr {$middle + $half}]]}
    east {set box [list [expr {$right - $deep}] [expr {$middle - $half}] $right [expr {$middle + $half}]]}
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$box
  $bpin setPlacementStatus FIRM
}

# macro pin ports
# Every other port drives or takes exactly one macro pin. It is placed on the
# die edge facing that pin, at the same height or offset and on the same layer,
# so that its wire runs straight across the margin.
set placed {}
set north_west 0.0
set north_east $die_width
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $pair_shared_ports $name] >= 0 || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "pair pins: $name reaches [llength $iterms] macro pins, not one"
  }
  set iterm [lindex $iterms 0]
  set pin [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set pin_width [expr {double([$pin dx]) / $dbu}]
  set pin_height [expr {double([$pin dy]) / $dbu}]
  if {[$pin yMax] == [$outline yMax]} {
    draw_pin $bterm [pin_layer $iterm] north $x $pin_width $pin_height
    dict incr placed north
    if {$x < $abutment} {
      set north_west [expr {max($north_west, $x)}]
    } else {
      set north_east [expr {min($north_east, $x)}]
    }
  } elseif {[$pin yMin] == [$outline yMin]} {
    draw_pin $bterm [pin_layer $iterm] south $x $pin_width $pin_height
    dict incr placed south
  } elseif {[$pin xMin] == [$outline xMin]} {
    draw_pin $bterm [pin_layer $iterm] west $y $pin_height $pin_width
    dict incr placed west
  } elseif {[$pin xMax] == [$outline xMax]} {
    draw_pin $bterm [pin_layer $iterm] east $y $pin_height $pin_width
    dict incr placed east
  } else {
    error "pair pins: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on an edge of its macro"
  }
}

# shared ports
# The clock, reset and scan enable ports stand in the gap of the north edge
# where u_west's scan pins end and u_east's R pins begin, the middle of the
# pair, since each of them feeds a pin of both macros. They take the M5 tracks
# of the macro below them.
set count [llength $pair_shared_ports]
set span [expr {($count + 1) * $pair_shared_pitch}]
if {$north_east - $north_west < $span} {
  error [format "pair pins: the gap of %.3f um at the middle of the north edge is narrower than %.3f um" \
    [expr {$north_east - $north_west}] $span]
}
set m5 [[[ord::get_db] getTech] findLayer $pin_layer_north_south]
set m5_width [expr {double([$m5 getWidth]) / $dbu}]
set m5_depth [expr {ceil(double([$m5 getArea]) / [$m5 getWidth]) / $dbu}]
set x [expr {($north_west + $north_east) / 2 - ($count - 1) * $pair_shared_pitch / 2}]
foreach name $pair_shared_ports {
  set origin [expr {$x < $abutment ? 0.0 : $abutment}]
  set track [expr {$origin + 0.012 + round(($x - $origin - 0.012) / 0.048) * 0.048}]
  draw_pin [$block findBTerm $name] $m5 north $track $m5_width $m5_depth
  dict incr placed north
  set x [expr {$x + $pair_shared_pitch}]
}

# check
# Each single-pin port must lie exactly across the margin from its pin.
set offsets 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $pair_shared_ports [$bterm getName]] >= 0} {
    continue
  }
  set port [$bterm getBBox]
  set pin [[lindex [[$bterm getNet] getITerms] 0] getBBox]
  if {[$port xMin] + [$port xMax] != [$pin xMin] + [$pin xMax] && [$port yMin] + [$port yMax] != [$pin yMin] + [$pin yMax]} {
    puts "pair pins: [$bterm getName] is not in line with its macro pin"
    incr offsets
  }
}
puts "pair pins: [dict get $placed north] north, [dict get $placed south] south, [dict get $placed west] west, [dict get $placed east] east, $offsets out of line"

write_db $::env(LAYOUT_OUTPUT)
