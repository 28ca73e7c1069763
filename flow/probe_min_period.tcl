source [file dirname [info script]]/settings.tcl

# Probe of the model writer's minimum period arc on core_clk. The session is set up as flow/timing_model.tcl sets up the
# model session of its corner; the clock is then redefined at each period of VIEWS_PERIODS, and at each the writer's arc
# is printed beside the timer's own minimum period of the registers. Figures only: nothing here is handed off.
set corner $::env(VIEWS_CORNER)
foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
  read_liberty $lib
}
read_db $::env(LAYOUT_INPUT)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

set scratch $::env(VIEWS_PROBE).lib
foreach period $::env(VIEWS_PERIODS) {
  create_clock -name core_clk -period $period [get_ports core_clk]
  set_propagated_clock [get_clocks core_clk]
  write_timing_model -library_name probe -cell_name mdet $scratch
  set file [open $scratch]
  set text [read $file]
  close $file
  set arc {}
  foreach {match clock value} [regexp -all -inline \
      {related_pin : "(\w+)";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"} $text] {
    if {$clock eq "core_clk"} {
      set arc $value
    }
  }
  if {$arc eq ""} {
    puts "min_period: corner $corner period $period: no minimum period arc on core_clk"
    exit 1
  }
  puts [format "min_period: corner %s period %.1f arc %.2f timer %.2f" $corner $period $arc \
    [expr {[sta::find_clk_min_period [get_clocks core_clk] 0] * 1e12}]]
}
file delete $scratch
