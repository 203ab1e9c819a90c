# D0: spare-cell islands on C0's routed database
set corners {slow fast}
source flow/lib/setup.tcl
# A derivative's folder names its plan spares.tcl, and its SDC comes with it.
if {[file exists $config/spares_d0.tcl]} { source $config/spares_d0.tcl } else { source $config/spares.tcl }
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

# Island plan
# One island for each square of the level's pitch that holds standard
# cells, at their centroid, so that it lands among logic and not on a
# macro. Squares with few cells at their edge can leave a corner far from
# every centroid: such a cell gets an island of its own.
set squares [dict create]
foreach {x y} $centres {
  set key [list [expr {int($y / $spare_pitch)}] [expr {int($x / $spare_pitch)}]]
  if {[dict exists $squares $key]} {
    lassign [dict get $squares $key] sum_x sum_y count
    dict set squares $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  } else {
    dict set squares $key [list $x $y 1]
  }
}
set islands {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $squares]]] {
  lassign [dict get $squares $key] sum_x sum_y count
  lappend islands [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc farthest_cell {centres islands} {
  set worst 0.0
  set worst_x 0
  set worst_y 0
  foreach {x y} $centres {
    set nearest 1e12
    foreach island $islands {
      lassign $island island_x island_y
      set distance [expr {($x - $island_x) ** 2 + ($y - $island_y) ** 2}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_x $x
      set worst_y $y
    }
  }
  return [list [expr {sqrt($worst)}] $worst_x $worst_y]
}

while 1 {
  lassign [farthest_cell $centres $islands] distance x y
  puts [format "islands planned: %d, farthest standard cell %.1f um from one" [llength $islands] $distance]
  if {$distance <= $spare_plan_distance} break
  lappend islands [list $x $y]
}

# One island: two-input gates, inverters, an AOI and an OAI, AO22 as the
# mux (ASAP7 has no mux cell; an inverter on its select makes one), an XOR
# and both ties. Every input hangs on the island's TIELO. A level whose
# floorplan has no room for these strengths names its own in its spare
# file, with the same kinds.
if {![info exists island_cells]} {
  set island_cells {
    nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
    and2_0 AND2x2 and2_1 AND2x2 or2_0 OR2x2 inv_0 INVx1 inv_1 INVx1
    aoi21_0 AOI21x1 oai21_0 OAI21x1 mux_0 AO22x1 xor2_0 XOR2x1
    tiehi TIEHIx1 tielo TIELOx1
  }
}

# Spares go where fill stood; every C0 cell keeps its place.
remove_fillers
global_route -start_incremental

set library [ord::get_db]
set spares {}
set tie_nets {}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_base [lindex [$first_row getOrigin] 1]
foreach island $islands {
  set number [format %02d [llength $tie_nets]]
  lassign $island x y
  set x [expr {int($x * $units)}]
  set y [expr {$row_base + (int($y * $units) - $row_base) / $row_height * $row_height}]
  set tie_net [odb::dbNet_create $block spare_${number}_low]
  lappend tie_nets $tie_net
  set offset 0
  foreach {kind cell} $island_cells {
    set master [$library findMaster ${cell}_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master spare_${number}_$kind]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      set term [$iterm getMTerm]
      if {[$term getSigType] in {POWER GROUND}} continue
      if {$kind eq "tielo"} {
        $iterm connect $tie_net
      } elseif {[$term getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
}
puts "spare cells: [llength $spares] in [llength $tie_nets] islands"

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

# Island list for the records
set out [open $build/spares.tsv w]
puts $out "island\tcell\tmaster\tx_um\ty_um"
foreach inst $spares {
  lassign [$inst getLocation] x y
  regexp {^spare_(\d+)_(.*)$} [$inst getName] -> number kind
  puts $out [format "%s\t%s\t%s\t%.3f\t%.3f" $number $kind [[$inst getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
close $out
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
