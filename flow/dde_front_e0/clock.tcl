source flow/dde_front/clock.tcl
