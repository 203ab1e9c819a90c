source flow/scheat_dde/floorplan.tcl
