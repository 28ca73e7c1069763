# a flat session of both levels sources this file once the macros' own crossings are in, since the search below would
# otherwise meet their crossings untimed
if {[info exists ::pair_register_clocks_later] && $::pair_register_clocks_later} {
  return
}

# corner
# A sign-off session names its corner, and the flow's sessions set PAIR_CORNER. The session must hold that corner alone,
# because the pin arrivals below are read over every loaded corner.
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set register_corner [string tolower $::env(SIGNOFF_CORNER)]
} else {
  set register_corner $::env(PAIR_CORNER)
}
set arrival_channel [open build/mdet_pair/mdet_arrival_$register_corner.txt]
set macro_arrival [dict create {*}[read $arrival_channel]]
close $arrival_channel

# the pin arrival follows the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks -quiet {core_clk ring_clk shift_clk}]
}

# register clock latency
# The clock's arrival at the macro pin through the pair's chains, plus the macro's mean register arrival behind that pin as
# measured on its routed layout, both midway between early and late as the macro's own budgets count them. The search
# beforehand builds the timing graph, without which the pin properties are not there.
find_timing_paths -path_delay max -group_path_count 1
# In scan shift one clock reaches both clock pins. Its registers' mean is taken as core_clk's, since 112 of the macro's
# 31,097 registers are on ring_clk and move the mean by under 1 ps.
if {[llength [get_clocks -quiet shift_clk]]} {
  set register_clocks {shift_clk core_clk}
} else {
  set register_clocks {core_clk core_clk ring_clk ring_clk}
}
foreach {clock pin_clock} $register_clocks {
  foreach macro {west east} {
    set pin [get_pins u_$macro/$pin_clock]
    set pin_arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    set_clock_latency -source [expr {$pin_arrival + [dict get $macro_arrival $pin_clock]}] [get_clocks ${clock}_$macro]
  }
}
