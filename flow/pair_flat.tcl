source [file dirname [info script]]/pair_settings.tcl

# One corner and one mode a session, since with several corners loaded the
# clock latencies of the macros' own trees mix corners.
set corner $::env(PAIR_CORNER)
set mode $::env(PAIR_MODE)
set started [clock milliseconds]

# both levels as netlists
# The macro is read as its routed netlist, not as its abstract, so its LEF and
# Liberty views stay unread.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
  read_liberty $lib
}
read_verilog $::env(PAIR_MACRO_NETLIST)
read_verilog $::env(LAYOUT_NETLIST)
link_design -hier mdet_pair

# parasitics of the pair and of each copy of the macro
# They are read before the constraints, so that the port budgets are taken
# from the extracted trees, and again after them, because a set_load is timed
# wrongly until the SPEF is read anew.
proc read_parasitics {} {
  read_spef $::env(PAIR_SPEF)
  foreach instance [list $::pair_west $::pair_east] {
    read_spef -path $instance $::env(PAIR_MACRO_SPEF)
  }
}
read_parasitics

set ::clock_tree_built 1
set ::pair_register_clocks_later 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
# The SRAMs have a typical view only, which takes the 10% derate of the macro's
# own sign-off.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# crossings inside each copy
# The macro's crossing constraints name its own cells and pins, so while they
# are read for one copy those queries take the copy's path. The ports that they
# name (core_rst_n, ring_rst_n) are pair ports of the same name, which drive
# both copies through the pair's buffers.
# A pattern that the copy lacks would only be warned of and leave part of an
# exception out, so it stops the session.
proc in_copy {instance command args} {
  set prefix [expr {$command eq "get_ports" ? "" : "$instance/"}]
  set words {}
  set value_next 0
  foreach word $args {
    if {$value_next} {
      lappend words $word
      set value_next 0
    } elseif {[string match -* $word]} {
      lappend words $word
      set value_next [expr {$word in {-filter -of_objects -hsc}}]
    } else {
      set patterns [lmap pattern $word {string cat $prefix $pattern}]
      foreach pattern $patterns {
        if {"-quiet" ni $args && ![llength [pair_$command -quiet $pattern]]} {
          error "$command finds nothing for $pattern"
        }
      }
      lappend words $patterns
    }
  }
  pair_$command {*}$words
}
foreach instance [list $pair_west $pair_east] {
  foreach command {get_cells get_pins get_ports} {
    rename $command pair_$command
    interp alias {} $command {} in_copy $instance $command
  }
  source $::env(PAIR_MACRO_CROSSINGS)
  foreach command {get_cells get_pins get_ports} {
    interp alias {} $command {}
    rename pair_$command $command
  }
}

# scan checks inside each copy
# As in the macro's functional constraints, the SI checks of the flops behind
# the lockup latches and at the chain heads are disabled, because scan_en is
# low and a chain crosses between the clocks only in shift mode.
proc scan_flops_behind {nets} {
  set flops {}
  set loads [get_pins -quiet -of_objects $nets -filter "direction == input"]
  while {[llength $loads]} {
    set next_loads {}
    foreach load $loads {
      if {[get_property $load is_hierarchical]} {
        continue
      }
      if {[get_property $load lib_pin_name] eq "SI"} {
        lappend flops [get_cells -of_objects $load]
      } else {
        set outputs [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        lappend next_loads {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $outputs] -filter "direction == input"]
      }
    }
    set loads $next_loads
  }
  return $flops
}

if {$mode eq "func"} {
  foreach instance [list $pair_west $pair_east] {
    set lockup_flops [scan_flops_behind [get_nets -quiet -of_objects [get_pins -quiet $instance/scan_lockup_*/Q]]]
    set chain_heads [scan_flops_behind [get_nets -quiet "$instance/scan_in\[*\]"]]
    puts "flat $mode $corner scan $instance: [llength $lockup_flops] lockup loads, [llength $chain_heads] chain heads"
    set_disable_timing -from CLK -to SI [concat $lockup_flops $chain_heads]
  }
}

# register clocks of the ports, now that every crossing is constrained
set ::pair_register_clocks_later 0
source [file join [file dirname $::env(LAYOUT_SDC)] mdet_pair_registers.sdc]
read_parasitics

# endpoint classes
# Every path starts and ends in a macro or at a port, since the pair's own
# cells are buffers. Only the two port classes depend on the port budgets.
set west_cells [get_cells $pair_west/*]
set east_cells [get_cells $pair_east/*]
group_path -name west -from $west_cells -to $west_cells
group_path -name east -from $east_cells -to $east_cells
group_path -name link -from $west_cells -to $east_cells
group_path -name back -from $east_cells -to $west_cells
group_path -name input -from [all_inputs -no_clocks]
group_path -name output -to [all_outputs]

puts [format "flat %s %s: %d cells, %d registers, %.0f s to load" $mode $corner [llength [get_cells -hierarchical *]] \
  [llength [all_registers]] [expr {([clock milliseconds] - $started) / 1000.0}]]

# the links as timed from the models, in functional mode
set model [dict create]
if {[file exists $::env(PAIR_MODEL_LOG)]} {
  set log [open $::env(PAIR_MODEL_LOG)]
  while {[gets $log line] >= 0} {
    if {[regexp {^link \S+ (setup|hold) (\S+): (\S+) ps} $line -> kind model_corner slack]} {
      if {![dict exists $model $kind $model_corner] || $slack < [dict get $model $kind $model_corner]} {
        dict set model $kind $model_corner $slack
      }
    }
  }
  close $log
}

# worst path of each class
foreach group {west east link back input output} {
  foreach check {max min} {
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_group $group -path_delay $check -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "flat $mode $corner $group $kind: no path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set line [format "flat %s %s %s %s: %.2f ps from %s to %s" $mode $corner $group $kind $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$group eq "link" && $mode eq "func" && [dict exists $model $kind $corner]} {
      set from_model [dict get $model $kind $corner]
      append line [format ", models %.1f ps, %+.1f ps" $from_model [expr {$slack - $from_model}]]
    }
    puts $line
    report_checks -path_group $group -path_delay $check -fields {slew cap} -digits 1
  }
}

# every group at once, which must agree with the worst class
foreach check {max min} {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set worst ""
  foreach path [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "flat %s %s all %s: %.2f ps" $mode $corner $kind $worst]
}

# endpoints without a check
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
puts $unconstrained
set untimed 0
if {[string trim $unconstrained] ne "" && ![regexp {(\d+) unconstrained endpoint} $unconstrained -> untimed]} {
  error "check_setup gave no count of unconstrained endpoints"
}
puts "flat $mode $corner untimed: $untimed endpoints"
puts [format "flat %s %s: %.0f s" $mode $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
