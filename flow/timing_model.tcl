source [file dirname [info script]]/settings.tcl

# one corner a session, so that no other corner's clock latency enters the model
set corner $::env(VIEWS_CORNER)
foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
  read_liberty $lib
}
read_db $::env(LAYOUT_INPUT)

# The SPEF is read before the constraints, so that the port budgets count from the extracted tree, and again after them,
# because a load that the constraints set is timed wrongly until the SPEF is read anew.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

puts "model: corner $corner"
check_setup -verbose
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name mdet_$corner -cell_name mdet $::env(VIEWS_LIB)
