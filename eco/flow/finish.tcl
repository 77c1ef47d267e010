# ECO: fill, supplies, final views
# The 1.0 finish stage, with FINAL_DIR set to the ECO's own folder by make
source [file join [file dirname [info script]] .. .. flow finish.tcl]
