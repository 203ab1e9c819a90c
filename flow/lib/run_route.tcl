# Global route, repair on the routes, antennas, detailed route and fill
set corners {slow fast}
source flow/lib/setup.tcl

read_db $build/clock.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
estimate_parasitics -placement
read_constraints $func_sdc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source flow/lib/dont_use.tcl

# Global route
# A route that ends with overflow stops the step here.
foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
with_output_to_variable text {
  global_route -congestion_iterations 100 {*}$global_route_args -verbose \
    -congestion_report_file $build/route_congestion.rpt \
    -guide_file $build/route.guide
}
puts $text
set overflow [route_overflow $text]
if {$overflow} { error "global route overflow: $overflow" }

# Repair on the global routes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# Antennas
repair_antennas -jumper_only
set antennas [check_antennas -report_file $build/route_antennas.rpt]
if {$antennas} { error "$antennas antenna violations after repair" }

# Detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Hold on extracted wires
# Port budgets count from the register nearest the mean clock arrival,
# and on extracted wires that is another register than on estimates, which
# left port paths up to 23 ps short of hold. The SDC is read again on the
# extraction, as sign-off reads it, hold is repaired once more and the nets
# that changed are routed again. The parasitics are read back after the
# SDC, whose output loads would otherwise be timed wrongly.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_constraints $func_sdc
read_spef $build/route.spef
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set markers [route_violations $build/route_drc.rpt]
if {$markers} { error "$markers routing violations after detailed route" }
puts "routing violations: 0"

# Fill
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_stage route
write_db $build/route.odb
