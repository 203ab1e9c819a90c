source flow/dde_front/floorplan.tcl
