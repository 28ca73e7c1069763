source [file dirname [info script]]/settings.tcl

set pair_macro mdet
set pair_west u_west
set pair_east u_east

# floorplan
# Macro corners sit on a common grid of the sites (54 nm) and the M5 tracks
# (48 nm) in x, and of the rows (270 nm) and the M4 tracks (48 nm) in y, so
# that u_west's pins lie on the pair's tracks.
set pair_grid_x 0.432
set pair_grid_y 2.16
set pair_side_margin 1.728
set pair_side_row_gap 0.216
set pair_side_row_overhang 1.08
set pair_south_margin 4.32
set pair_north_margin 2.16
set pair_strip_gap 0.54
set pair_strip_rows 4
set pair_strip_overhang 10.8
set pair_south_strip_gap 0.54

# pins
set pair_shared_ports {core_clk core_rst_n ring_clk ring_rst_n scan_en}
set pair_shared_pitch 0.576

# port buffers
set pair_port_buffer BUFx2_ASAP7_75t_L

# shared inputs
set pair_clock_ports {core_clk ring_clk}
set pair_tree_buffer BUFx4f_ASAP7_75t_L
set pair_tree_segment 60.0

# power grid
set pair_m8_width 1.6
set pair_m8_pitch 5.4
set pair_m8_wide_spacing 1.0
set pair_m9_width 3.2
set pair_m9_pitch 8.64
set pair_m9_offset 4.32
set pair_strip_m7_width 0.16
set pair_strip_m7_pitch 21.6
set pair_side_m7_offset 0.3
set pair_side_m7_spacing 0.2
set pair_strip_m8_width 0.288
set pair_strip_m8_spacing 0.252
set pair_strip_m8_pitch 10.8
set pair_stack_cut_pitch {0.078 0.078}
set pair_m7_m8_cut_pitch {0.078 0.078}
set pair_m8_m9_cut_pitch {0.114 0.114}

# routing
set pair_routing_layers M2-M7
set pair_clock_routing_layers M4-M7
set pair_m2_adjustment 0.9

# drop analysis
# Sheet resistances in ohms a square, as sign-off takes them: the platform's
# wire resistance at each layer's least width on M1 to M7, and M7's value on
# M8 and M9, which the platform leaves without one. The cuts take the
# platform's via resistances (cut_resistances), V9 that of V8.
set pair_sheet_resistances {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401}
set pair_top_cut_resistance {V9 6.3}
set pair_supply_volts 0.7
set pair_bump_pitch 30.0
set pair_bump_size 16.0
set pair_source_size 1.6
set pair_source_rows 5
