# D0: spare-cell islands on C0's routed database
set corners {slow fast}
source flow/lib/setup.tcl
# A derivative's folder names its plan spares.tcl, and its SDC comes with it.
if {[file exists $config/spares_d0.tcl]} { source $config/spares_d0.tcl } else { source $config/spares.tcl }
source flow/lib/spares.tcl
set start $::env(START_BUILD)/$level/final
set sdc constraints/${level}_func_c0.sdc
if {[info exists ::env(SPARE_SDC)]} { set sdc $::env(SPARE_SDC) }
file mkdir $build

read_db $start/$level.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# C0's own extraction, read on both sides of the SDC as for C0
foreach view $corners { read_spef -corner $view $start/$level.spef }
read_constraints $sdc
foreach view $corners { read_spef -corner $view $start/$level.spef }

proc report_slack {when} {
  global corners
  foreach view $corners {
    puts [format "%s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $when $view \
      [worst_slack -max -corner $view] [total_negative_slack -max -corner $view] \
      [worst_slack -min -corner $view] [total_negative_slack -min -corner $view]]
  }
}

report_slack "C0"
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# C0 as it stands
set places [dict create]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![standard_cell $inst]} continue
  set box [$inst getBBox]
  lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set standard [expr {[llength $centres] / 2}]

set islands [plan_islands $centres $spare_pitch $spare_plan_distance]

# Spares go where fill stood; every C0 cell keeps its place.
remove_fillers
global_route -start_incremental

lassign [add_islands $block $units $islands $island_cells] spares tie_nets

# Legalize the spares alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect

# C0 unchanged
set faults {}
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name removed"
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend faults "$name changed"
  }
}
if {[llength $faults]} { error "C0 cells changed: [lrange $faults 0 9]" }

# Route the ties
global_route -end_incremental
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
set markers [route_violations $build/eco_drc.rpt]
if {$markers} { error "$markers routing violations after the spares' detailed route" }
set antennas [check_antennas -report_file $build/eco_antennas.rpt]
if {$antennas} { error "$antennas antenna violations after the spares' detailed route" }

filler_placement $filler_masters
global_connect
check_placement -verbose
check_supplies

write_island_list $build/spares.tsv $spares $units
puts [format "spare share: %d of %d standard cells (%.2f%%)" [llength $spares] $standard [expr {100.0 * [llength $spares] / $standard}]]

write_db $build/eco.odb

# Timing on the new extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach view $corners { read_spef -corner $view $build/eco.spef }
read_constraints $sdc
foreach view $corners { read_spef -corner $view $build/eco.spef }
report_slack "D0"
foreach view $corners {
  if {[worst_slack -max -corner $view] < 0 || [worst_slack -min -corner $view] < 0} {
    error "D0 misses timing at $view"
  }
}
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded -fields {slew cap fanout} > $build/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded -fields {slew cap fanout} > $build/eco_hold_after.rpt
report_stage d0
