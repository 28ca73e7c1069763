source [file join [file dirname [info script]] mdet_functional.sdc]

# scan ports
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
# no flop shifts in functional mode, so scan_out carries nothing
set_false_path -to $scan_outputs
