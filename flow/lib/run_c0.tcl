# C0 timing ECO on the B0 database, at SS and FF on extracted wires
set corners {slow fast}
source flow/lib/setup.tcl
source flow/$level/eco_c0.tcl
set start $::env(START_BUILD)/$level/final
set sdc constraints/${level}_func_c0.sdc
file mkdir $build

read_db $start/$level.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Cells for the ECO, as for B0: SLVT allowed up to the specification's
# 25%, the single-size scan flop free in every flavour, other flop sizes
# barred, since a flop that changes size would move with its clock wire.
source flow/lib/dont_use.tcl
unset_dont_use *_ASAP7_75t_SL
set_dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use SDFHx1_ASAP7_75t_*

# B0's own extraction, read on both sides of the SDC as for B0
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

proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}

# Endpoints under the margin, worst first, each with its worst path's
# cells
proc failing_paths {margin count} {
  set found {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 \
                  -slack_max $margin] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && $inst ni $cells} { lappend cells $inst }
    }
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
  }
  return $found
}

# Threshold swap along the failing paths: a cell on the worst path of an
# endpoint under the margin goes to SLVT in its own footprint, so it keeps
# its place and its wires. Cells that drive a clock net and the macros are
# left alone. Flops are swapped only when asked, because a faster flop
# also shortens the hold of every short path that it launches, scan
# included.
proc swap_paths_to_slvt {margin rounds flops} {
  set library [ord::get_db]
  for {set round 1} {$round <= $rounds} {incr round} {
    set swapped 0
    set paths [failing_paths $margin 2000]
    foreach entry $paths {
      foreach inst [lindex $entry 2] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
        if {[$inst isDoNotTouch]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock} continue
        if {!$flops && [regexp {^(DFF|SDF)} $master]} continue
        set faster [$library findMaster ${base}_ASAP7_75t_SL]
        if {$faster eq "NULL"} continue
        $inst swapMaster $faster
        incr swapped
      }
    }
    puts [format "swap round %d: %d endpoints under %g ps, %d cells to SLVT, setup now %.1f ps" \
      $round [llength $paths] $margin $swapped [worst_slack -max -corner slow]]
    if {!$swapped} break
  }
}

# Cells as B0 placed them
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
puts "B0: $standard standard cells, $registers flops"

report_slack "B0 at the C0 period"
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded -fields {slew cap fanout} > $build/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded -fields {slew cap fanout} > $build/eco_hold_before.rpt
set before [failing_paths $eco_setup_margin 5000]
puts "endpoints under the setup margin of $eco_setup_margin ps: [llength $before]"
foreach entry [lrange $before 0 9] {
  puts [format "  %-60s %8.2f ps, %d cells" [lindex $entry 0] [lindex $entry 1] [llength [lindex $entry 2]]]
}
if {[info exists ::env(C0_REPORT_ONLY)]} { exit }

set edits [expr {[llength [info procs level_edits]] > 0}]
if {!$edits && [worst_slack -max] >= $eco_setup_margin && [worst_slack -min] >= $eco_hold_margin} {
  puts "nothing to repair; the B0 database passes unchanged"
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

  remove_fillers
  global_route -start_incremental

  # The level's own edits, at their cause
  if {$edits} { level_edits }

  # Setup: threshold swaps along the failing paths first, then the launch
  # and capture flops of the paths still under the margin, then sizing and
  # buffers for what is left
  swap_paths_to_slvt $eco_setup_margin $eco_swap_rounds 0
  swap_paths_to_slvt $eco_setup_margin $eco_swap_rounds 1
  if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,buffer \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  report_slack "after repair"

  # Changes against B0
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
    set before_master [dict get $masters $name]
    if {$before_master eq $master} continue
    if {[footprint $master] eq [footprint $before_master]} { lappend swapped $inst } else { lappend resized $inst }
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
  if {[count_registers] != $registers} { lappend faults "flops: [count_registers] against $registers in B0" }
  if {$removed} { lappend faults "$removed B0 cells removed" }
  if {[llength $moved] > $eco_move_share * $standard} { lappend faults "[llength $moved] cells moved" }
  if {$changed > $eco_change_share * $standard} { lappend faults "$changed cells added or resized" }
  if {$slvt > 0.25 * $cells} { lappend faults "$slvt SLVT cells of $cells" }
  foreach inst $resized {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { lappend faults "flop [$inst getName] changed size" }
  }
  if {[llength $faults]} { error "the ECO breaks its limits: [join $faults {; }]" }

  write_db $build/eco.odb

  # Timing on the ECO's own extraction
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco.spef
  foreach view $corners { read_spef -corner $view $build/eco.spef }
  read_constraints $sdc
  foreach view $corners { read_spef -corner $view $build/eco.spef }
  report_slack "after the ECO"
  report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded -fields {slew cap fanout} > $build/eco_setup_after.rpt
  report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded -fields {slew cap fanout} > $build/eco_hold_after.rpt
  report_stage eco
}
