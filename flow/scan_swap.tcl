source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/libraries.tcl

read_db $::env(LAYOUT_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

# flop to scan flop
# The scan twin has two more pins, so each flop is rebuilt under its own name.
# Flops with a true output have only an inverting twin, and an inverter then
# restores the output net.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} $master_name -> base suffix]} {
    continue
  }
  if {![dict exists $scan_swap $base]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [lsearch {POWER GROUND} [[$term getMTerm] getSigType]] < 0} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $base]$suffix] $name]
  incr swapped
  foreach pin {D CLK QN} {
    if {[dict exists $nets $pin]} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {[dict exists $nets Q]} {
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2$suffix] ${name}_q_inv]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
}
global_connect
puts "scan swap: $swapped flops swapped, $inverted output inverters"

write_db $::env(LAYOUT_OUTPUT)
write_def [file rootname $::env(LAYOUT_OUTPUT)].def
