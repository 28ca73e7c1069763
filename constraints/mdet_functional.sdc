set core_period 694
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
source [file join [file dirname [info script]] mdet_margins.sdc]

# scan shift is off in functional mode, so every scan flop takes D and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# flops whose SI a net reaches, through the buffers that the port buffering or the placer put in front of them
proc scan_flops_behind {nets} {
  set flops {}
  set loads [get_pins -quiet -of_objects $nets -filter "direction == input"]
  while {[llength $loads]} {
    set next_loads {}
    foreach load $loads {
      if {[get_property $load lib_pin_name] eq "SI"} {
        lappend flops [get_cells -of_objects $load]
      } else {
        set outputs [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        lappend next_loads {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $outputs] -filter "direction == input"]
      }
    }
    set loads $next_loads
  }
  return $flops
}

# scan lockup latches exist only once the chains are stitched
set lockup_flops [scan_flops_behind [get_nets -quiet -of_objects [get_pins -quiet scan_lockup_*/Q]]]
if {[llength $lockup_flops]} {
  # the flop behind a lockup latch takes SI from the other clock, and its cell also has SI setup and hold checks without an SE condition, which the case analysis leaves on.
  # a chain crosses between the clocks only in shift mode, where both ports carry one clock, so those checks are disabled.
  set_disable_timing -from CLK -to SI $lockup_flops
}

# the first flop of each chain exists only once the chains are stitched
set chain_heads [scan_flops_behind [get_nets -quiet {scan_in[*]}]]
if {[llength $chain_heads]} {
  # scan_in reaches only the SI pins of the chain heads, whose cells keep SI checks without an SE condition; scan_en is 0 here, so those checks are disabled.
  # shift mode times the same pins from scan_in at the shift period.
  set_disable_timing -from CLK -to SI $chain_heads
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# R load and samples
set upstream_inputs [get_ports {r_valid r_data[*] smp_valid smp_data[*] smp_tone[*]}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $upstream_inputs
set_input_delay {*}$core_outside -min 0 $upstream_inputs
set upstream_outputs [get_ports {r_ready smp_ready}]
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $upstream_outputs
set_output_delay {*}$core_outside -min 0 $upstream_outputs

# LLRs
set_input_delay {*}$core_outside -max [expr {0.35 * $core_period}] [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports llr_ready]
set downstream_outputs [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.35 * $core_period}] $downstream_outputs
set_output_delay {*}$core_outside -min 0 $downstream_outputs

# strobe
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports strobe_in]
set_input_delay {*}$core_outside -min 0 [get_ports strobe_in]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports strobe_out]
set_output_delay {*}$core_outside -min 0 [get_ports strobe_out]

# register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# reset pins
# the resets are asynchronous and only reach their synchronisers, which mdet_crossings.sdc bounds; the delay gives those paths a start
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

source [file join [file dirname [info script]] mdet_crossings.sdc]
