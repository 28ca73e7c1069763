# Hold ends of a database under a margin, at one corner, with the clock arrival at each end's launching and capturing
# register (early launch, late capture, as hold takes them), for the accounting of hold repair (flow/hold_ends.py sums the table).
# Environment: LAYOUT_INPUT (a database after the tree), LAYOUT_SDC, HOLD_CORNER (ss, tt or ff), HOLD_MARGIN (ps),
# HOLD_TABLE (the table written), HOLD_SPEF (optional: extracted parasitics in place of the placement estimate) or
# HOLD_ESTIMATE=global_routing (the estimate on global routes, routed again here).
# One corner is loaded, as sign-off times one corner at a time, so that each pin's arrival is that corner's.
source [file dirname [info script]]/settings.tcl

set corner $::env(HOLD_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
  read_liberty $lib
}
read_db $::env(LAYOUT_INPUT)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
if {[string match *flow* $::env(LAYOUT_SDC)]} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  set_cut_resistances
  read_spef $::env(HOLD_SPEF)
} elseif {[info exists ::env(HOLD_ESTIMATE)] && $::env(HOLD_ESTIMATE) eq "global_routing"} {
  set_extracted_wire_rc
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  global_route
  estimate_parasitics -global_routing
} else {
  set_extracted_wire_rc
  estimate_parasitics -placement
}

set margin $::env(HOLD_MARGIN)
set table [open $::env(HOLD_TABLE) w]
puts $table "endpoint\tpin\tslack_ps\tlaunch_clock_ps\tcapture_clock_ps\tstartpoint"
set count 0
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200000 -endpoint_path_count 1] {
  set end_pin [get_property $path_end endpoint]
  set end_name [get_full_name $end_pin]
  set pin_kind [expr {[string first / $end_name] >= 0 ? [lindex [split $end_name /] end] : "port"}]
  set points [get_property $path_end points]
  set start_pin [get_property [lindex $points 0] pin]
  # the launching register's clock pin; a port's launch is its input delay, which follows the tree
  set launch [get_property [lindex $points 0] arrival]
  set start_inst [get_property $start_pin instance]
  if {$start_inst ne "" && $start_inst ne "NULL"} {
    foreach clock_pin [get_pins -quiet -of_objects $start_inst -filter "is_register_clock"] {
      set launch [get_property $clock_pin arrival_min_rise]
    }
  }
  set capture_pin [get_property $path_end endpoint_clock_pin]
  set capture ""
  if {$capture_pin ne "" && $capture_pin ne "NULL"} {
    set capture [get_property $capture_pin arrival_max_rise]
  }
  puts $table [format "%s\t%s\t%.2f\t%.2f\t%s\t%s" $end_name $pin_kind [get_property $path_end slack] $launch \
    [expr {$capture eq "" ? "" : [format %.2f $capture]}] [get_full_name $start_pin]]
  incr count
}
close $table
puts "hold ends: $count ends under $margin ps at $corner"
