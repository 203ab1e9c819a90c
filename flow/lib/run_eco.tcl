# Timing ECO on the routed database: the last setup and hold misses,
# repaired on extracted wires at SS and FF, with only new and resized cells
# placed and their nets routed again. A database that meets timing passes
# through unchanged.
set corners {slow fast}
source flow/lib/setup.tcl
set eco_sdc $func_sdc
set eco_setup_margin 0
set eco_hold_margin 0
# the most slew that a kept net may read here against Liberty's 320 ps,
# and the buffer that halves its wire
set eco_kept_slew 256.0
set eco_kept_buffer BUFx8_ASAP7_75t_R
source $config/eco.tcl
if {[info exists ::env(ECO_SDC)]} { set eco_sdc $::env(ECO_SDC) }

read_db $build/route.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source flow/lib/dont_use.tcl
if {[info exists eco_dont_use]} { set_dont_use $eco_dont_use }
if {[info exists eco_use]} { unset_dont_use $eco_use }

# Extracted wires
# The SDC is read again on the extraction, as sign-off reads it, and the
# parasitics after it, whose output loads would otherwise time wrongly.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_constraints $eco_sdc
read_spef $build/eco_before.spef

set block [ord::get_db_block]
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Slew on kept nets
# Repair leaves dont_touch nets alone, such as the top's pass-through
# wires, each an INVx11 driving 250 um of M7. Sign-off's extraction reads
# their far ends about 16% slower than ours, and one wire that the router
# had taken down to M5 and M3 across the spine passed the 320 ps limit
# there (349.5 ps against 302 ps here). A kept net whose far end reads over
# eco_kept_slew gets one buffer half way to its load. repair_design with
# that much slew in hand put 2,894 buffers on 2,871 nets, most of them
# never near the limit, and the incremental route overflowed.
set freed {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
  set worst 0
  set far {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set far $pin
    }
  }
  if {$worst > $eco_kept_slew} { lappend freed [list $net $worst $far] }
}
foreach item $freed {
  lassign $item net worst far
  puts [format "kept net %s reads %.1f ps of slew, over %.1f" [$net getName] $worst $eco_kept_slew]
}

# Extraction drops the router's patches from the database, so an ECO
# without repairs copies the routed database as it is. A level's own edits
# (level_edits in its ECO file) always make an ECO.
set edits [expr {[llength [info procs level_edits]] > 0}]
if {!$edits && $setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin && ![llength $freed]} {
  puts "nothing to repair; the routed database passes unchanged"
  report_stage eco
  file copy -force $build/route.odb $build/eco.odb
} else {
  # Cells as routed
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  if {$edits} { level_edits }
  foreach item $freed {
    lassign $item net worst pin
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend driver $iterm }
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $driver] != 1 || [llength $loads] != 1} {
      error "kept net [$net getName] over the slew has [llength $driver] drivers and [llength $loads] loads"
    }
    set from [[[lindex $driver 0] getInst] getBBox]
    set to [[[lindex $loads 0] getInst] getBBox]
    set x [expr {([$from xMin] + [$to xMin]) / 2000.0}]
    set y [expr {([$from yMin] + [$to yMin]) / 2000.0}]
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $eco_kept_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name kept_slew -net_name kept_slew]
    puts [format "kept net %s: %s at (%.1f, %.1f)" [$net getName] [$buffer getName] $x $y]
    $net setDoNotTouch 1
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin

  # Only new and resized cells move: the rest are locked while the changed
  # ones are legalized, and placed again after.
  set locked {}
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set fresh [expr {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]}]
    if {$fresh} {
      lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # The nets of every new or resized cell lose their wires and are routed
  # again, since their pins moved.
  set nets [dict create]
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  set markers [route_violations $build/eco_drc.rpt]
  if {$markers} { error "$markers routing violations after the ECO's detailed route" }

  filler_placement $filler_masters
  global_connect
  check_placement -verbose

  # Limits of the ECO
  set standard 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match FILLER* [[$inst getMaster] getName]]} { incr standard }
  }
  set moved 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place && ![string match FILLER* [dict get $masters $name]]} { incr moved }
  }
  set changed [llength $touched]
  puts [format "ECO: %d cells new or resized, %d moved, of %d" $changed $moved $standard]
  if {$moved > $eco_move_share * $standard} { error "the ECO moved $moved cells, over [expr {$eco_move_share * 100}]%" }
  if {$changed > $eco_change_share * $standard} { error "the ECO changed $changed cells, over [expr {$eco_change_share * 100}]%" }

  write_db $build/eco.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco_after.spef
  read_spef $build/eco_after.spef
  puts [format "after the ECO: setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_stage eco
}
