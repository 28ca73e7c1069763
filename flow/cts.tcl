source [file dirname [info script]]/settings.tcl

# Hold is repaired at the slow and fast corners together, and the clock report
# covers all three. The SRAMs have a typical view only, which serves every corner.
set corners {ss tt ff}
# SLVT buffers, because the LVT tree reached 395 ps of insertion at the slow corner.
set clock_buffer BUFx12f_ASAP7_75t_SL
# the tree sizes its buffers by load from these, the root keeps the largest; at the placement density of 0.70 the sized
# tree met setup by 14.7 and 16.3 ps after the ECO (run 020, trials O and R), where BUFx12f alone left the loop from bank 7
# to bank 1 at -3.7 ps (trial T)
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate ICGx1_ASAP7_75t_R
# skew aim of the tree builder, below the limit of 60 ps to leave room for routing
set tree_skew 25
# A slew aim of 45 ps at the registers gave the tree 22 ps of skew of its own, against 34 ps at 60 ps, for 42 more
# buffers. Routing adds about 27 ps at SS, so the sharper edges are what keeps the routed tree under the limit.
set tree_slew 45
# hold margin: the ECO's 5 ps aim at the routed extraction, plus 3.9 ps, the 95th percentile of the amount by which
# this stage's estimate read hold better than the routed extraction, over the ends that it put under 15 ps (run 020,
# flow/hold_ends.py gap; doc/plan.rst, section Repair margins)
set hold_margin 9
set reports [file dirname $::env(LAYOUT_OUTPUT)]/reports
file mkdir $reports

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
read_sdc $::env(LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
# Repair may size the clock gates of the netlist. The tree builder copies none (no -clone_clock_gates): the gates are
# copied by region ahead of the tree, and with both the builder added 1,579 copies of its own (run 020, trial B).
unset_dont_use $clock_gate
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# clock gates copied by region (flow/gate_clone.tcl)
source [file dirname [info script]]/gate_clone.tcl

# clock gates to their registers
# Every slot bank spreads its registers over most of the core, and the placer
# leaves the gate beside its enable logic. Each gate of the netlist is moved to the
# middle of the registers that it kept, so that the tree below it does not start
# from one edge; the copies stand at the middle of their tiles' registers already.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
# the copies' enable nets span the region: they are buffered before the tree is timed
estimate_parasitics -placement
repair_design
detailed_placement

# clock tree
# The SRAM clock pins stay on the tree. Taken off and hung on the nearest
# ungated leaf afterwards, they arrived 400 to 580 ps late, because the few
# ungated registers lie far from the SRAM channels.
# No wider rule on the trunk nets: the router builds them at the default width
# (every segment TAPER in run 010), and estimates would count a width that is not
# there.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers \
  -max_skew $tree_skew -max_slew $tree_slew -apply_ndr none
report_cts

# ring_clk root delay
# In scan shift one source drives both clock ports (mdet_shift.sdc), and the shift mode's port registers, the first and
# last flop of every chain, stand within 250 ps of their mean arrival. Chain 14 ends on ring_clk flops, whose tree is
# short: in run 027 they arrived 270.2 ps before that mean at SS (69.3 against 339.5 ps). Buffers in front of the ring
# tree's root bring the ring registers' mean arrival to within ring_root_gap ps of the core registers' at SS. The ring
# ports are timed from the ring registers' own mean arrival and every crossing is bounded without clock latency
# (mdet_crossings.sdc), so neither moves with it.
set ring_root_gap 215
set ring_root_buffer BUFx4f_ASAP7_75t_SL
set ring_root_most 12
proc mean_clock_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
estimate_parasitics -placement
set ring_root_buffers 0
while 1 {
  set core_mean [mean_clock_arrival core_clk]
  set ring_mean [mean_clock_arrival ring_clk]
  if {$core_mean - $ring_mean <= $ring_root_gap} {
    break
  }
  if {$ring_root_buffers == $ring_root_most} {
    error "ring root delay: $ring_root_most buffers leave the ring registers [format %.1f [expr {$core_mean - $ring_mean}]] ps before the core's"
  }
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports ring_clk]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  insert_buffer -buffer_cell $ring_root_buffer -load_pins $loads -buffer_name ring_root_delay -net_name ring_root_delay_net
  incr ring_root_buffers
  estimate_parasitics -placement
}
puts [format "ring root delay: %d buffers, ring registers at %.1f ps and core registers at %.1f ps on mean at SS" \
  $ring_root_buffers $ring_mean $core_mean]

# the tree before any repair, for the hold-end report (flow/report_hold_ends.tcl)
write_db [file rootname $::env(LAYOUT_OUTPUT)]_tree.odb

# clock-aware scan reorder: each chain's flops leaf by leaf (flow/scan_reorder.tcl)
source [file dirname [info script]]/scan_reorder.tcl

# port budgets follow the tree
# The tree is built on the platform's wire values, on which it was judged. Repair
# takes the values of the routed extraction.
set_extracted_wire_rc
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port registers near the mean clock arrival (flow/port_clocks.tcl)
set port_clock_early 25
set port_clock_buffer BUFx4f_ASAP7_75t_SL
set port_setup_guard 40
set port_setup_target 15
set port_clock_step 10
source [file dirname [info script]]/port_clocks.tcl
estimate_parasitics -placement

# timing repair
puts "before repair"
report_worst_slack -max
report_tns
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -format slack_only
}
repair_design
repair_timing -setup
# hold repair may take the kit's delay cells, which give one end its delay in one cell where buffers took two or
# three; they stay barred from every other repair
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after repair"
report_worst_slack -max
report_tns
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_design_area
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $reports/4_cts_hold.rpt

write_db $::env(LAYOUT_OUTPUT)
write_def [file rootname $::env(LAYOUT_OUTPUT)].def

# clock report
# Latencies are taken without the derates, so that skew is the tree's own.
unset_timing_derate
set clock_report [open $reports/4_cts_clock.rpt w]
foreach corner $corners {
  with_output_to_variable latency {report_clock_latency -scenes $corner}
  puts $clock_report "corner $corner"
  puts $clock_report $latency
}
close $clock_report
