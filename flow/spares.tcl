# Spare cells for metal-only changes, sourced by flow/place.tcl after global placement.
#
# One group of spare gates stands at each point of a regular grid over the standard-cell area (settings: spare_pitch,
# spare_mix). A point that falls on an SRAM, its halo or the notch moves to the nearest free place. Every input of a
# group is tied low through the group's own tie cells and every output is left open. The cells, the tie cells and
# their nets are dont_touch, so that no repair, ECO or fill removes or resizes them, and place.tcl fixes them once they
# are legal, so that nothing moves them after. Names: spare_X_Y_KIND_N for the gates, spare_X_Y_tie_N for the tie
# cells and spare_X_Y_tie_net_N for their nets, with X and Y the group's column and row; a query for spare_* finds them.

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_micron {value} {
  expr {int(round($value * $::spare_dbu))}
}

# keep-out boxes: the SRAMs with their halo, and everything outside the rows
set spare_keepouts {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [spare_micron [expr {$sram_halo + 0.5}]]
    lappend spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$spare_block getCoreArea]

# a group's footprint: its cells in rows of spare_group_width microns
set spare_masters {}
foreach {kind count} $spare_mix {
  set master [$spare_db findMaster ${kind}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no cell ${kind}_ASAP7_75t_R"
  }
  dict set spare_masters $kind $master
}
set tie_master [$spare_db findMaster $spare_tie_master]

proc spare_free {x0 y0 x1 y1} {
  foreach box $::spare_keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  # every corner on a row
  foreach {px py} [list $x0 $y0 $x1 $y1 $x0 $y1 $x1 $y0] {
    set inside 0
    foreach row $::spare_rows {
      lassign $row rx0 ry0 rx1 ry1
      if {$px >= $rx0 && $px <= $rx1 && $py >= $ry0 && $py <= $ry1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set spare_block_registers {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lappend spare_block_registers $inst
  }
}

set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($width / double([spare_micron $spare_pitch])))}]
set rows [expr {int(ceil($height / double([spare_micron $spare_pitch])))}]
set step_x [expr {$width / double($columns)}]
set step_y [expr {$height / double($rows)}]
set site [spare_micron $site_width]
set row_step [spare_micron $row_height]

# the group's footprints: a row width and the rows that the group's cells fill at that width, widest first; a narrow
# footprint fits the SRAM channels
set spare_widths {}
foreach {kind count} $spare_mix {
  for {set n 0} {$n < $count} {incr n} {
    lappend spare_widths [[dict get $spare_masters $kind] getWidth]
  }
}
for {set t 0} {$t < $spare_ties_per_group} {incr t} {
  set spare_widths [linsert $spare_widths 0 [$tie_master getWidth]]
}
set spare_shapes {}
foreach width_um $spare_group_widths {
  set w [spare_micron $width_um]
  set used 0
  set rows_needed 1
  foreach cell $spare_widths {
    if {$used + $cell > $w} {
      set used 0
      incr rows_needed
    }
    incr used $cell
  }
  lappend spare_shapes [list $w [expr {$rows_needed * $row_step}]]
}

set groups 0
set cells 0
set centres {}
set group_report [open [file dirname $::env(LAYOUT_OUTPUT)]/spare_groups.txt w]
puts $group_report "# group x_um y_um cells (written by flow/spares.tcl)"

# the nearest free place for a group around a point, on a spiral of half-micron steps up to limit microns; {} if none
proc spare_spot {cx cy limit} {
  global site row_step core spare_shapes
  for {set radius 0.0} {$radius <= $limit} {set radius [expr {$radius + 0.5}]} {
    set steps [expr {$radius == 0.0 ? 1 : int(8 * $radius)}]
    for {set k 0} {$k < $steps} {incr k} {
      set angle [expr {6.283185307 * $k / $steps}]
      foreach shape $spare_shapes {
        lassign $shape box_w box_h
        set x0 [expr {int($cx + [spare_micron $radius] * cos($angle) - $box_w / 2)}]
        set y0 [expr {int($cy + [spare_micron $radius] * sin($angle) - $box_h / 2)}]
        set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site) * $site}]
        set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_step) * $row_step}]
        if {[spare_free $x0 $y0 [expr {$x0 + $box_w}] [expr {$y0 + $box_h}]]} {
          return [list $x0 $y0 $box_w $box_h]
        }
      }
    }
  }
  return {}
}

