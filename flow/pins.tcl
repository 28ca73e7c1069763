source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_db $::env(LAYOUT_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lsort -dictionary -unique $names
}

proc macro_span {master_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low 1e9
  set high -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      set low [expr {min($low, double([$box xMin]) / $dbu)}]
      set high [expr {max($high, double([$box xMax]) / $dbu)}]
    }
  }
  list $low $high
}

# Spreads the named ports evenly over a span of the north or south edge, on the
# vertical layer's tracks, and skips the windows listed in gaps.
proc spread {names low high edge gaps} {
  global pin_layer_north_south die_height
  set free [expr {$high - $low}]
  foreach gap $gaps {
    set free [expr {$free - ([lindex $gap 1] - [lindex $gap 0])}]
  }
  set step [expr {$free / [llength $names]}]
  set y [expr {$edge eq "north" ? $die_height : 0.0}]
  set x [expr {$low + $step / 2}]
  foreach name $names {
    foreach gap $gaps {
      if {$x >= [lindex $gap 0] && $x < [lindex $gap 1]} {
        set x [expr {$x + [lindex $gap 1] - [lindex $gap 0]}]
      }
    }
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $pin_layer_north_south -location [list $track $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# north edge
set middle [expr {$die_width / 2}]
set clocks [port_names {core_clk ring_clk core_rst_n ring_rst_n}]
set clock_low [expr {$middle - $pin_clock_spacing * [llength $clocks] / 2}]
set clock_high [expr {$middle + $pin_clock_spacing * [llength $clocks] / 2}]
spread $clocks $clock_low $clock_high north {}

lassign [macro_span $sram_r_master] r_low r_high
spread [port_names {r_valid r_ready r_data*}] $r_low $r_high north {}

lassign [macro_span $sram_s_master] s_low s_high
set clock_gap [list [expr {$clock_low - 1.0}] [expr {$clock_high + 1.0}]]
spread [port_names {smp_valid smp_ready smp_data* smp_tone*}] $s_low $s_high north [list $clock_gap]

set scan [port_names {scan_en scan_in* scan_out*}]
spread $scan [expr {$die_width - 2.0 - [llength $scan]}] [expr {$die_width - 2.0}] north {}

# south edge
spread [port_names {llr_valid llr_ready llr_data*}] {*}$llr_pin_span south {}

# west and east edges
# Each output sits at exactly the height of its input partner, so that the ring
# and strobe connect by abutment in a row of instances.
set west [port_names {strobe_in ring_in_frame ring_in_data*}]
set sram_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_top [expr {max($sram_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set band_middle [expr {($sram_top + $core_top) / 2}]
set y [expr {$band_middle + $pin_side_spacing * ([llength $west] - 1) / 2}]
foreach name $west {
  set partner [string map {_in _out} $name]
  set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer $pin_layer_west_east -location [list 0.0 $track] -force_to_die_boundary
  place_pin -pin_name $partner -layer $pin_layer_west_east -location [list $die_width $track] -force_to_die_boundary
  set y [expr {$y - $pin_side_spacing}]
}

write_db $::env(LAYOUT_OUTPUT)
