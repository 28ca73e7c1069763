source [file dirname [info script]]/settings.tcl

# one corner a session, read as the models are written, so that the arrival matches their arcs
set corner $::env(PAIR_CORNER)
foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
  read_liberty $lib
}
read_db $::env(LAYOUT_INPUT)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# mean register arrival
# The mean of the rising-edge registers, from the macro's clock pin, is what the macro's own port budgets count from.
set output [open $::env(PAIR_ARRIVAL).tmp w]
foreach clock {core_clk ring_clk} {
  set arrival [mean_clock_arrival $clock]
  puts [format "arrival: %s %s %.1f ps" $corner $clock $arrival]
  puts $output [format "%s %.1f" $clock $arrival]
}
close $output
file rename -force $::env(PAIR_ARRIVAL).tmp $::env(PAIR_ARRIVAL)
