set macro_views $::env(PAIR_MACRO_VIEWS)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_views/$pair_macro.lef
foreach lib [lsearch -all -inline -not -glob $slow_libs *fakeram*] {
  read_liberty $lib
}
read_liberty $macro_views/${pair_macro}_ss.lib
