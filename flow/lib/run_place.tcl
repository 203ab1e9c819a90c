# Repair and detailed placement, timed with placement parasitics and ideal clocks
source flow/lib/setup.tcl

read_db $build/global_place.odb
read_constraints constraints/${level}_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source flow/lib/dont_use.tcl
estimate_parasitics -placement

# Every switching port gets its own buffer.
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 30
settle_regions
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build/place_paths.rpt
report_stage place
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
