# Clock arrival at the port registers, sourced by flow/cts.tcl once the tree is built and the constraints are read
# again, before repair.
#
# Port budgets count from the mean clock arrival at the registers, and sign-off holds the registers on port paths to
# within 30 ps of that mean at every corner (the kit's share for ASAP7). The tree builder balances all sinks against
# each other and may leave a port register at the early end of the tree: a register that the slow corner's estimate
# puts more than port_clock_early ps before the mean gets a clock buffer of its own ahead of its clock pin, which moves
# it by about one buffer's delay. Registers late of the mean are reported only.

set port_block [ord::get_db_block]
set port_registers {}
# the registers at the far end of every timed path from a functional input or to a functional output; the scan ports
# carry nothing in functional mode
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend port_inputs $port
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend port_outputs $port
  }
}
foreach path_end [find_timing_paths -from $port_inputs -path_delay max -group_path_count 20000 \
    -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {![get_property $pin is_port]} {
    lappend port_registers [get_property $pin instance]
  }
}
foreach path_end [find_timing_paths -to $port_outputs -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  set pin [get_property [lindex [get_property $path_end points] 0] pin]
  if {![get_property $pin is_port]} {
    lappend port_registers [get_property $pin instance]
  }
}
set port_clock_pins {}
foreach inst [lsort -unique $port_registers] {
  set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock"]
  if {$clock_pin ne "" && ![string match spare_* [get_full_name $inst]]} {
    lappend port_clock_pins $clock_pin
  }
}

set port_names {}
set port_delayed [dict create]
foreach pin $port_clock_pins {
  dict set port_names [get_full_name $pin] 1
}
set offsets_all [dict create]
foreach clock {core_clk ring_clk} {
  # latencies and means at every corner, as the constraints measure them (sign-off's helper, which the SDC sources)
  set offsets [dict create]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
      set pin_name [get_full_name $pin]
      if {[dict exists $port_names $pin_name]} {
        dict lappend offsets $pin_name [expr {$time - $mean}]
      }
    }
  }
  set moved 0
  set late 0
  set worst_early 0.0
  set worst_late 0.0
  dict for {pin_name values} $offsets {
    set early_offset [tcl::mathfunc::min {*}$values]
    set late_offset [tcl::mathfunc::max {*}$values]
    set worst_early [expr {min($worst_early, $early_offset)}]
    set worst_late [expr {max($worst_late, $late_offset)}]
    dict set offsets_all $pin_name $values
    if {$early_offset < -$port_clock_early} {
      dict set port_delayed $pin_name 1
      insert_buffer -buffer_cell $port_clock_buffer -load_pins $pin_name \
        -buffer_name port_clock_delay -net_name port_clock_delay_net
      incr moved
    } elseif {$late_offset > $port_clock_early} {
      incr late
    }
  }
  puts [format "port clocks: %s, %d port registers from %+.1f to %+.1f ps of the mean at some corner, %d early given a buffer, %d late" \
    $clock [dict size $offsets] $worst_early $worst_late $moved $late]
}

# Input paths with less than port_setup_guard ps of setup slack before repair that end at a register that is not late:
# such a register gets clock buffers too, which give its path up to port_setup_target ps and keep it inside the window (release 1.0's layouts left
# the path from smp_tone into smp_ready at -2 to -30 ps after the tree, with its register 10 to 26 ps early).
set port_setup_moved 0
set port_setup_buffers 0
foreach path_end [find_timing_paths -from $port_inputs -path_delay max -slack_max $port_setup_guard -group_path_count 1000 \
    -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock"]
  if {$clock_pin eq ""} {
    continue
  }
  set clock_pin_name [get_full_name $clock_pin]
  if {![dict exists $offsets_all $clock_pin_name] || [dict exists $port_delayed $clock_pin_name]} {
    continue
  }
  # buffers in a row, each about port_clock_step ps at SS, until the register stands near port_setup_target ps after
  # the mean, three at most
  set late_offset [tcl::mathfunc::max {*}[dict get $offsets_all $clock_pin_name]]
  set count [expr {min(3, int(ceil(($port_setup_target - $late_offset) / double($port_clock_step))))}]
  for {set n 0} {$n < $count} {incr n} {
    insert_buffer -buffer_cell $port_clock_buffer -load_pins $clock_pin_name \
      -buffer_name port_clock_delay -net_name port_clock_delay_net
  }
  if {$count > 0} {
    dict set port_delayed $clock_pin_name 1
    incr port_setup_moved
    incr port_setup_buffers $count
  }
}
puts "port clocks: $port_setup_moved registers at the end of input paths under $port_setup_guard ps of setup slack given\
  $port_setup_buffers buffers"
