# Repair and detailed placement, timed with placement parasitics and ideal clocks
source flow/lib/setup.tcl

read_db $build/global_place.odb

# The floorplan's boxes guide global placement only. Kept longer, they
# drag repair buffers after their drivers and keep the tree builder's
# buffers out: the output FIFO's clocks came up to 70 ps late.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
read_constraints $func_sdc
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
read_constraints $func_sdc
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Spare islands laid out with the logic, for a level that asks: they take
# their room before the tree's and hold repair's buffers fill the strips,
# where islands added after routing were pushed up to 57 um away. They
# stay where they are and out of every later repair.
if {$spares_at_place} {
  source $config/spares.tcl
  source flow/lib/spares.tcl
  set units [$block getDbUnitsPerMicron]
  set centres {}
  foreach inst [$block getInsts] {
    if {![standard_cell $inst]} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  set standard [expr {[llength $centres] / 2}]
  set islands [plan_islands $centres $spare_pitch $spare_plan_distance]
  lassign [add_islands $block $units $islands $island_cells] spares tie_nets
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $spares {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets { $net setDoNotTouch 1 }
  global_connect
  check_placement -verbose
  write_island_list $build/spares.tsv $spares $units
  puts [format "spare share: %d of %d standard cells (%.2f%%)" [llength $spares] $standard [expr {100.0 * [llength $spares] / $standard}]]
}

estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $build/place_paths.rpt
report_stage place
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
