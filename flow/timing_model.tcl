source [file dirname [info script]]/settings.tcl

# one corner a session, so that no other corner's clock latency enters the model
set corner $::env(VIEWS_CORNER)
foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
  read_liberty $lib
}
read_db $::env(LAYOUT_INPUT)

# The SPEF is read before the constraints, so that the port budgets count from the extracted tree, and again after them,
# because a load that the constraints set is timed wrongly until the SPEF is read anew.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# the scan ports are timed at the functional period here, so their slack is reported apart
group_path -name scan_inputs -from [get_ports {scan_en scan_in[*]}]
group_path -name scan_outputs -to [get_ports {scan_out[*]}]

puts "model: corner $corner"
check_setup -verbose
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

write_timing_model -library_name mdet_$corner -cell_name mdet $::env(VIEWS_LIB)

# clock arrival at the registers
# The mean is taken as the port budgets take it, midway between early and late arrival at each register, without the
# SRAMs and the registers that drive a clock. The range gives the same midway arrival at the earliest and latest register, and the early and
# late extremes with derates.
set clocks [open $::env(VIEWS_CLOCKS).partial w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set count 0
  set middle_low Inf
  set middle_high -Inf
  set early_low Inf
  set late_high -Inf
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { get_property $out is_clock }]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set middle [expr {($early + $late) / 2}]
    incr count
    set middle_low [expr {min($middle_low, $middle)}]
    set middle_high [expr {max($middle_high, $middle)}]
    set early_low [expr {min($early_low, $early)}]
    set late_high [expr {max($late_high, $late)}]
  }
  puts $clocks "\[$corner.$name\]"
  puts $clocks [format "registers = %d" $count]
  puts $clocks [format "mean_arrival_ps = %.1f" [mean_clock_arrival $name]]
  puts $clocks [format "arrival_min_ps = %.1f" $middle_low]
  puts $clocks [format "arrival_max_ps = %.1f" $middle_high]
  puts $clocks [format "early_min_ps = %.1f" $early_low]
  puts $clocks [format "late_max_ps = %.1f" $late_high]
  puts $clocks ""
  puts [format "clock: %s at %s, %d registers, mean arrival %.1f ps, %.1f to %.1f ps" $name $corner $count \
    [mean_clock_arrival $name] $middle_low $middle_high]
}
close $clocks
file rename -force $::env(VIEWS_CLOCKS).partial $::env(VIEWS_CLOCKS)
