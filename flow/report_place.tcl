source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_db $::env(LAYOUT_INPUT)
read_sdc $::env(LAYOUT_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

set reports [file dirname $::env(LAYOUT_INPUT)]/reports
file mkdir $reports

# timing at the slow corner
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

# cells and threshold flavours
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# the notch is what the die polygon leaves out of its bounding box
set die_points [[$block getDieAreaPolygon] getPoints]
set die_area 0.0
foreach point $die_points next [concat [lrange $die_points 1 end] [lrange $die_points 0 0]] {
  set die_area [expr {$die_area + double([lindex $point 0]) * [lindex $next 1] - double([lindex $next 0]) * [lindex $point 1]}]
}
set notch_area [expr {[[$block getDieArea] area] - abs($die_area) / 2}]
set core_area [expr {([[$block getCoreArea] area] - $notch_area) / $dbu / $dbu}]
puts [format "design cells %d without spares and taps, slvt %.1f%%, cell area %.1f um2, utilization %.1f%%" \
  $cells [expr {100.0 * $slvt / $cells}] $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# slack by register group
# Registers are grouped by name with their bit indices taken off, so each
# stage register of the loop units shows as one line.
set worst {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![regexp $loop_unit_pattern $name]} {
    continue
  }
  regsub -all {\[[0-9]+\]} $name {} group
  regsub {\$.*$} $group {} group
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF"} {
      continue
    }
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
}
set groups [open $reports/3_place_loop_slack.rpt w]
foreach {group slack} [lsort -stride 2 -index 1 -real [concat {*}[dict get $worst]]] {
  puts $groups [format "%10.1f  %s" $slack $group]
}
close $groups
puts "loop register groups, worst first:"
puts [exec head -25 $reports/3_place_loop_slack.rpt]

# congestion
global_route -verbose -allow_congestion -congestion_report_file $reports/3_place_congestion.rpt
