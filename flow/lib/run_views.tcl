# Views of a routed partition for the top: an abstract LEF, and the Liberty
# model of the one corner loaded in this session, on extracted wires. The
# SDC is read without its port drivers, which would otherwise count into
# every arc.
source flow/lib/setup.tcl

read_db $build/final/$level.odb
set ::clock_tree_built 1
set ::timing_model_view 1
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/${level}_$corner.spef
read_constraints $func_sdc
read_spef $build/views/${level}_$corner.spef

file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
