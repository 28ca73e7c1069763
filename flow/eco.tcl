source [file dirname [info script]]/settings.tcl

# The functional round repairs with the flow's constraints. The shift round follows it with the scan shift constraints,
# where the mean clock arrival and so the port budgets differ, and repairs hold alone.
if {![info exists eco_mode]} {
  set eco_mode func
}

set corners {ss tt ff}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(LAYOUT_INPUT)

set reports [file dirname $::env(LAYOUT_OUTPUT)]/reports
file mkdir $reports

# routed parasitics
# The extraction stage writes this SPEF from the same layout. It is read again after the constraints, because their
# set_load is timed wrongly until the SPEF is read anew.
set spef [file rootname $::env(LAYOUT_INPUT)].spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
if {$eco_mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}
# nets that the edits make or change are estimated with the extraction's wire values until they are routed
source $platform_dir/setRC.tcl
set_extracted_wire_rc
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $dont_use_cells
set_dont_use $place_dont_use_cells

puts "before eco"
report_worst_slack -max
report_tns
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -format slack_only
}

# netlist before the edits
set block [ord::get_db_block]
array set old_master {}
array set old_location {}
foreach inst [$block getInsts] {
  set old_master([$inst getName]) [[$inst getMaster] getName]
  set old_location([$inst getName]) [$inst getLocation]
}
array set old_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set old_pins([$net getName]) [lsort $pins]
}

remove_fillers
global_route -start_incremental

# Hold repair works only on ends that miss the margin, because padding every narrow end added 4,700 buffers to the
# routed block.
set hold_margin 5

if {$eco_mode eq "func"} {
  # port buffers
  # An input that reaches logic straight from its pin gets a buffer ahead of all its loads, so that the outside sees one
  # known input pin. Clock ports and inputs that reach only buffers, inverters and registers keep their nets.
  set port_buffer_cell BUFx2_ASAP7_75t_R
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {core_clk ring_clk}} {
      continue
    }
    set loads {}
    set reaches_logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {![$master isSequential] && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        set reaches_logic 1
      }
    }
    if {$reaches_logic} {
      insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads -buffer_name port_buffer -net_name port_buffer_net
      incr port_buffers
    }
  }
  # An output that a gate drives, or whose net also feeds a gate inside, gets a buffer of its own in front of the pin. The
  # handshake outputs (r_ready, smp_ready, llr_valid) are a register gated by the synchronized reset, so their last cell
  # is a gate.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set meets_logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        set meets_logic 1
      }
    }
    if {$meets_logic} {
      insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer \
        -net_name port_buffer_net
      incr port_buffers
    }
  }
  puts "port buffers: $port_buffers"

  # outputs as the top sees them
  # The pair buffers each output at its own pin and reaches the macros' clock pins over a spread, which took 21.4 ps
  # of the core outputs' budget on run 027 (smp_ready +7.1 ps in the macro, -14.3 ps in the pair). The functional
  # round repairs these outputs against budgets that much tighter, and the reports keep the macro's own.
  set top_output_guard 25
  set_output_delay {*}$core_outside -max [expr {0.50 * $core_period + $top_output_guard}] $upstream_outputs
  set_output_delay {*}$core_outside -max [expr {0.35 * $core_period + $top_output_guard}] $downstream_outputs
  set_output_delay {*}$core_outside -max [expr {0.40 * $core_period + $top_output_guard}] [get_ports strobe_out]

  # hold, then setup
  # Setup repair aims 15 ps past zero: the rerouted nets cost about 7 ps after extraction, and the release keeps release
  # 1.0's 12.3 ps at sign-off. Sizing and threshold
  # swaps go first because they keep the wiring, and buffers follow only for what is left.
  set eco_setup_margin 15
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
  repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap swap} -skip_cell_moves
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again

  # slew, capacitance and fanout
  # Hold buffers placed after routing can drive more wire than their size allows, so the electrical limits are repaired
  # before the last hold round.
  repair_design

  # threshold share
  # Setup repair swaps to SLVT wherever that gains time, and nothing else holds the design to the limit, so the SLVT cells
  # with the most setup slack go back to LVT. A swap keeps the footprint and makes hold slower, never faster. Cells
  # without a timed output (the clock tree, ties) keep their threshold.
  proc output_slack {name} {
    set slack ""
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && $pin_slack < 1e29 && ($slack eq "" || $pin_slack < $slack)} {
        set slack $pin_slack
      }
    }
    return $slack
  }
  set design_cells 0
  set slvt_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    incr design_cells
    if {[string match *_SL [$master getName]]} {
      lappend slvt_cells $inst
    }
  }
  set excess [expr {[llength $slvt_cells] - int(floor($slvt_eco_share * $design_cells))}]
  set candidates {}
  if {$excess > 0} {
    foreach inst $slvt_cells {
      set lvt_master [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
      set slack [output_slack [$inst getName]]
      if {$lvt_master ne "NULL" && $slack ne "" && $slack >= $slvt_return_slack} {
        lappend candidates [list $slack [$inst getName] [$lvt_master getName]]
      }
    }
  }
  set returned 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$returned >= $excess} {
      break
    }
    lassign $candidate first_slack name lvt_name
    # slack is read again, since earlier swaps on the same paths have spent some of it
    if {[output_slack $name] < $slvt_return_slack} {
      continue
    }
    replace_cell $name $lvt_name
    incr returned
  }
  puts [format "threshold share: %d of %d design cells SLVT, %d returned to LVT, %d candidates, limit %.1f%%" \
    [expr {[llength $slvt_cells] - $returned}] $design_cells $returned [llength $candidates] [expr {100.0 * $slvt_eco_share}]]

  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
} else {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
}

