source [file dirname [info script]]/settings.tcl

# one corner a session, so that no other corner's clock latency enters the model
set corner $::env(VIEWS_CORNER)
foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
  read_liberty $lib
}
read_db $::env(LAYOUT_INPUT)

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

puts "model: corner $corner"
check_setup -verbose
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name mdet_$corner -cell_name mdet $::env(VIEWS_LIB)
