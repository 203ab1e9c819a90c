# Global placement at the real clock, then the scan chains by location
source flow/lib/setup.tcl
source flow/lib/scan.tcl

read_db $build/floorplan.odb
read_constraints $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source flow/lib/dont_use.tcl

# Clocks are ideal until the tree is built.
global_placement -timing_driven -density $placement_density

stitch_scan_chains $scan_ports $scan_edge
global_connect
global_placement -incremental -timing_driven -density $placement_density

check_constrained
check_macros
check_supplies
estimate_parasitics -placement
report_stage global_place
write_db $build/global_place.odb
write_def $build/global_place.def
write_verilog $build/global_place.v
