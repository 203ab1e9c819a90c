# Placed views of a partition for the top: an abstract LEF, and the Liberty
# model of the one corner loaded in this session. The SDC is read without
# its port drivers, which would otherwise count into every arc.
source flow/lib/setup.tcl

read_db $build/place.odb
set ::timing_model_view 1
read_constraints constraints/${level}_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