# hold ends left by the repair
# Hold repair can leave a few endpoints (RSZ-0064). Each gets a delay cell of
# its own ahead of the pin. The delay cells are barred from repair with the
# other thin cells, so they are only placed here by name.
# At SS the ends under release 1.0's hold margin there (22.3 ps, run 014) get one too, where the pin's setup slack
# leaves room for the cell (about 30 ps at SS), so that the release keeps that margin.
set delay_cell HB2xp67_ASAP7_75t_R
set ss_hold_target 23
set delay_setup_room 45
set delay_count 0
set delayed [dict create]
foreach {corner target} [list ff 0 ss $ss_hold_target] {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $target \
      -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0} {
      continue
    }
    if {[dict exists $delayed $pin_name]
        || ([get_property $path_end slack] >= 0 && [get_property $pin slack_max] < $delay_setup_room)} {
      continue
    }
    dict set delayed $pin_name 1
    insert_buffer -buffer_cell $delay_cell -load_pins $pin_name \
      -buffer_name eco_hold -net_name eco_hold_net
    incr delay_count
  }
}
puts "hold delay cells: $delay_count"

# legalize only what changed
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_master($name)]} {
    incr added
    continue
  }
  if {$old_master($name) ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set removed [expr {[array size old_master] + $added - [llength [$block getInsts]]}]
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco cells: $added added, $resized resized, $removed removed"

# nets whose pins changed or moved
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    lappend pins $inst_name/[[$iterm getMTerm] getName]
    if {![info exists old_master($inst_name)] || $old_master($inst_name) ne [[$inst getMaster] getName]
        || $old_location($inst_name) ne [$inst getLocation]} {
      set moved 1
    }
  }
  if {!$moved && [info exists old_pins($name)] && $old_pins($name) eq [lsort $pins]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rewired
}
puts "eco nets rewired: $rewired"

# routing
global_route -end_incremental
detailed_route -output_drc $reports/[file rootname [file tail $::env(LAYOUT_OUTPUT)]]_drc.rpt -verbose 1
global_connect

write_db $::env(LAYOUT_OUTPUT)
write_def [file rootname $::env(LAYOUT_OUTPUT)].def
