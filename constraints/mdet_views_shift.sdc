# times in ps, capacitance in fF

# The models' scan arcs are checked against shift mode alone as well, without the outside drivers, as the models are made.
rename set_driving_cell shift_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] mdet_shift.sdc]

rename set_driving_cell {}
rename shift_set_driving_cell set_driving_cell
