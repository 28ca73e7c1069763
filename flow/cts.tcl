source [file dirname [info script]]/settings.tcl

# Hold is repaired at the slow and fast corners together, and the clock report
# covers all three. The SRAMs have a typical view only, which serves every corner.
set corners {ss tt ff}
# SLVT buffers, because the LVT tree reached 395 ps of insertion at the slow corner.
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_gate ICGx1_ASAP7_75t_R
# skew aim of the tree builder, below the limit of 60 ps to leave room for routing
set tree_skew 32
# A slew aim of 45 ps at the registers gave the tree 22 ps of skew of its own, against 34 ps at 60 ps, for 42 more
# buffers. Routing adds about 27 ps at SS, so the sharper edges are what keeps the routed tree under the limit.
set tree_slew 45
set hold_margin 10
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
# The tree builder may copy clock gates next to their register clusters, and it
# takes its copies from the gate cell of the netlist only.
unset_dont_use $clock_gate
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# clock gates to their registers
# Every slot bank spreads its registers over most of the core, and the placer
# leaves the gate beside its enable logic. The gate is moved to the middle of its
# registers, so that the tree below it does not start from one edge.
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
detailed_placement

# clock tree
# The SRAM clock pins stay on the tree. Taken off and hung on the nearest
# ungated leaf afterwards, they arrived 400 to 580 ps late, because the few
# ungated registers lie far from the SRAM channels.
# No wider rule on the trunk nets: the router builds them at the default width
# (every segment TAPER in run 010), and estimates would count a width that is not
# there.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -max_skew $tree_skew -max_slew $tree_slew -apply_ndr none -clone_clock_gates
report_cts

# port budgets follow the tree
# The tree is built on the platform's wire values, on which it was judged. Repair
# takes the values of the routed extraction.
set_extracted_wire_rc
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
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
repair_timing -hold -hold_margin $hold_margin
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
