source [file dirname [info script]]/pair_settings.tcl

set macro_views $::env(PAIR_MACRO_VIEWS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
# The macro's abstract with its M7 supply straps cut at its V6 vias: the solver
# draws a macro's current at the centre of each supply pin shape, and the pieces
# put those points where the macro's grid takes its current from the straps.
read_lef $::env(PAIR_IR_LEF)
foreach lib [string map {_SS_ _TT_} [lsearch -all -inline -not -glob $slow_libs *fakeram*]] {
  read_liberty $lib
}
read_liberty $macro_views/${pair_macro}_tt.lib
# The analysis runs in the sign-off tool, from the DEF, since the router's own
# reads the same grid at under half of sign-off's drop.
read_def $::env(LAYOUT_DEF)
set ::env(PAIR_CORNER) tt
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [get_clocks {core_clk ring_clk}]

# resistances
# The analysis reads the database's sheet and cut resistances, which the
# technology LEF leaves empty, and takes no set_layer_rc.
set tech [ord::get_db_tech]
foreach {layer ohms} [concat $pair_sheet_resistances $cut_resistances $pair_top_cut_resistance] {
  [$tech findLayer $layer] setResistance $ohms
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file dirname $::env(LAYOUT_DEF)]/reports
file mkdir $reports

# macro power
# The macro's power at TT in its whole sign-off run on the same GDS (run 028),
# which the pair's sign-off also takes for each instance. It must follow that run.
set pair_macro_power_mw 305.1
foreach inst [list $pair_west $pair_east] {
  set_pdnsim_inst_power -inst $inst -power [expr {$pair_macro_power_mw * 1e-3}]
}

# feed points
# Bumps stand on a square grid, the two nets in a checkerboard. A bump feeds
# every M9 strap of its net that it overlaps, at points spread evenly along
# the strap under it. Bumps over a notch are left out.
set notch_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M9"} {
    lappend notch_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_notch {x y} {
  global notch_boxes
  foreach notch $notch_boxes {
    lassign $notch x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}
set die [$block getDieArea]
set pitch [expr {round($pair_bump_pitch * $dbu)}]
set half [expr {round($pair_bump_size * $dbu / 2)}]
# The same points, as the sign-off configuration's power sources.
set sources_report [open $reports/6_final_sources.toml w]
foreach net_name {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [expr {[$box xMax] - [$box xMin]}]]
      }
    }
  }
  set points {}
  set bumps 0
  for {set row 0} {($row + 1) * $pitch <= [$die yMax]} {incr row} {
    for {set column 0} {($column + 1) * $pitch <= [$die xMax]} {incr column} {
      if {($row + $column) % 2 != $parity} {
        continue
      }
      set bump_x [expr {$column * $pitch + $pitch / 2}]
      set bump_y [expr {$row * $pitch + $pitch / 2}]
      if {[in_notch $bump_x $bump_y]} {
        continue
      }
      incr bumps
      foreach strap $straps {
        lassign $strap x low high width
        if {abs($x - $bump_x) > $half + $width / 2} {
          continue
        }
        for {set index 0} {$index < $pair_source_rows} {incr index} {
          set y [expr {$bump_y - $half + round((2 * $index + 1) * $half / $pair_source_rows)}]
          if {$y >= $low && $y <= $high && ![in_notch $x $y]} {
            lappend points [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          }
        }
      }
    }
  }
  set voltage [expr {$net_name eq "VDD" ? $pair_supply_volts : 0.0}]
  set vsrc [open $reports/6_final_$net_name.vsrc w]
  set entries {}
  foreach point $points {
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" {*}$point $pair_source_size $voltage]
    lappend entries [format {["M9", %.3f, %.3f]} {*}$point]
  }
  close $vsrc
  puts $sources_report "sources.$net_name = \["
  for {set first 0} {$first < [llength $entries]} {incr first 4} {
    puts $sources_report "  [join [lrange $entries $first [expr {$first + 3}]] {, }],"
  }
  puts $sources_report "\]"
  puts "ir: $bumps bumps, [llength $points] feed points on $net_name"
}
close $sources_report

# static drop
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $reports/6_final_$net_name.vsrc \
    -voltage_file $reports/6_final_${net_name}_voltage.csv
}
