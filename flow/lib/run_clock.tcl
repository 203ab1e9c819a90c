# Clock tree, then setup and hold repair with propagated clocks at SS and FF
set corners {slow fast}
source flow/lib/setup.tcl
source flow/lib/clock.tcl

read_db $build/place.odb
read_constraints $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source flow/lib/dont_use.tcl
source $config/clock.tcl

# The tree builder would put the macros on a tree of their own, clocked
# apart from the registers that talk to them. They leave the clock net for
# the build and join the register tree after it.
set macro_clocks [detach_macro_clocks]

# Clock wires are priced on M5, where the tree is routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
if {[llength $macro_clocks]} {
  attach_macro_clocks $macro_clocks [lindex $clock_buffers 0] $macro_clock_levels
}
set_propagated_clock [all_clocks]

# The SDC's budgets follow the tree once it is built.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
report_clock_skew
insertion_delay $build/clock_latency.txt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/clock_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/clock_hold_paths.rpt
report_stage clock
write_db $build/clock.odb
write_def $build/clock.def
