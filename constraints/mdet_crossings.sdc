# every crossing and asynchronous input is bounded by one functional core_clk period, the specification's limit, in both modes.
set crossing_delay 694.0

# reset inputs
set core_reset_first [get_pins {u_core_reset_sync.stage1_q*/D}]
# core_rst_n is asynchronous and feeds only its two-flop synchroniser, so the wire to the first stage is bounded instead of timed
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first
# the synchroniser takes an asynchronous input at any time, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first

set ring_reset_first [get_pins {u_ring_reset_sync.stage1_q*/D}]
# ring_rst_n is asynchronous and feeds only its two-flop synchroniser, so the wire to the first stage is bounded instead of timed
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_first
# the synchroniser takes an asynchronous input at any time, so it has no hold check
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_first

# ring_clk to core_clk
set ring_events [get_cells {u_ring.config_toggle_q* u_ring.restart_request_q* u_ring.status_acknowledge_q* u_ring.ring_running_q*}]
set core_event_first [get_pins {u_ring.u_config_sync.stage1_q*/D u_ring.u_restart_sync.stage1_q*/D u_ring.u_acknowledge_sync.stage1_q*/D u_ring.u_ring_running_sync.stage1_q*/D}]
# the configuration toggle, the restart request, the status acknowledge and the ring's running flag each pass a two-flop synchroniser, so only the wire to its first stage is bounded
set_max_delay $crossing_delay -ignore_clock_latency -from $ring_events -to $core_event_first
# a synchroniser takes its input at any time, and in scan shift its first stage takes SI instead, so it has no hold check
set_false_path -hold -from $ring_events -to $core_event_first

set ring_configuration [get_cells {u_ring.modulation_q* u_ring.tone_count_q* u_ring.noise_weight_q*}]
set core_configuration [get_pins {u_ring.cfg_mod_q*/D u_ring.cfg_tones_q*/D u_ring.cfg_weight_q*/D}]
# the core copies the held configuration after the toggle has passed its synchroniser, or in core reset while the ring's
# synchronised running flag shows the registers held at their reset values, so the bound only keeps the data ahead of either
set_max_delay $crossing_delay -ignore_clock_latency -from $ring_configuration -to $core_configuration
# the configuration is still for more than a core period around every copy, and in scan shift the copy takes SI instead, so it has no hold check
set_false_path -hold -from $ring_configuration -to $core_configuration

# core_clk to ring_clk
set core_events [get_cells {u_ring.status_request_q* u_core_reset_sync.stage2_q*}]
set ring_event_first [get_pins {u_ring.u_request_sync.stage1_q*/D u_ring.u_core_in_reset_sync.stage1_q*/D}]
# the status request and the synchronised core reset each pass a two-flop synchroniser in ring_clk, so only the wire to its first stage is bounded
set_max_delay $crossing_delay -ignore_clock_latency -from $core_events -to $ring_event_first
# a synchroniser takes its input at any time, and in scan shift its first stage takes SI instead, so it has no hold check
set_false_path -hold -from $core_events -to $ring_event_first

set core_snapshot [get_cells {u_ring.snapshot_missing_q* u_ring.snapshot_halves_q* u_ring.snapshot_complete_q*}]
set ring_shadows [get_pins {u_ring.missing_shadow_q*/D u_ring.halves_shadow_q*/D u_ring.complete_shadow_q*/D}]
# the snapshot is frozen while the request is high, and the ring side samples it only after that request has passed its synchroniser, so the bound only keeps the data ahead of the request
set_max_delay $crossing_delay -ignore_clock_latency -from $core_snapshot -to $ring_shadows
# the snapshot is still when the shadows sample it, and in scan shift the shadows take SI instead, so it has no hold check
set_false_path -hold -from $core_snapshot -to $ring_shadows
