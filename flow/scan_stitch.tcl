source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_db $::env(LAYOUT_INPUT)
read_sdc $::env(LAYOUT_SDC)
set_dont_use $dont_use_cells

# first placement
global_placement -density $place_density

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders instances along horizontal bands, west to east in even bands and east
# to west in odd ones, so that neighbours in the list are neighbours on the die.
proc serpentine {insts} {
  global scan_band_height dbu
  set band [expr {int($scan_band_height * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $term connect $net
  }
  return $net
}

# scan flops by clock domain
set scan_masters {}
foreach {plain scan} $scan_swap {
  lappend scan_masters $scan
}
set domain {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $register] getName] [get_name $clock]
  }
}
set flops {}
foreach inst [$block getInsts] {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} base
  if {[lsearch -exact $scan_masters $base] >= 0} {
    set name [$inst getName]
    set clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
    dict lappend flops $clock $inst
  }
}
set main_clock ""
set main_count 0
dict for {clock members} $flops {
  puts "scan: [llength $members] flops on $clock"
  if {$clock ne "none" && [llength $members] > $main_count} {
    set main_clock $clock
    set main_count [llength $members]
  }
}
set main_flops {}
set segments {}
dict for {clock members} $flops {
  if {$clock eq $main_clock || $clock eq "none"} {
    lappend main_flops {*}$members
  } else {
    lappend segments [serpentine $members]
  }
}

# synchroniser first stages
# A chain that ends on the first stage of a synchroniser turns the crossing into
# a path to a port, so such a flop is never the last of a chain.
proc first_stage {inst} {
  global scan_sync_pattern domain
  if {[string match $scan_sync_pattern [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set own ""
  if {[dict exists $domain [$inst getName]]} {
    set own [dict get $domain [$inst getName]]
  }
  foreach term [$net getITerms] {
    set driver [$term getInst]
    if {[$term isOutputSignal] && [dict exists $domain [$driver getName]]} {
      return [expr {[dict get $domain [$driver getName]] ne $own}]
    }
  }
  return 0
}

proc end_clear {members} {
  set last [expr {[llength $members] - 1}]
  while {$last > 0 && [first_stage [lindex $members end]]} {
    set index [expr {$last - 1}]
    while {$index > 0 && [first_stage [lindex $members $index]]} {
      incr index -1
    }
    set moved [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $moved
  }
  return $members
}

# chain lengths
set main_flops [serpentine $main_flops]
set total [llength $main_flops]
foreach segment $segments {
  incr total [llength $segment]
}
set base [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [expr {$base + ($chain < $extra ? 1 : 0)}]
}

# Each other clock domain goes to the end of the chain that passes nearest to
# its first flop, behind a lockup latch.
set hosted [lrepeat $scan_chain_count {}]
foreach segment $segments {
  lassign [location [lindex $segment 0]] x y
  set best 0
  set best_distance 1e18
  set position 0
  foreach inst $main_flops {
    lassign [location $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $position
    }
    incr position
  }
  set chain [expr {min($best / ($total / $scan_chain_count), $scan_chain_count - 1)}]
  while {[llength [lindex $hosted $chain]] > 0} {
    set chain [expr {($chain + 1) % $scan_chain_count}]
  }
  if {[llength $segment] >= [lindex $lengths $chain]} {
    error "scan: a segment of [llength $segment] flops does not fit a chain of [lindex $lengths $chain]"
  }
  lset hosted $chain $segment
}

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set segment [lindex $hosted $chain]
  set count [expr {[lindex $lengths $chain] - [llength $segment]}]
  set members [lrange $main_flops $start [expr {$start + $count - 1}]]
  incr start $count
  if {[llength $segment] == 0} {
    lappend chains [list [end_clear $members]]
  } else {
    lappend chains [list $members [end_clear $segment]]
  }
}

# stitching
set report [open [file dirname $::env(LAYOUT_OUTPUT)]/scan_chains.txt w]
puts $report "# chain position instance cell clock"
set lockup_master [$db findMaster $scan_lockup_master]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set previous [port_net scan_in\[$chain\]]
  set position 0
  set part 0
  foreach members [lindex $chains $chain] {
    if {$part > 0} {
      set last [lindex [lindex $chains $chain 0] end]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [output_net $latch Q]
      puts $report "$chain $position [$latch getName] $scan_lockup_master $main_clock"
      incr position
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
      set clock [expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : "none"}]
      puts $report "$chain $position [$inst getName] [[$inst getMaster] getName] $clock"
      incr position
    }
    incr part
  }

  # The output port keeps its buffer from synthesis, which drove a constant
  # until now, and takes the chain instead.
  set out_net [port_net scan_out\[$chain\]]
  set driver ""
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  } else {
    if {$driver ne ""} {
      foreach term [$driver getITerms] {
        if {[$term getNet] eq $out_net} {
          $term disconnect
        }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
}
close $report

# ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# scan enable tree
# One trunk buffer per chain feeds leaf buffers that each drive a run of
# neighbouring flops of that chain.
set enable_net [port_net scan_en]
set trunk_master [$db findMaster $scan_trunk_master]
set leaf_master [$db findMaster $scan_buffer_master]
set leaves 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set trunk [odb::dbInst_create $block $trunk_master scan_enable_trunk_$chain]
  [$trunk findITerm A] connect $enable_net
  set trunk_net [odb::dbNet_create $block scan_enable_trunk_net_$chain]
  [$trunk findITerm Y] connect $trunk_net
  set members [concat {*}[lindex $chains $chain]]
  for {set first 0} {$first < [llength $members]} {incr first $scan_enable_fanout} {
    set leaf [odb::dbInst_create $block $leaf_master scan_enable_leaf_${chain}_$first]
    [$leaf findITerm A] connect $trunk_net
    set leaf_net [odb::dbNet_create $block scan_enable_leaf_net_${chain}_$first]
    [$leaf findITerm Y] connect $leaf_net
    foreach inst [lrange $members $first [expr {$first + $scan_enable_fanout - 1}]] {
      [$inst findITerm SE] connect $leaf_net
    }
    incr leaves
  }
}
global_connect
puts "scan: $scan_chain_count chains of $lengths flops, $leaves enable leaf buffers"

write_db $::env(LAYOUT_OUTPUT)
