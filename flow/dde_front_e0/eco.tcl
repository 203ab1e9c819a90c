source flow/dde_front/eco.tcl
