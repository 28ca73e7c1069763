set shift_period 5000
# the tester drives both clock ports from one source in scan shift, so they are one clock here, as in each macro
create_clock -name shift_clk -period $shift_period [get_ports {core_clk ring_clk}]

# macro register clocks
# As in the functional constraints, each macro's scan ports count from the mean clock arrival at its registers, which its
# model hides. The latencies are set at each corner in mdet_pair_registers.sdc.
foreach macro {west east} {
  create_clock -name shift_clk_$macro -period $shift_period
}
source [file join [file dirname [info script]] mdet_pair_margins.sdc]
source [file join [file dirname [info script]] mdet_pair_registers.sdc]

# scan shift mode holds scan_en high in both macros, so every scan flop takes SI and every clock gate stays open
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival shift_clk]

# scan ports
foreach macro {west east} {
  set scan_inputs [get_ports ${macro}_scan_in[*]]
  set_input_delay -clock shift_clk_$macro -max [expr {0.40 * $shift_period}] $scan_inputs
  set_input_delay -clock shift_clk_$macro -min 0 $scan_inputs
  set scan_outputs [get_ports ${macro}_scan_out[*]]
  set_output_delay -clock shift_clk_$macro -max [expr {0.40 * $shift_period}] $scan_outputs
  set_output_delay -clock shift_clk_$macro -min 0 $scan_outputs
}
# scan_en reaches both macros, whose clock pins are within a few picoseconds of each other
set_input_delay -clock shift_clk_west -max [expr {0.40 * $shift_period}] [get_ports scan_en]
set_input_delay -clock shift_clk_west -min 0 [get_ports scan_en]

# functional ports
set functional_inputs [get_ports {west_r_valid west_r_data[*] west_smp_valid west_smp_data[*] west_smp_tone[*] west_llr_ready east_r_valid east_r_data[*] east_smp_valid east_smp_data[*] east_smp_tone[*] east_llr_ready strobe_in ring_in_data[*] ring_in_frame}]
set_input_delay {*}$shift_outside -max [expr {0.40 * $shift_period}] $functional_inputs
set_input_delay {*}$shift_outside -min 0 $functional_inputs
set functional_outputs [get_ports {west_r_ready west_smp_ready west_llr_valid west_llr_data[*] east_r_ready east_smp_ready east_llr_valid east_llr_data[*] strobe_out ring_out_data[*] ring_out_frame}]
set_output_delay {*}$shift_outside -max [expr {0.40 * $shift_period}] $functional_outputs
set_output_delay {*}$shift_outside -min 0 $functional_outputs
# every flop in both macros takes SI in shift mode, so nothing that the functional inputs carry is captured
set_false_path -from $functional_inputs
# no flop in either macro launches functional data in shift mode, so the functional outputs carry nothing
set_false_path -to $functional_outputs

# reset pins
set crossing_delay 694.0
set_input_delay 0 -clock shift_clk [get_ports {core_rst_n ring_rst_n}]
set reset_pins [get_pins {u_west/core_rst_n u_east/core_rst_n u_west/ring_rst_n u_east/ring_rst_n}]
# the resets are asynchronous and each macro takes them only into its own two-flop synchronisers, so the wires to the macro pins are bounded by one functional core_clk period instead of timed
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to $reset_pins
# the synchronisers take a reset at any time, so it has no hold check
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}] -to $reset_pins
