set core_period 694
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# macro register clocks
# The pair has no registers, and each macro model carries the macro's own clock tree inside its arcs, while the port budgets
# of the macro count from the mean clock arrival at its registers. The ports are therefore timed from one virtual clock per
# clock and macro, whose latency is set at each corner in mdet_pair_registers.sdc.
foreach macro {west east} {
  # the macro's mean register arrival of core_clk, behind its clock pin
  create_clock -name core_clk_$macro -period $core_period
  # the macro's mean register arrival of ring_clk, behind its clock pin
  create_clock -name ring_clk_$macro -period $ring_period
}
source [file join [file dirname [info script]] mdet_pair_margins.sdc]
source [file join [file dirname [info script]] mdet_pair_registers.sdc]

# the macro is timed with scan_en low in functional mode, so the pair holds its scan_en port low as well
set_case_analysis 0 [get_ports scan_en]

foreach macro {west east} {
  # R load and samples
  set upstream_inputs [get_ports "${macro}_r_valid ${macro}_r_data[*] ${macro}_smp_valid ${macro}_smp_data[*] ${macro}_smp_tone[*]"]
  set_input_delay -clock core_clk_$macro -max [expr {0.50 * $core_period}] $upstream_inputs
  set_input_delay -clock core_clk_$macro -min 0 $upstream_inputs
  set upstream_outputs [get_ports "${macro}_r_ready ${macro}_smp_ready"]
  set_output_delay -clock core_clk_$macro -max [expr {0.50 * $core_period}] $upstream_outputs
  set_output_delay -clock core_clk_$macro -min 0 $upstream_outputs

  # LLRs
  set downstream_inputs [get_ports ${macro}_llr_ready]
  set_input_delay -clock core_clk_$macro -max [expr {0.35 * $core_period}] $downstream_inputs
  set_input_delay -clock core_clk_$macro -min 0 $downstream_inputs
  set downstream_outputs [get_ports "${macro}_llr_valid ${macro}_llr_data[*]"]
  set_output_delay -clock core_clk_$macro -max [expr {0.35 * $core_period}] $downstream_outputs
  set_output_delay -clock core_clk_$macro -min 0 $downstream_outputs

  # scan ports
  set scan_inputs [get_ports ${macro}_scan_in[*]]
  set scan_outputs [get_ports ${macro}_scan_out[*]]
  set_input_delay -clock core_clk_$macro -max [expr {0.40 * $core_period}] $scan_inputs
  set_input_delay -clock core_clk_$macro -min 0 $scan_inputs
  set_output_delay -clock core_clk_$macro -max [expr {0.40 * $core_period}] $scan_outputs
  set_output_delay -clock core_clk_$macro -min 0 $scan_outputs
  # No flop in either macro shifts in functional mode, so scan_out carries nothing and no flop takes scan_in. The models
  # carry scan_in's arcs for the shift mode, where scan_en selects SI; the macro's own functional timing holds scan_en low.
  set_false_path -to $scan_outputs
  set_false_path -from $scan_inputs
}

# strobe, into u_west and out of u_east
set_input_delay -clock core_clk_west -max [expr {0.40 * $core_period}] [get_ports strobe_in]
set_input_delay -clock core_clk_west -min 0 [get_ports strobe_in]
set_output_delay -clock core_clk_east -max [expr {0.40 * $core_period}] [get_ports strobe_out]
set_output_delay -clock core_clk_east -min 0 [get_ports strobe_out]

# register ring, into u_west and out of u_east
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay -clock ring_clk_west -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay -clock ring_clk_west -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay -clock ring_clk_east -max [expr {0.40 * $ring_period}] $ring_outputs
set_output_delay -clock ring_clk_east -min 0 $ring_outputs

# reset pins
set crossing_delay 694.0
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set core_reset_pins [get_pins {u_west/core_rst_n u_east/core_rst_n}]
# core_rst_n is asynchronous and each macro takes it only into its own two-flop synchroniser, so the wire to the macro pins is bounded by one core_clk period instead of timed
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_pins
# the synchronisers take the reset at any time, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_pins
set ring_reset_pins [get_pins {u_west/ring_rst_n u_east/ring_rst_n}]
# ring_rst_n is asynchronous and each macro takes it only into its own two-flop synchroniser, so the wire to the macro pins is bounded by one core_clk period instead of timed
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_pins
# the synchronisers take the reset at any time, so it has no hold check
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_pins
