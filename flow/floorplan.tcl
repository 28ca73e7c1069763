source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_verilog $::env(LAYOUT_NETLIST)
link_design mdet

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area from the netlist
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set swap_area {}
foreach {from to} $scan_swap {
  set from_master [[ord::get_db] findMaster ${from}_ASAP7_75t_R]
  set to_master [[ord::get_db] findMaster ${to}_ASAP7_75t_R]
  dict set swap_area $from [expr {[master_area $to_master] - [master_area $from_master]}]
}
set cell_area 0.0
set sram_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  regsub {_ASAP7_75t_.*$} [$master getName] {} base
  if {[dict exists $swap_area $base]} {
    set scan_area [expr {$scan_area + [dict get $swap_area $base]}]
    incr flop_count
  }
}
set planned_area [expr {$cell_area + $scan_area + $sram_area}]
puts [format "floorplan: cells %.1f um2, scan swap %.1f um2 on %d flops, srams %.1f um2, planned %.1f um2" \
  $cell_area $scan_area $flop_count $sram_area $planned_area]

# outline
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}
proc notched_core_area {die_height} {
  global die_aspect notch_width_share notch_height_share core_margin
  set die_width [expr {$die_aspect * $die_height}]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  expr {$core_width * $core_height - $notch_width_share * $die_width * $notch_height_share * $die_height}
}
set low 50.0
set high 2000.0
while {$high - $low > 0.01} {
  set middle [expr {($low + $high) / 2}]
  if {[notched_core_area $middle] * $core_utilization < $planned_area} {
    set low $middle
  } else {
    set high $middle
  }
}
set core_height [expr {$high - 2 * $core_margin}]

set sram_r_height [expr {double([[[ord::get_db] findMaster $sram_r_master] getHeight]) / $dbu}]
set sram_column_height [expr {2 * $sram_r_height}]
set least_core_height [expr {$sram_column_height + 2 * $sram_least_band}]
if {$core_height < $least_core_height} {
  puts [format "floorplan: core height %.2f um is below the sram columns and bands, raised to %.2f um" \
    $core_height $least_core_height]
  set core_height $least_core_height
}

set rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$die_aspect * $die_height}]
set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]

set die_notch_x [expr {2 * $core_margin + [snap [expr {(1.0 - $notch_width_share) * $die_width - 2 * $core_margin}] $site_width]}]
set die_notch_y [snap [expr {$notch_height_share * $die_height}] $row_height]
set notch_x [expr {$die_notch_x - $core_margin}]
set notch_y [expr {$die_notch_y + $core_margin}]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_notch_x 0 $die_notch_x $die_notch_y $die_width $die_notch_y $die_width $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $notch_x $core_bottom $notch_x $notch_y $core_right $notch_y $core_right $core_top $core_left $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {$core_width * $core_height - ($core_right - $notch_x) * ($notch_y - $core_bottom)}]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um, core %.1f um2, planned utilization %.1f%%" \
  $die_width $die_height [expr {$die_width - $die_notch_x}] $die_notch_y $core_area \
  [expr {100.0 * $planned_area / $core_area}]]

# sram columns
# Banks follow the write order. Each pair takes four consecutive banks, north row
# first and west column first, so the two sample halves own one pair each. The
# west column is mirrored so that both pin edges face the pair's channel.
# The sram origin must sit on a row and on the 48 nm M4 track grid at once, or
# place_macro moves the macro off the rows to put its pins on track. Eight rows
# are a whole number of tracks, so the upper macro is stacked a multiple of
# eight rows above the lower one.
set middle_row [expr {int(round(($core_height - $sram_column_height) / 2 / $row_height))}]
set sram_bottom ""
foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
  set bottom [expr {$core_bottom + ($middle_row + $offset) * $row_height}]
  if {abs(fmod($bottom + 1e-6, 0.048)) < 1e-5} {
    set sram_bottom $bottom
    break
  }
}
if {$sram_bottom eq ""} {
  error "floorplan: no row near the middle lies on the M4 track grid"
}
set sram_r_step [expr {ceil($sram_r_height / $row_height / 8) * 8 * $row_height}]
set pairs [list \
  [list u_rbuf $sram_r_master 0 $sram_r_channel] \
  [list u_rbuf $sram_r_master 4 $sram_r_channel] \
  [list u_sbuf $sram_s_master 0 $sram_s_channel] \
  [list u_sbuf $sram_s_master 4 $sram_s_channel]]
set x $core_left
foreach pair $pairs {
  lassign $pair unit master_name first_bank channel
  set master [[ord::get_db] findMaster $master_name]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set east_x [snap [expr {$x + $width + $channel}] $site_width]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp "^${unit}\\W+bank\\W+(\\d+)\\W" [$inst getName] -> bank]} {
      continue
    }
    set slot [expr {$bank - $first_bank}]
    if {$slot < 0 || $slot > 3} {
      continue
    }
    set column [expr {$slot % 2}]
    set row [expr {1 - $slot / 2}]
    set y [expr {$sram_bottom + $row * $sram_r_step}]
    if {$column == 0} {
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    } else {
      place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
    }
  }
  set x [snap [expr {$east_x + $width + $sram_pair_gap}] $site_width]
}
set sram_east [expr {$x - $sram_pair_gap}]
puts [format "floorplan: sram block %.2f um wide, bands %.2f um, loop region %.2f x %.2f um" \
  [expr {$sram_east - $core_left}] [expr {$sram_bottom - $core_bottom}] \
  [expr {$core_right - $sram_east}] [expr {$core_top - $notch_y}]]

# taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

write_db $::env(LAYOUT_OUTPUT)
