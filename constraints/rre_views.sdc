# Functional mode for the timing models

# Leave the neighbour drivers out
# OpenROAD's write_timing_model can count a port's driving cell into every arc of the model
# (25 ps on ASAP7: signoff help closing), and the chip times its own drivers again where the
# model is used, so the drivers would count twice. The functional constraints are read here
# whole, with set_driving_cell made a no-op for the time of the read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] rre_func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
