# Clock tree, then timing with propagated clocks and the port budgets
# counted from the tree's mean arrival
source flow/lib/setup.tcl

read_db $build/place.odb
read_constraints constraints/${level}_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source flow/lib/dont_use.tcl
source flow/$level/clock.tcl

# Clock wires are priced on M5, where the tree is routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# The SDC's budgets follow the tree once it is built.
set ::clock_tree_built 1
read_constraints constraints/${level}_func.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage clock
write_db $build/clock.odb
write_def $build/clock.def
