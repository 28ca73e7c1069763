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
