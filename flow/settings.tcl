set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_r_master fakeram7_256x256
set sram_s_master fakeram_256x128
set macro_lefs [list $platform_dir/lef/$sram_r_master.lef $platform_dir/lef/$sram_s_master.lef]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/$sram_r_master.lib $platform_dir/lib/NLDM/$sram_s_master.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# floorplan
# the synthesized cells with the scan swap and the SRAMs over the notched core
set core_utilization 0.62
set die_aspect 2.0
set notch_width_share 0.25
set notch_height_share [expr {1.0 / 3.0}]
set core_margin 1.35
set sram_least_band 25.0
set sram_r_channel 10.0
set sram_s_channel 8.0
set sram_pair_gap 2.16
set sram_halo 1.08
set loop_region_density 0.65

# pins
set pin_layer_north_south M5
set pin_layer_west_east M4
set pin_clock_spacing 2.0
set pin_side_spacing 2.0
set llr_pin_span {180.0 320.0}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set sram_grid_halo 0.81
set sram_strap_pitch 2.7
set sram_strap_offset 1.35
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m6_m7_cut_pitch {0.078 0.078}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# scan
set scan_chain_count 16
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_buffer_master BUFx4f_ASAP7_75t_R
set scan_trunk_master BUFx12f_ASAP7_75t_R
set scan_enable_fanout 32
set scan_band_height 5.0
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4 SDFLx4
}
set scan_sync_pattern {*sync*stage1*}
# band height of the restitch after the tree (flow/scan_reorder.tcl), about a leaf cluster's size
set scan_reorder_band 10.0

# spare cells (flow/spares.tcl): a group at each point of a grid of about spare_pitch, so that every register lies within
# spare_reach of one; the mix is cell kind and count, each an RVT cell. The kit has no two-input multiplexer: AO22x1 with
# an inverter of the group serves as one.
set spare_pitch 35.0
set spare_reach 25.0
set spare_mix {
  INVx2 3
  BUFx2 2
  NAND2x1 2
  NOR2x1 2
  AND2x2 2
  OR2x2 2
  XOR2x1 1
  XNOR2x1 1
  AOI21x1 1
  OAI21x1 1
  AOI22x1 1
  OAI22x1 1
  AO22x1 2
  DFFHQNx1 2
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_ties_per_group 2
# row widths of a group's footprint, widest first; the narrow ones fit the SRAM channels
set spare_group_widths {5.4 2.7 2.16}
# at most so many groups beyond the grid, for registers that the grid does not reach
set spare_extra_groups 40

# clock gates copied by region ahead of the tree (flow/gate_clone.tcl)
set gate_clone_tile 25.0
set gate_clone_least_loads 400
set gate_clone_least_tile 16
# the copies drive their tile's registers straight, without a buffer of the tree below them
set gate_clone_master ICGx4_ASAP7_75t_R

# placement
# 0.70 in place of release 1.0's 0.60: with the placer's own buffering gone, denser placement gave shorter wires, 5,300
# and 5,800 fewer cells after the ECO than 0.60, and no global-route overflow (run 020, trials M and T against J)
set place_density 0.70
set max_fanout 32
# FAx1 is the only full adder, and its SN and CON outputs take 60 to 190 ps into a few fF, so repair rebuilds late adder cones without it
set place_dont_use_cells {FAx1_ASAP7*}
set setup_margin 0
# delay cells that hold repair may use after the tree and on global routes
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# the limit counts the design's cells, without spares, taps, fillers and SRAMs; the ECO returns SLVT cells to LVT down to
# slvt_eco_share, which leaves room for the rounding of the reported figure, and only where setup keeps slvt_return_slack
set slvt_cell_share 0.35
set slvt_eco_share 0.345
set slvt_return_slack 40
set routing_layers M2-M7
set clock_routing_layers M4-M7

# reports
set loop_unit_pattern {^u_(resid|bm|acs)\.}

# extraction
# The technology LEF gives the cuts no resistance, so the extractor would count every via as a short. Each cut takes the
# platform's via resistance (its setRC.tcl, in ohms here) before extraction.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
proc set_cut_resistances {} {
  foreach {layer ohms} $::cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Estimates after the tree and at global route take wire values per layer (kohm and fF per um) that
# flow/fit_wire_rc.py fitted to the extraction of run 010's routed layout, from each net's routed length on each layer.
# The platform's own values are a fit to other designs and read M2 and M3 resistance and M4 capacitance high. The cuts
# keep the platform's resistances, which are the ones above.
set extracted_wire_rc {
  M2 0.0310 0.171
  M3 0.0317 0.173
  M4 0.0184 0.162
  M5 0.0191 0.181
  M6 0.0120 0.165
  M7 0.01275 0.185
}
proc set_extracted_wire_rc {} {
  foreach {layer resistance capacitance} $::extracted_wire_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}
