# Clock-aware scan restitch, sourced by flow/cts.tcl once the tree is built and before any repair.
#
# The chains are stitched after the first placement, in horizontal bands, before the tree exists, so that neighbours of a
# chain could hang on different leaves of the tree, and timing-driven placement then moves the flops away from the bands.
# A scan path from one flop's QN to the next one's SI has no logic, so the clock skew and the derated clock paths that
# the two flops do not share decided its hold: release 1.0's repair after the tree padded 12,676 SI pins under its
# margin at FF. Here the core_clk flops of all chains are ordered again, leaf net by leaf net: the leaves follow each
# other in serpentine bands over their centroids, and the flops of a leaf follow each other nearest first. The order is
# cut into the chains' old lengths. Each chain keeps its scan input, its last flop (which the stitch chose so that no
# chain ends on a synchroniser's first stage), and the chain that hosts the ring_clk flops keeps its lockup latch and
# that part. The enable nets are not touched. The order is written to scan_chains_tree.txt beside the database, in the
# format of the stitch's scan_chains.txt.

set reorder_block [ord::get_db_block]
set reorder_folder [file dirname $::env(LAYOUT_OUTPUT)]
set reorder_dbu [$reorder_block getDbUnitsPerMicron]

proc reorder_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reorder_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# nearest-neighbour walk from a point through items {key x y}; returns the keys in order
proc reorder_walk {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      lassign $item key ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $items $best] key x y
    lappend order $key
    set items [lreplace $items $best $best]
  }
  return $order
}

# the stitch's order: chain -> list of {instance cell clock}
set order_file [open $reorder_folder/scan_chains.txt]
set stitched [dict create]
while {[gets $order_file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name cell clock
  dict lappend stitched $chain [list $name $cell $clock]
}
close $order_file

proc reorder_changes {members} {
  set changes 0
  set previous ""
  foreach member $members {
    if {![string match SDF* [lindex $member 1]]} {
      set previous ""
      continue
    }
    set leaf [reorder_leaf [$::reorder_block findInst [lindex $member 0]]]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# each chain: its head (the net into its first SI), the core flops it gives to the pool, and what takes the pool's
# flops: the chain's own last flop, or for a chain with a lockup latch the latch and the part behind it
set pool {}
set plan {}
set transitions_before 0
dict for {chain members} $stitched {
  incr transitions_before [reorder_changes $members]
  set latch [lsearch -index 1 -glob $members DLL*]
  if {$latch >= 0} {
    set core [lrange $members 0 [expr {$latch - 1}]]
    set tail [lrange $members $latch end]
  } else {
    set core [lrange $members 0 end-1]
    set tail [lrange $members end end]
  }
  set head_inst [$reorder_block findInst [lindex $core 0 0]]
  set head_net [[$head_inst findITerm SI] getNet]
  lappend plan [list $chain $head_net [llength $core] $tail]
  lappend pool {*}$core
}

# leaf groups, in serpentine bands over their centroids
set band [expr {int($scan_reorder_band * $reorder_dbu)}]
set groups [dict create]
foreach member $pool {
  dict lappend groups [reorder_leaf [$reorder_block findInst [lindex $member 0]]] $member
}
set keyed {}
dict for {leaf members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [reorder_center [$reorder_block findInst [lindex $member 0]]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set row [expr {$y / $band}]
  lappend keyed [list $leaf $row [expr {$row % 2 ? -$x : $x}]]
}
set ordered {}
set x 0
set y 0
foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
  set items {}
  foreach member [dict get $groups [lindex $item 0]] {
    lassign [reorder_center [$reorder_block findInst [lindex $member 0]]] ix iy
    lappend items [list $member $ix $iy]
  }
  foreach member [reorder_walk $items $x $y] {
    lappend ordered $member
    lassign [reorder_center [$reorder_block findInst [lindex $member 0]]] x y
  }
}
if {[llength $ordered] != [llength $pool]} {
  error "scan reorder: [llength $pool] flops in the pool, [llength $ordered] ordered"
}

# rewiring, chain by chain in the order of their scan inputs
set reorder_moves 0
set transitions_after 0
set start 0
set report [open $reorder_folder/scan_chains_tree.txt w]
puts $report "# chain position instance cell clock (restitched by clock leaf after the tree, flow/scan_reorder.tcl)"
foreach item [lsort -integer -index 0 $plan] {
  lassign $item chain head_net count tail
  set members [concat [lrange $ordered $start [expr {$start + $count - 1}]] $tail]
  incr start $count
  set previous_net $head_net
  set position 0
  foreach member $members {
    set inst [$reorder_block findInst [lindex $member 0]]
    set input [expr {[string match DLL* [lindex $member 1]] ? "D" : "SI"}]
    set term [$inst findITerm $input]
    if {$previous_net ne "" && [$term getNet] ne $previous_net} {
      $term disconnect
      $term connect $previous_net
      incr reorder_moves
    }
    set output [expr {$input eq "D" ? "Q" : "QN"}]
    set previous_net [[$inst findITerm $output] getNet]
    puts $report "$chain $position [join $member { }]"
    incr position
  }
  incr transitions_after [reorder_changes $members]
}
close $report

# buffers that the placement's repair put on old scan nets and that now drive nothing
set removed_buffers 0
set found 1
while {$found} {
  set found 0
  foreach inst [$reorder_block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed_buffers
      set found 1
    }
  }
}
puts "scan reorder: $reorder_moves scan inputs rewired, leaf changes along the chains $transitions_before before and\
  $transitions_after after, $removed_buffers unloaded buffers removed"
