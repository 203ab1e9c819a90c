# Floorplan step: outline, macros, taps, supply grid, pins, scan flops
source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/power.tcl
source flow/lib/scan.tcl

read_verilog $build/synth/netlist.v
link_design $level
read_constraints $func_sdc
source $platform/setRC.tcl

source $config/floorplan.tcl

insert_taps $macro_halo
if {[llength $partitions]} { top_grid } else { partition_grid }
place_level_pins

swap_scan_flops
if {[llength [info procs place_level_registers]]} { place_level_registers }
global_connect

check_macros
check_supplies
report_stage floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
