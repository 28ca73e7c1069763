source [file dirname [info script]]/settings.tcl

# one corner a session, as the models are written
set corner $::env(VIEWS_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design mdet

# parasitics before and after the constraints, as for the models
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
# ports switch ideally, as the model's tables are read at a transition of zero
set_input_transition 0 [all_inputs]
read_spef $::env(VIEWS_SPEF)

# Each arc is taken as the model writer defines it. Setup is the data arrival less the capture clock's latency plus the
# library's setup time, hold the capture latency plus the hold time less the arrival, both at zero input delay, and
# clock-to-output the arrival at the output from the clock port's edge. Each output also gets its late and early
# transition at the port, which the model gives beside the arcs of the same side.
set table [open $::env(VIEWS_FLAT).partial w]
puts $table "port\tarc\tedge\tclock\tps\tpaths\tbounded\tload_ff"

# Between core_clk and ring_clk a path is launched at an edge far from time zero. The path's arrival includes that edge
# and the arrivals of its points do not, so the arcs are taken from the points.
proc point_arrival {end index} {
  get_property [lindex [get_property $end points] $index] arrival
}

# arcs are named by the clock's port, as in the model
proc clock_port {clock} {
  get_full_name [lindex [get_property $clock sources] 0]
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}

foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    foreach {arc delay} {setup max hold min} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
      set worst {}
      foreach end $ends {
        if {![$end is_check] && ![$end is_path_delay]} {
          continue
        }
        set clock [clock_port [$end target_clk]]
        set arrival [expr {[point_arrival $end end] - [point_arrival $end 0]}]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        set value [expr {$arc eq "setup" ? $arrival - $latency + $margin : $latency + $margin - $arrival}]
        set bounded [$end is_path_delay]
        if {[dict exists $worst $clock]} {
          lassign [dict get $worst $clock] best count was_bounded
          set value [expr {max($best, $value)}]
          set bounded [expr {$bounded || $was_bounded}]
          dict set worst $clock [list $value [incr count] $bounded]
        } else {
          dict set worst $clock [list $value 1 $bounded]
        }
      }
      dict for {clock entry} $worst {
        lassign $entry value count bounded
        puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%d\t%d\t0" $name $arc $edge $clock $value $count $bounded]
      }
    }
  }
}

foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  foreach edge {rise fall} {
    foreach {arc delay} {late max early min} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1000 -endpoint_path_count 20]
      set worst {}
      foreach end $ends {
        set launch [$end startpoint_clock]
        if {$launch eq "NULL" || $launch eq ""} {
          continue
        }
        set clock [clock_port $launch]
        set value [point_arrival $end end]
        if {[dict exists $worst $clock]} {
          lassign [dict get $worst $clock] best count
          set value [expr {$arc eq "late" ? max($best, $value) : min($best, $value)}]
          dict set worst $clock [list $value [incr count]]
        } else {
          dict set worst $clock [list $value 1]
        }
      }
      dict for {clock entry} $worst {
        lassign $entry value count
        puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%d\t0\t%.3f" $name $arc $edge $clock $value $count $load]
        puts $table [format "%s\t%s_transition\t%s\t%s\t%.3f\t%d\t0\t%.3f" $name $arc $edge $clock \
          [get_property $port slew_${delay}_$edge] $count $load]
      }
    }
  }
}
close $table
file rename -force $::env(VIEWS_FLAT).partial $::env(VIEWS_FLAT)
puts "flat: corner $corner, [llength [get_ports]] ports"
