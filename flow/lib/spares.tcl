# Spare-cell islands: the plan from the placed cells, the cells and their
# ties, and the list for the records

proc standard_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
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

# Island plan
# One island for each square of the level's pitch that holds standard
# cells, at their centroid, so that it lands among logic and not on a
# macro. Squares with few cells at their edge can leave a corner far from
# every centroid: such a cell gets an island of its own.
proc plan_islands {centres pitch plan_distance} {
  set squares [dict create]
  foreach {x y} $centres {
    set key [list [expr {int($y / $pitch)}] [expr {int($x / $pitch)}]]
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

  while 1 {
    lassign [farthest_cell $centres $islands] distance x y
    puts [format "islands planned: %d, farthest standard cell %.1f um from one" [llength $islands] $distance]
    if {$distance <= $plan_distance} break
    lappend islands [list $x $y]
  }
  return $islands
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

# The islands' cells, placed from each island's point along its row and
# left for the legalizer
proc add_islands {block units islands island_cells} {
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
  return [list $spares $tie_nets]
}

# Island list for the records
proc write_island_list {path spares units} {
  set out [open $path w]
  puts $out "island\tcell\tmaster\tx_um\ty_um"
  foreach inst $spares {
    lassign [$inst getLocation] x y
    regexp {^spare_(\d+)_(.*)$} [$inst getName] -> number kind
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f" $number $kind [[$inst getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
  close $out
}
