# times in ps, capacitance in fF

# Models are made from the functional constraints without the outside drivers, because the model writer counts
# the driving cell into every arc.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] mdet_functional.sdc]

rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell

# scan ports
# The functional constraints hold scan_en at 0 and switch off the SI checks of the chain heads, which would leave the scan
# ports without arcs. Both are undone here, so that the scan ports are timed as in shift mode, on the same clock trees.
# scan_en drives only SE pins and the clock gates' test enables, so the functional arcs stay as they are.
unset_case_analysis [get_ports scan_en]
if {[llength $chain_heads]} {
  unset_disable_timing -from CLK -to SI $chain_heads
}
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
