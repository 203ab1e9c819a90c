source flow/scheat_dde/clock.tcl
