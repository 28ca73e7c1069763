set core_period 694.0
# the loop units take the gated clocks of their stage banks on ports of their own, and all of them are core_clk
create_clock -name core_clk -period $core_period [get_ports *clock]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# a unit port is registered on at least one side, so each side of the boundary gets half the period
set_input_delay -clock core_clk [expr {0.50 * $core_period}] [all_inputs -no_clocks]
set_output_delay -clock core_clk [expr {0.50 * $core_period}] [all_outputs]
