source [file dirname [info script]]/pair_settings.tcl
source [file dirname [info script]]/pair_libraries.tcl

read_db $::env(LAYOUT_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# strip rows
set strip_bottom 1e18
set strip_top -1e18
set south_top -1e18
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[string match SIDE_* [$row getName]]} {
    continue
  }
  if {![string match NORTH_* [$row getName]]} {
    if {[$box yMax] > $south_top} {
      set south_top [$box yMax]
      set south_orient [$row getOrient]
    }
    continue
  }
  set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
  set strip_top [expr {max($strip_top, [$box yMax])}]
}
set tree_y [expr {($strip_bottom + $strip_top) / 2}]

proc pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Builds the tree of one shared input: a root buffer at root_x drives one chain
# of buffers to each macro pin, spaced evenly and at most a segment apart, the
# last one above its pin.
proc build_tree {port root_x} {
  global db block dbu tree_y pair_tree_buffer pair_tree_segment
  set master [$db findMaster $pair_tree_buffer]
  set port_net [[$block findBTerm $port] getNet]
  set sinks [$port_net getITerms]
  set root [odb::dbInst_create $block $master ${port}_root_buffer]
  [$root findITerm A] connect $port_net
  set root_net [odb::dbNet_create $block ${port}_root]
  [$root findITerm Y] connect $root_net
  $root setLocation [expr {round($root_x - [$master getWidth] / 2)}] $tree_y
  $root setPlacementStatus PLACED
  set count 1
  foreach sink $sinks {
    set side [string map {u_ {}} [[$sink getInst] getName]]
    set sink_x [pin_x $sink]
    set steps [expr {max(1, int(ceil(abs($sink_x - $root_x) / ($pair_tree_segment * $dbu))))}]
    $sink disconnect
    set previous $root_net
    for {set step 1} {$step <= $steps} {incr step} {
      set name ${port}_${side}_$step
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      [$buffer findITerm A] connect $previous
      set x [expr {$root_x + ($sink_x - $root_x) * $step / $steps}]
      $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] $tree_y
      $buffer setPlacementStatus PLACED
      set previous [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $previous
      incr count
    }
    $sink connect $previous
  }
  return $count
}

# shared inputs
# The clocks are rooted halfway between their two macro pins, so that both
# chains are mirror images and the macros are clocked together. Resets and scan
# enable only need their slew kept, so their roots sit at the port.
set buffers 0
foreach port $pair_shared_ports {
  if {[lsearch -exact $pair_clock_ports $port] >= 0} {
    set sum 0
    set sinks [[[$block findBTerm $port] getNet] getITerms]
    foreach sink $sinks {
      incr sum [pin_x $sink]
    }
    set root_x [expr {$sum / [llength $sinks]}]
  } else {
    set port_box [[$block findBTerm $port] getBBox]
    set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  }
  set added [build_tree $port $root_x]
  puts [format "pair trees: %s rooted at %.3f um, %d buffers" $port [expr {double($root_x) / $dbu}] $added]
  incr buffers $added
}
puts "pair trees: $buffers buffers"

# port buffers
# Every port that meets one macro pin gets a buffer in line with that pin, in
# the strip row next to the macro (the top row of a south strip, the bottom row
# of the north strip), or on a side edge in the side row under the pin, next to
# its tap.
set port_master [$db findMaster $pair_port_buffer]
set port_buffers 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $pair_shared_ports $port] >= 0} {
    continue
  }
  set net [$bterm getNet]
  set sink [lindex [$net getITerms] 0]
  set pin [$sink getBBox]
  set outline [[$sink getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$port_master getWidth] / 2}]
  if {[$pin yMax] == [$outline yMax]} {
    set y $strip_bottom
    set orient R0
  } elseif {[$pin yMin] == [$outline yMin]} {
    set y [expr {$south_top - [$port_master getHeight]}]
    set orient $south_orient
  } else {
    set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set row ""
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[string match SIDE_* [$candidate getName]] && [$row_box yMin] <= $center && $center < [$row_box yMax]
          && abs(([$row_box xMin] + [$row_box xMax]) / 2 - [$pin xMin]) < [$outline dx] / 2} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      lappend unbuffered $port
      continue
    }
    set row_box [$row getBBox]
    set x [expr {([$row_box xMin] + [$row_box xMax]) / 2 - [$port_master getWidth] / 2}]
    set y [$row_box yMin]
    set orient [$row getOrient]
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $port_master ${name}_buffer]
  set inner [odb::dbNet_create $block ${name}_pin]
  $sink disconnect
  $sink connect $inner
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "pair ports: $port_buffers buffers, [llength $unbuffered] ports without one"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

detailed_placement
check_placement -verbose

write_db $::env(LAYOUT_OUTPUT)
write_def [file rootname $::env(LAYOUT_OUTPUT)].def
