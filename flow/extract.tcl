source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LAYOUT_SPEF)