# one group at x0 y0 (lower left), named by tag
proc spare_group {tag x0 y0 box_w box_h} {
  global spare_block spare_mix spare_masters spare_ties_per_group tie_master row_step spare_dbu
  global group_report groups cells centres spare_keepouts
  set tie_nets {}
  set placed_insts {}
  for {set t 0} {$t < $spare_ties_per_group} {incr t} {
    set tie [odb::dbInst_create $spare_block $tie_master ${tag}_tie_$t]
    set net [odb::dbNet_create $spare_block ${tag}_tie_net_$t]
    [$tie findITerm L] connect $net
    lappend tie_nets $net
    lappend placed_insts $tie
  }
  set input_index 0
  foreach {kind count} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $spare_block [dict get $spare_masters $kind] ${tag}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [lindex $tie_nets [expr {$input_index % $spare_ties_per_group}]]
          incr input_index
        }
      }
      lappend placed_insts $inst
    }
  }
  # cells side by side in rows of the group's width
  set x $x0
  set y $y0
  foreach inst $placed_insts {
    set w [[$inst getMaster] getWidth]
    if {$x + $w > $x0 + $box_w} {
      set x $x0
      set y [expr {$y + $row_step}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set x [expr {$x + $w}]
    incr cells
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  # later groups keep off this one
  lappend spare_keepouts [list $x0 $y0 [expr {$x0 + $box_w}] [expr {$y0 + $box_h}]]
  set cx [expr {$x0 + $box_w / 2}]
  set cy [expr {$y0 + $box_h / 2}]
  lappend centres [list $cx $cy]
  puts $group_report [format "%s %.3f %.3f %d" $tag [expr {$cx / double($spare_dbu)}] [expr {$cy / double($spare_dbu)}] \
    [llength $placed_insts]]
  incr groups
}

# the grid: a point on an SRAM, its halo or the notch takes the nearest free place within half a pitch
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set cx [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set cy [expr {[$core yMin] + ($row + 0.5) * $step_y}]
    set spot [spare_spot $cx $cy [expr {$spare_pitch / 2.0}]]
    if {$spot ne ""} {
      spare_group [format "spare_%02d_%02d" $column $row] {*}$spot
    }
  }
}
set grid_groups $groups

# registers that no grid group reaches, in the SRAM channels and beside the notch, get groups of their own: each at the
# free place nearest the first register still out of reach, numbered after the grid's rows
set reach [spare_micron $spare_reach]
set uncovered {}
foreach inst $spare_block_registers {
  lassign [spare_center $inst] x y
  set near 0
  foreach centre $centres {
    lassign $centre gx gy
    if {hypot($x - $gx, $y - $gy) <= $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend uncovered [list $x $y]
  }
}
# greedy cover on bins of 5 um: each extra group goes where it reaches most of the registers still out of reach
set bin [spare_micron 5.0]
set reach_bins [expr {int(ceil(double($reach) / $bin))}]
set extra 0
set unreached 0
while {[llength $uncovered] && $extra < $spare_extra_groups} {
  set counts [dict create]
  foreach point $uncovered {
    lassign $point px py
    dict incr counts "[expr {$px / $bin}] [expr {$py / $bin}]"
  }
  set best ""
  set best_count 0
  dict for {key count} $counts {
    lassign $key bx by
    set total 0
    dict for {other other_count} $counts {
      lassign $other ox oy
      if {hypot($ox - $bx, $oy - $by) * $bin <= $reach - $bin} {
        incr total $other_count
      }
    }
    if {$total > $best_count} {
      set best_count $total
      set best $key
    }
  }
  lassign $best bx by
  set spot [spare_spot [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}] [expr {$spare_reach * 0.8}]]
  if {$spot eq ""} {
    # no room near the best bin: its registers are left out of reach, and counted
    set left {}
    foreach point $uncovered {
      lassign $point px py
      if {"[expr {$px / $bin}] [expr {$py / $bin}]" ne $best} {
        lappend left $point
      } else {
        incr unreached
      }
    }
    set uncovered $left
    continue
  }
  spare_group [format "spare_%02d_%02d" $columns [expr {$rows + $extra}]] {*}$spot
  incr extra
  lassign [lindex $centres end] gx gy
  set left {}
  foreach point $uncovered {
    lassign $point px py
    if {hypot($px - $gx, $py - $gy) > $reach} {
      lappend left $point
    }
  }
  set uncovered $left
}
close $group_report
global_connect
puts "spares: $groups groups of [expr {$groups ? $cells / $groups : 0}] cells, $grid_groups on a grid of $columns x $rows\
  ([format %.1f [expr {$step_x / $spare_dbu}]] x [format %.1f [expr {$step_y / $spare_dbu}]] um) and $extra for registers\
  out of its reach, $cells cells; [expr {[llength $uncovered] + $unreached}] registers left beyond $spare_reach um"
