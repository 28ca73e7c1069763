source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_db $::env(LAYOUT_INPUT)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The M7 straps are the block's supply pins, on which the chip's M8 and M9 land.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_width -pitch $m7_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, below the 45 nm spacing rule of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# sram grid
# The grid halo is three rows, one less than the row halo, so that the core straps
# still cross the last rail below and above each sram.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $sram_r_master $sram_s_master] \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LAYOUT_OUTPUT)
