# Repair and detailed placement, timed with placement parasitics and ideal clocks
source flow/lib/setup.tcl

read_db $build/global_place.odb

# The floorplan's boxes guide global placement only. Kept longer, they
# drag repair buffers after their drivers and keep the tree builder's
# buffers out: the output FIFO's clocks came up to 70 ps late.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
read_constraints constraints/${level}_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source flow/lib/dont_use.tcl
estimate_parasitics -placement

# Every switching port gets its own buffer.
buffer_ports -inputs -outputs

# Nets that the SDC holds constant by case analysis get no slew repair
# under it, yet sign-off holds them to the slew limits: the top's test_mode
# inverter drove three far reset synchronizers at 1.4 ns. Repair sees those
# ports free, and then the SDC is read again.
# Their buffers and inverters are then kept, since timing repair would
# take them out again as off every timed path.
# The wires are estimated again, since a constant net gets none.
if {[llength $case_free_ports]} {
  unset_case_analysis [get_ports $case_free_ports]
  estimate_parasitics -placement
}
repair_design
foreach port $case_free_ports {
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
}
read_constraints constraints/${level}_func.sdc
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build/place_paths.rpt
report_stage place
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
