set eco_mode shift
source [file dirname [info script]]/eco.tcl
