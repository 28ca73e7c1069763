source [file dirname [info script]]/settings.tcl

read_db $::env(LAYOUT_INPUT)

# every layer in use is blocked over the die, and the notch is cut out afterwards
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
