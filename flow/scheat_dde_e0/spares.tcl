source flow/scheat_dde/spares_d0.tcl
