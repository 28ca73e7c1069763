source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design mdet
read_spef $::env(VIEWS_SPEF)

# port budgets count from the routed tree's mean arrival, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

write_sdc $::env(VIEWS_SDC_OUTPUT)
