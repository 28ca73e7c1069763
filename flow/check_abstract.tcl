source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $::env(VIEWS_LEF)

set master [[ord::get_db] findMaster mdet]
if {$master eq "NULL"} {
  puts "abstract check: no macro mdet in $::env(VIEWS_LEF)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# die outline and pin count from the final layout
set die {}
set def_pins -1
set stream [open $::env(LAYOUT_DEF)]
while {[gets $stream line] >= 0} {
  if {[string match "DIEAREA *" $line]} {
    set die [lmap value [regexp -all -inline -- {-?\d+} $line] { expr {double($value) / 1000} }]
  } elseif {[regexp {^PINS (\d+) ;} $line -> def_pins]} {
    break
  }
}
close $stream
set xs [lsort -real -unique [lmap {x y} $die { set x }]]
set ys [lsort -real -unique [lmap {x y} $die { set y }]]
lassign [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] die_left die_bottom die_right die_top

# the notch spans from the die corner that the outline skips to the outline's inner corner
set outer {}
set inner {}
foreach corner [list "$die_left $die_bottom" "$die_right $die_bottom" "$die_right $die_top" "$die_left $die_top"] {
  set found 0
  foreach {x y} $die {
    if {$x == [lindex $corner 0] && $y == [lindex $corner 1]} {
      set found 1
    }
  }
  if {!$found} {
    lappend outer $corner
  }
}
foreach {x y} $die {
  if {$x != $die_left && $x != $die_right && $y != $die_bottom && $y != $die_top} {
    lappend inner [list $x $y]
  }
}
if {[llength $die] != 12 || [llength $outer] != 1 || [llength $inner] != 1} {
  puts "abstract check: the die outline {$die} is not a rectangle with one corner notched"
  exit 1
}
lassign [lindex $outer 0] outer_x outer_y
lassign [lindex $inner 0] inner_x inner_y
set notch [list [expr {min($outer_x, $inner_x)}] [expr {min($outer_y, $inner_y)}] \
  [expr {max($outer_x, $inner_x)}] [expr {max($outer_y, $inner_y)}]]
puts "abstract check: die $die_right x $die_top um, notch $notch"

proc in_notch {box} {
  global notch dbu
  set left [expr {double([$box xMin]) / $dbu}]
  set bottom [expr {double([$box yMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  expr {$left < [lindex $notch 2] && $right > [lindex $notch 0] && $bottom < [lindex $notch 3] && $top > [lindex $notch 1]}
}

set faults 0
proc fault {text} {
  global faults
  incr faults
  if {$faults <= 20} {
    puts "abstract check: $text"
  }
}

# outline
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {abs($width - ($die_right - $die_left)) > 1e-6 || abs($height - ($die_top - $die_bottom)) > 1e-6} {
  fault "size $width x $height um is not the die's"
}

# layers above the block's own, which the top's grid uses
set top_layer [lindex [split $routing_layers -] end]
set tech [[ord::get_db] getTech]
set top_number [[$tech findLayer $top_layer] getNumber]

# obstructions
set obstructions 0
foreach box [$master getObstructions] {
  incr obstructions
  set layer [$box getTechLayer]
  if {[in_notch $box]} {
    fault "obstruction on [$layer getName] reaches into the notch"
  }
  if {[$layer getNumber] > $top_number} {
    fault "obstruction on [$layer getName], above $top_layer"
  }
}
if {!$obstructions} {
  fault "no obstructions"
}

# pins
set signal_pins 0
set supply_shapes {}
foreach term [$master getMTerms] {
  set type [$term getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    dict set supply_shapes [$term getName] 0
  } else {
    incr signal_pins
  }
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {[in_notch $box]} {
        fault "pin [$term getName] on [$layer getName] lies in the notch"
      }
      if {($type eq "POWER" || $type eq "GROUND") && [$layer getName] eq $top_layer} {
        dict incr supply_shapes [$term getName]
      }
    }
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_shapes $supply] || [dict get $supply_shapes $supply] == 0} {
    fault "no $supply straps on $top_layer"
  }
}
set lef_pins [expr {$signal_pins + [dict size $supply_shapes]}]
if {$lef_pins != $def_pins} {
  fault "$lef_pins pins against $def_pins in the layout"
}

puts [format "abstract check: %d pins (%d signal), %d obstruction shapes, straps %s, %d faults" \
  $lef_pins $signal_pins $obstructions $supply_shapes $faults]
if {$faults} {
  exit 1
}
