set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner cells first, since the first library sets the units, then the SRAMs
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers keep their names and stored polarity, so that the checks against the RTL pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# port budgets count from the mean clock arrival at the registers, so the clock tree's depth is left out at the ports.
set_layout_estimate -figures {latency 0}

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SDC_SOURCE_DIR) $::env(SYNTH_SDC)

# clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out/$top.stages

report_results
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_checks -path_count 20 -digits 1 > $out/$top.paths.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
write_register_record $out/$top.registers.tsv
write_netlist $out/$top.v
