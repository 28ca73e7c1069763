source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set resolution 0.25
if {[info exists ::env(LAYOUT_PICTURE_RESOLUTION)]} {
  set resolution $::env(LAYOUT_PICTURE_RESOLUTION)
}
# The placed picture shows cells and the M4 and M7 straps. The routed one adds the signal and clock wires.
if {[info exists ::env(LAYOUT_PICTURE_ROUTED)]} {
  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} \
    $::env(LAYOUT_PICTURE)
  exit
}

save_image -resolution $resolution \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(LAYOUT_PICTURE)
