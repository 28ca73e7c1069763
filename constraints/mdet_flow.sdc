source [file join [file dirname [info script]] mdet_functional.sdc]

# scan ports
# the layout flow times the chain ends against core_clk, which is tighter than scan shift, so that hold at the first and last flop of every chain is repaired with the functional paths.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
# setup at the chain ends counts only in shift mode, at the shift period, so the flow leaves it out
set_false_path -setup -from $scan_inputs
set_false_path -setup -to $scan_outputs
# a chain whose ring_clk part ends on its scan_out shifts only in shift mode, where both clock ports carry one clock, so the flow does not time that end.
set_false_path -from [get_clocks ring_clk] -to $scan_outputs
