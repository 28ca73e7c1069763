set shift_period 5000
# the tester drives both clock ports from one source in scan shift, so they are one clock here and a chain may pass from one domain to the other
create_clock -name shift_clk -period $shift_period [get_ports {core_clk ring_clk}]
source [file join [file dirname [info script]] mdet_margins.sdc]

# scan shift mode holds scan_en high, so every scan flop takes SI and every clock gate stays open
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival shift_clk]

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$shift_outside -max [expr {0.40 * $shift_period}] $scan_inputs
set_input_delay {*}$shift_outside -min 0 $scan_inputs
set_output_delay {*}$shift_outside -max [expr {0.40 * $shift_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0 [get_ports {scan_out[*]}]

# functional ports
set functional_inputs [get_ports {r_valid r_data[*] smp_valid smp_data[*] smp_tone[*] llr_ready strobe_in ring_in_data[*] ring_in_frame}]
set_input_delay {*}$shift_outside -max [expr {0.40 * $shift_period}] $functional_inputs
set_input_delay {*}$shift_outside -min 0 $functional_inputs
set functional_outputs [get_ports {r_ready smp_ready llr_valid llr_data[*] strobe_out ring_out_data[*] ring_out_frame}]
set_output_delay {*}$shift_outside -max [expr {0.40 * $shift_period}] $functional_outputs
set_output_delay {*}$shift_outside -min 0 $functional_outputs
# every flop takes SI in shift mode, so nothing that the functional inputs carry is captured
set_false_path -from $functional_inputs
# no flop launches functional data in shift mode, so the functional outputs carry nothing
set_false_path -to $functional_outputs

# reset pins
# the resets are asynchronous and only reach their synchronisers, which mdet_crossings.sdc bounds; the delay gives those paths a start
set_input_delay 0 -clock shift_clk [get_ports {core_rst_n ring_rst_n}]

# The crossings' hold exceptions fall inside shift_clk here. Each endpoint is the D pin of a scan flop that takes SI while
# scan_en is high, which the shift-hold proof checks on the netlist and the flops' Liberty functions.
source [file join [file dirname [info script]] mdet_crossings.sdc]
