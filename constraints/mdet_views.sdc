# times in ps, capacitance in fF

# Models are made from the functional constraints without the outside drivers, because the model writer counts
# the driving cell into every arc.
rename set_driving_cell functional_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] mdet_func.sdc]

rename set_driving_cell {}
rename functional_set_driving_cell set_driving_cell
