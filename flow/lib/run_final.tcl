# Final database, DEF and netlist, then timing on extracted wires
set corners {slow fast}
source flow/lib/setup.tcl
source flow/lib/clock.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
source $platform/setRC.tcl

# The database and DEF go out before extraction, which drops the router's
# patches.
file mkdir $build/final
write_db $build/final/$level.odb
write_def $build/final/$level.def
write_verilog $build/final/$level.v

# Timing as sign-off reads it: the SDC on extracted wires, then the
# parasitics again for the SDC's loads
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$level.spef
read_constraints $func_sdc
read_spef $build/final/$level.spef
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/final_hold_paths.rpt
report_clock_skew
insertion_delay $build/final_clock_latency.txt
report_stage final
