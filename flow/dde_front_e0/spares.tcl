source flow/dde_front/spares_d0.tcl
