source [file dirname [info script]]/settings.tcl

# The crossings' hold checks are removed in both modes. In shift mode both clock
# ports carry one clock, so those exceptions fall inside a clock and need a
# proof: every endpoint is the D pin of a scan flop whose SE the case analysis
# holds at 1, and whose next state with SE at 1 does not depend on D.

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(LAYOUT_INPUT)

# hold exceptions, as the constraints give them
set ::hold_exceptions {}
rename set_false_path set_false_path_checked
proc set_false_path {args} {
  if {[lsearch -exact $args -hold] >= 0} {
    set to [lindex $args [expr {[lsearch -exact $args -to] + 1}]]
    lappend ::hold_exceptions $to
  }
  set_false_path_checked {*}$args
}
source $::env(LAYOUT_SDC)
rename set_false_path {}
rename set_false_path_checked set_false_path

# next-state functions of the scan flops
proc next_state {master} {
  global slow_libs
  if {[info exists ::next_states($master)]} {
    return $::next_states($master)
  }
  foreach lib $slow_libs {
    set text [exec zcat -f $lib]
    set start [string first "cell ($master)" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    if {[regexp {next_state\s*:\s*"([^"]+)"} [string range $text $start $end] -> function]} {
      set ::next_states($master) $function
      return $function
    }
  }
  return ""
}

# a Liberty function under one assignment of its pins
proc evaluate {function values} {
  set expression [string map {* && + ||} $function]
  foreach {pin value} $values {
    regsub -all "\\m$pin\\M" $expression $value expression
  }
  if {![regexp {^[01!&|() ]+$} $expression]} {
    error "unparsed function '$function'"
  }
  return [expr $expression]
}

proc shift_ignores_d {master} {
  set function [next_state $master]
  if {$function eq ""} {
    return "no next_state for $master"
  }
  foreach si {0 1} {
    set with_zero [evaluate $function [list D 0 SE 1 SI $si]]
    set with_one [evaluate $function [list D 1 SE 1 SI $si]]
    if {$with_zero != $with_one} {
      return "$master takes D with SE at 1 ($function)"
    }
  }
  return ""
}

set checked 0
set misses 0
foreach collection $::hold_exceptions {
  set pins [get_pins -quiet $collection]
  if {[llength $pins] == 0} {
    puts "miss: a hold exception reaches no pin"
    incr misses
    continue
  }
  foreach pin $pins {
    incr checked
    set name [get_full_name $pin]
    set instance [get_cells -of_objects $pin]
    set master [get_property $instance ref_name]
    set problem ""
    if {[get_property $pin lib_pin_name] ne "D"} {
      set problem "not a D pin"
    } elseif {[llength [get_pins -quiet [get_full_name $instance]/SE]] == 0} {
      set problem "$master has no scan enable"
    } else {
      set enable [sta::pin_sim_logic_value [get_pins [get_full_name $instance]/SE]]
      if {$enable ne "1"} {
        set problem "SE is '$enable' under the shift mode's case analysis"
      } else {
        set problem [shift_ignores_d $master]
      }
    }
    if {$problem ne ""} {
      puts "miss: $name: $problem"
      incr misses
    }
  }
}

puts "shift holds: [llength $::hold_exceptions] exceptions, $checked endpoints, $misses misses"
if {$checked == 0 || $misses > 0} {
  exit 1
}
