# Global route of the placed design, for congestion and overflow
source flow/lib/setup.tcl

read_db $build/place.odb
read_constraints $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

global_route -congestion_iterations 100 {*}$global_route_args -allow_congestion -verbose \
  -congestion_report_file $build/congestion.rpt \
  -guide_file $build/global_route.guide

estimate_parasitics -global_routing
report_stage global_route
write_db $build/global_route.odb
