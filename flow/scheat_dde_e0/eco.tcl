source flow/scheat_dde/eco.tcl
