# Clock gates copied by region, sourced by flow/cts.tcl ahead of the tree.
#
# The residual pipeline's seven bank gates each clock 2,600 to 4,600 registers spread over the loop region, and a bit
# that passes from one bank to the next goes from one flop's QN straight into the next flop's D. With one gate a bank,
# the tree below each gate spans the region on its own, so such a pair shared only the clock's root: the derated clock
# paths that the two flops do not share, about 150 ps at FF, and the skew between the two trees left release 1.0 with
# 8,114 bank-to-bank hold ends under the repair's margin at FF (flow/report_hold_ends.tcl on the tree before repair).
# Here every gate with more than gate_clone_least_loads registers gets a copy for each tile of gate_clone_tile microns
# that holds its registers, beside them; the copies of the seven banks in a tile stand together, so that the tree
# reaches them from one buffer and a pair differs only in its gate and the few cells below it. A copy takes the gate's
# clock, enable and test enable, and is a stronger cell (gate_clone_master) that drives the tile's registers without a
# buffer of the tree below it; tiles with fewer than gate_clone_least_tile registers join the nearest tile.

set clone_block [ord::get_db_block]
set clone_dbu [$clone_block getDbUnitsPerMicron]
set clone_tile [expr {int($gate_clone_tile * $clone_dbu)}]
set clone_gates 0
set clone_copies 0

proc clone_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set gates {}
foreach inst [$clone_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set sinks {}
  set only_registers 1
  foreach iterm [$gclk getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      set only_registers 0
    }
    lappend sinks $iterm
  }
  if {!$only_registers || [llength $sinks] <= $gate_clone_least_loads || [llength [$gclk getBTerms]]} {
    continue
  }
  # registers by tile
  set tiles [dict create]
  foreach iterm $sinks {
    lassign [clone_center [$iterm getInst]] x y
    dict lappend tiles "[expr {$x / $clone_tile}] [expr {$y / $clone_tile}]" $iterm
  }
  # small tiles join the nearest large one
  set large [dict create]
  set small {}
  dict for {key members} $tiles {
    if {[llength $members] >= $gate_clone_least_tile} {
      dict set large $key $members
    } else {
      lappend small $key
    }
  }
  if {[dict size $large] == 0} {
    continue
  }
  foreach key $small {
    lassign $key tx ty
    set best ""
    set best_distance 1e18
    foreach other [dict keys $large] {
      lassign $other ox oy
      set distance [expr {abs($ox - $tx) + abs($oy - $ty)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $other
      }
    }
    dict lappend large $best {*}[dict get $tiles $key]
  }
  if {[dict size $large] < 2} {
    continue
  }
  # the gate keeps its largest tile; each other tile gets a copy
  set keys [lsort -command {apply {{a b} {
    upvar large large
    expr {[llength [dict get $large $b]] - [llength [dict get $large $a]]}
  }}} [dict keys $large]]
  set master [[ord::get_db] findMaster $gate_clone_master]
  set name [$gate getName]
  foreach key [lrange $keys 1 end] {
    lassign $key tx ty
    set copy [odb::dbInst_create $clone_block $master ${name}_tile_${tx}_$ty]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $clone_block ${name}_tile_${tx}_${ty}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    set members [dict get $large $key]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
      lassign [clone_center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr clone_copies
  }
  incr clone_gates
}
global_connect
puts "gate copies: $clone_copies copies of $clone_gates clock gates in tiles of $gate_clone_tile um"
