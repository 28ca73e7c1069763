source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.25 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  $::env(LAYOUT_PICTURE)
