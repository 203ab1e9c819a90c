# B0 timing ECO on the frozen A0 database, at SS and FF on extracted wires
set corners {slow fast}
source flow/lib/setup.tcl
source flow/$level/eco_b0.tcl
set start $::env(A0_BUILD)/$level/final
set sdc constraints/${level}_func_b0.sdc
file mkdir $build

read_db $start/$level.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Cells for the ECO: the layout's own list less its ban on SLVT, which B0
# may use up to the specification's 25%. The single-size scan flop is
# freed in all three flavors, so that a flop can change its threshold in
# place. The other sizes stay barred, because a flop that changes size
# would move and take its clock wire with it.
source flow/lib/dont_use.tcl
unset_dont_use *_ASAP7_75t_SL
set_dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use SDFHx1_ASAP7_75t_*

# A0's own extraction of this database. Nothing is extracted before the
# ECO's database is written, because extraction drops the router's patches.
# The wires are read before the SDC, since the port budgets count from the
# register nearest the mean clock arrival, which sign-off also picks on
# extracted wires, and read again after it for the SDC's output loads.
foreach view $corners { read_spef -corner $view $start/$level.spef }
read_constraints $sdc
foreach view $corners { read_spef -corner $view $start/$level.spef }

proc standard_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}

proc report_slack {when} {
  global corners
  foreach view $corners {
    puts [format "%s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $when $view \
      [worst_slack -max -corner $view] [total_negative_slack -max -corner $view] \
      [worst_slack -min -corner $view] [total_negative_slack -min -corner $view]]
  }
}

proc count_registers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}

# Cells as A0 placed them
set block [ord::get_db_block]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  if {![standard_cell $inst]} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set standard [dict size $masters]
set registers [count_registers]
puts "A0: $standard standard cells, $registers flops"

report_slack "A0 at the B0 period"
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded -fields {slew cap fanout} > $build/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded -fields {slew cap fanout} > $build/eco_hold_before.rpt
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin} {
  puts "nothing to repair; the A0 database passes unchanged"
  report_stage eco
  file copy -force $start/$level.odb $build/eco.odb
} else {
  # Clock tree
  # The tree is frozen, so its nets and the cells that drive them are kept
  # out of repair.
  set clock_drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        lappend clock_drivers [$iterm getInst]
      }
    }
  }
  puts "clock tree kept: [llength $clock_drivers] driving cells"

  # Repair
  # Only sizes, threshold swaps and buffers are allowed, so buffer removal,
  # pin swaps, cloning and rebuilt logic are left out.
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,vt_swap,buffer \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  # Hold repair also pads ends that already meet the margin, so it runs
  # only where setup repair left a miss.
  if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  report_slack "after repair"

  # Changes against A0
  # A threshold swap keeps the footprint and pins, so such a cell stays where
  # it is with its wires.
  set added {}
  set resized {}
  set swapped {}
  foreach inst [$block getInsts] {
    if {![standard_cell $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      lappend added $inst
      continue
    }
    set before [dict get $masters $name]
    if {$before eq $master} continue
    regsub {_ASAP7_75t_(L|R|SL)$} $before {} footprint_before
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
    if {$footprint eq $footprint_before} { lappend swapped $inst } else { lappend resized $inst }
  }
  set removed 0
  dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  foreach inst $clock_drivers {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} { error "clock tree cell [$inst getName] was changed" }
  }

  # Legalize
  # Unchanged and swapped cells are locked, so only new and resized cells
  # move.
  set free [concat $added $resized]
  set free_names [dict create]
  foreach inst $free { dict set free_names [$inst getName] 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set moved {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} { lappend moved $inst }
  }

  # Route
  # Every net of a new, resized or moved cell loses its wires and is routed
  # again.
  set nets [dict create]
  foreach inst [concat $free $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "nets routed again: [dict size $nets]"
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  set markers [route_violations $build/eco_drc.rpt]
  if {$markers} { error "$markers routing violations after the ECO's detailed route" }
  set antennas [check_antennas -report_file $build/eco_antennas.rpt]
  if {$antennas} { error "$antennas antenna violations after the ECO's detailed route" }

  filler_placement $filler_masters
  global_connect
  check_placement -verbose
  check_supplies

  # Limits of the ECO
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    if {![standard_cell $inst]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  set changed [expr {[llength $added] + [llength $resized] + [llength $swapped]}]
  puts [format "ECO of %d standard cells: %d added, %d resized, %d swapped in threshold, %d removed, %d moved" \
    $standard [llength $added] [llength $resized] [llength $swapped] $removed [llength $moved]]
  puts [format "shares: %.4f changed (limit %g), %.4f moved (limit %g), %.4f SLVT (limit 0.25)" \
    [expr {$changed / double($standard)}] $eco_change_share [expr {[llength $moved] / double($standard)}] $eco_move_share \
    [expr {$slvt / double($cells)}]]
  set faults {}
  if {[count_registers] != $registers} { lappend faults "flops: [count_registers] against $registers in A0" }
  if {$removed} { lappend faults "$removed A0 cells removed" }
  if {[llength $moved] > $eco_move_share * $standard} { lappend faults "[llength $moved] cells moved" }
  if {$changed > $eco_change_share * $standard} { lappend faults "$changed cells added or resized" }
  if {$slvt > 0.25 * $cells} { lappend faults "$slvt SLVT cells of $cells" }
  foreach inst $resized {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { lappend faults "flop [$inst getName] changed size" }
  }
  if {[llength $faults]} { error "the ECO breaks its limits: [join $faults {; }]" }

  write_db $build/eco.odb

  # Timing on the ECO's own extraction, with the SDC read again between
  # the wires, as above
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco.spef
  foreach view $corners { read_spef -corner $view $build/eco.spef }
  read_constraints $sdc
  foreach view $corners { read_spef -corner $view $build/eco.spef }
  report_slack "after the ECO"
  report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded -fields {slew cap fanout} > $build/eco_setup_after.rpt
  report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded -fields {slew cap fanout} > $build/eco_hold_after.rpt
  report_stage eco
}
