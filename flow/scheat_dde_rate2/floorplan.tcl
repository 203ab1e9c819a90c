# scheat_dde floorplan at a lane rate of 2: the front end against the west
# edge, the four wider lanes in two rows around the spine, and the top's
# own cells in the spine and in strips along the edges. It is the rate-1
# top's floorplan with the lane columns 152.928 um wide.

# Outline
# From south to north: 1.08 um margin, the south strip (5.4 um), the south
# lane row (91.26), the spine (57.78), the north lane row (91.26), the north
# strip (5.4) and 1.08 again, 253.26 um in all.
#
# The spine is sized from the cut through the die's centre. Over the lanes
# the top has only M7, which runs north and south, so every east-west top
# wire crosses that line inside the spine: the lane bus to lanes 2 and 3
# (348 wires), the drains of lanes 0 and 1 on their way to the merge (512
# to 1,024, as the mux is split), the totals and bases of one lane column
# (260), the page events (126), and the scan's and the merge's own wiring,
# which placement spreads across the centre. The router gives 21 to 24
# horizontal tracks a 0.57 um gcell on M2, M4 and M6 at the stock
# adjustment, about 40 a micron. Its guides of the 51.3 um spine counted
# about 1,860 nets across the centre. At 80% of capacity that needs 58 um,
# so the spine is 57.78 um (214 rows), and both lane rows start on a
# multiple of 2.16 um, where the row grid and the M4 track grid that the
# partitions snap to meet.
#
# From west to east: 1.08 um margin, the west input strip (16.2 um, so its
# rows stay over 14 um after the halo), the front end (70.632), a routing
# channel without rows (3.42), two lane columns (2 x 152.928, 3.654 apart),
# the east strip (16.038, so its rows stay over 14 um after the halo) and
# 1.08: 417.96 um, 1.65 times the height.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 417.96 253.26} \
  -core_area {1.08 1.08 416.88 252.18}
source $platform/openRoad/make_tracks.tcl

# Partitions
# The south row is mirrored about x and the east column about y, so that
# every lane's pins face the spine and gather at the die's centre. The
# lane's pins stand on its M3 tracks, and the columns are set so that
# they stand on the top's tracks in both: the west one starts on a
# multiple of 0.036 um, and the east one ends 0.018 um past one, since its
# pins count from that edge. The columns stand 3.654 um apart, so that
# their centre lines are 29 M7 strap pitches (5.4 um) apart to within
# 0.018 um and both fall on the pair of straps that the top's grid puts
# astride supply_centre. The front end is 23.76 um shorter than the
# core and stands near its middle, on a multiple of 0.192 um, where the M4
# and M6 track grids meet, since its pins are on those layers. That puts
# its lane-bus pins (101 to 134 um up its east edge) inside the spine.
set west_column 91.332
set lane_width 152.928
set east_column [expr {$west_column + $lane_width + 3.654}]
set supply_centre [expr {$west_column + $lane_width / 2}]
set supply_pitch [expr {$east_column - $west_column}]
set south_row 6.48
set lane_height 91.26
set spine_bottom [expr {$south_row + $lane_height}]
set spine_top [expr {$spine_bottom + 57.78}]
set north_row $spine_top
lassign [core_edges] core_left core_bottom core_right core_top
set strip_bands [list $core_bottom $south_row [expr {$north_row + $lane_height}] $core_top]
# 17.28 um is the nearest point above the middle on both that grid and the
# row grid, so its halo ends on a row edge: rows that the halo cut part way
# up were dropped whole, and the timer's placement check fails on a row
# missing across the die.
set front_bottom 17.28

# Partitions go exactly where the grids above say, off the site grid,
# which their rows don't share.
proc place_partition {name x y orient} {
  set inst [instance $name]
  $inst setOrient $orient
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
}
place_partition u_front 17.28 $front_bottom R0
place_partition u_lane0 $west_column $north_row R0
place_partition u_lane1 $west_column $south_row MX
place_partition u_lane2 $east_column $north_row MY
place_partition u_lane3 $east_column $south_row R180

# Flops with the logic in front of them, back to the previous flops. A
# gate joins only if all its loads are already in, so that logic that the
# flops share with other blocks (the reset's inverter fed the merge's
# sequencer at the spine's west end) stays free: repair puts a buffer into
# its driver's group, and such buffers were dragged into the box.
proc with_fanin {flops} {
  set seen [dict create]
  foreach inst $flops { dict set seen [$inst getName] 1 }
  set cells $flops
  set pending [lmap inst $flops { $inst findITerm D }]
  while {[llength $pending]} {
    set deferred {}
    set grown 0
    foreach iterm $pending {
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        if {[dict exists $seen [$cell getName]] || [[$cell getMaster] isBlock] || [$cell findITerm CLK] ne "NULL"} continue
        if {[$cell getGroup] ne "NULL"} continue
        set shared 0
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $seen [[$load getInst] getName]]} { set shared 1; break }
        }
        if {$shared || [llength [$net getBTerms]]} { lappend deferred $iterm; continue }
        dict set seen [$cell getName] 1
        lappend cells $cell
        incr grown
        foreach input [$cell getITerms] {
          if {[$input isInputSignal]} { lappend deferred $input }
        }
      }
    }
    # a gate whose other loads join later is tried again, until none joins
    set pending [expr {$grown ? $deferred : {}}]
  }
  return $cells
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts { set area [expr {$area + [width_of $inst] * [height_of $inst]}] }
  return $area
}

# Output stage
# The result FIFO, its skid and port registers, and the reset_sync that
# gates m_axis_tvalid sit at the spine's east end, as wide as the spine is
# tall, so that the 512 data bits run straight east to their pins. The
# group also takes the logic in front of these flops (enable and read
# muxes, back to the previous flop), which otherwise spread into the east
# strip and ran every bit north and south along it. The box is sized for
# that area at the placement density, so that repair's buffers still
# fit. It stops 4 um short of the core's edge, because detailed
# placement keeps every other cell out of a region, and the 580 port
# buffers belong by their pins.
set output_stage [with_fanin [concat [instances_matching u_merge.u_fifo.*] [instances_matching u_output_reset.*]]]
set output_area [area_of $output_stage]
set output_right [expr {$core_right - 4}]
set output_left [expr {$output_right - $output_area / $placement_density / ($spine_top - $spine_bottom)}]
keep_in_box output_stage $output_stage $output_left $spine_bottom $output_right $spine_top
puts [format "output stage: %.0f um2, box from %.1f to %.1f um" $output_area $output_left $output_right]

# Rows are taken out of a box by splitting every row that crosses it.
proc remove_rows {x1 y1 x2 y2} {
  set left [microns $x1]
  set right [microns $x2]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right} continue
    if {[$box yMax] <= [microns $y1] || [$box yMin] >= [microns $y2]} continue
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set end [$box xMax]
    odb::dbRow_destroy $row
    if {$left > $x} {
      odb::dbRow_create [block] ${name}_a $site $x $y $orient HORIZONTAL [expr {($left - $x) / $step}] $step
    }
    set start [expr {$x + int(ceil(($right - $x) / double($step))) * $step}]
    if {$start < $end} {
      odb::dbRow_create [block] ${name}_b $site $start $y $orient HORIZONTAL [expr {($end - $start) / $step}] $step
    }
  }
}

# The strips keep their rows, 16.2 um under the front end and 16 um east
# of the lanes, so that neither is a plain channel over the 12 um limit.
# With the output stage boxed in the spine, no result bit runs along the
# east strip (+16.9 ps against +5.4 ps with it empty). The gap over the
# front end holds the APB side, under the APB pins.
set front_right [expr {17.28 + [width_of [instance u_front]]}]
set front_top [expr {$front_bottom + [height_of [instance u_front]]}]

# The lanes' pins leave their edges on M3 at ten a micron, and the spine's
# first rows in front of them are taken out, so that the wires
# can turn east and west there. With cells up to the edge, the only gcells
# over capacity lay within 7 um of those pins.
set pin_band 1.62
foreach {name edge} {u_lane0 bottom u_lane1 top u_lane2 bottom u_lane3 top} {
  set inst [instance $name]
  set left 1e9
  set right -1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set x [expr {[lindex [$iterm getAvgXY] 1] / double([[block] getDbUnitsPerMicron])}]
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
  }
  set y [expr {$edge eq "bottom" ? $spine_top - $pin_band : $spine_bottom}]
  remove_rows $left [expr {$y + 0.01}] $right [expr {$y + $pin_band - 0.01}]
}

# The page input's reset_sync gates s_axis_tready, so it stays in the west
# strip just above the page ports. It keeps out of their rows, because
# detailed placement keeps the port buffers out of a region.
keep_in_box input_reset [instances_matching u_core_reset.*] $core_left 59.4 17.28 62.1

# The core reset register has a copy for each block that it resets, and
# placement puts each copy by its block. As one register in a box at the
# spine's centre, its tree wandered from one end of the spine to the other
# and the register file's counters missed by 228 ps.

# APB corner and register file
# The bridge's APB-domain registers sit in the west half of the gap over
# the front end, under their pins and away from the pass-through in the
# north strip. The east half stays free for the APB port buffers, since
# detailed placement keeps other cells out of a region. Its core-domain
# registers sit with the register file at the spine's west end, and the
# channel beside the front end carries the handshake and the held words
# between the two. The counter events come from the merge through a
# register of their own, which placement puts halfway. Like the output
# stage, the box takes the logic in front of its flops (the counters'
# 32-bit increments), sized at the placement density.
set apb_side {}
set core_side [instances_matching u_regs.*]
foreach inst [instances_matching u_apb.*] {
  if {[$inst findITerm CLK] eq "NULL"} continue
  if {[clock_source $inst] eq "apb_clk"} { lappend apb_side $inst } else { lappend core_side $inst }
}
keep_in_box apb_corner $apb_side 17.28 $front_top [expr {(17.28 + $front_right) / 2}] $core_top
set core_side [with_fanin $core_side]
set register_width [expr {[area_of $core_side] / $placement_density / ($spine_top - $spine_bottom)}]
keep_in_box register_file $core_side $west_column $spine_bottom [expr {$west_column + $register_width}] $spine_top

# Pins, placed once the grid is in
# The pass-through pins are placed first, bit k of nbr_in straight above
# bit k of nbr_out on M7, so that each bit runs one straight wire through
# both register stages. The result ports take the spine's height on the
# east edge, on M4 and M6, since 580 pins at two tracks need both layers.
proc place_level_pins {} {
  global west_column spine_bottom spine_top
  set die [[block] getDieArea]
  set die_top [expr {[$die yMax] / double([[block] getDbUnitsPerMicron])}]
  set pitch [expr {0.064 * 4}]
  for {set bit 0} {$bit <= 512} {incr bit} {
    set x [expr {$west_column + 2.0 + $bit * $pitch}]
    place_pin -pin_name "nbr_in\[$bit\]" -layer M7 -location [list $x $die_top] -force_to_die_boundary
    place_pin -pin_name "nbr_out\[$bit\]" -layer M7 -location [list $x 0] -force_to_die_boundary
  }
  set_io_pin_constraint -region left:3-58 -pin_names [ports_matching {s_axis_*}]
  set_io_pin_constraint -region right:$spine_bottom-$spine_top -pin_names [ports_matching {m_axis_*}]
  set_io_pin_constraint -region top:18-88 -pin_names [ports_matching {apb_p*}]
  set_io_pin_constraint -region top:246-276 -pin_names [ports_matching {core_clk apb_clk core_rst_n apb_rst_n}]
  set_io_pin_constraint -region bottom:248-400 -pin_names [ports_matching {scan_* test_mode}]
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1.0
}

# Pass-through registers, placed once they are scan flops
# The first register stage stands in the north strip and the second in the
# south strip, both over the west lane column, so the 513 wires get a full
# cycle between them and a few micrometres to each port. Bit k sits right
# under its own pin, ten bits to a column of rows, since a scan flop
# (1.35 um) is wider than the pin pitch (0.256 um). Each bit's inverter
# (the flops give QN only) is an INVx11 in the five rows below the first
# stage, so that it drives the whole M7 wire down to the second stage.
# Ten rows rather than six leave each row's rail half the current, and
# columns 2.56 um wide, two of which fit between the strips' M3 straps,
# 5.4 um apart. Each
# wire has about 3.5 kOhm, as it jogs across the spine's M7 traffic, and
# behind an INVx6 one bit reached the second stage at 360 ps of slew, over
# the 320 ps limit.
# The inverter and its wire are marked dont_touch, because repair otherwise
# strung four to ten buffers on each bit, some led round the front end, and
# 2,700 of them crowded the spine. A cell that would cover a tap or an M3
# supply strap moves east past it. All three are fixed on the row grid.
proc place_level_registers {} {
  global west_column spine_top
  lassign [core_edges] core_left core_bottom core_right core_top
  set pitch [expr {0.064 * 4}]
  set site [microns 0.054]
  set orient [dict create]
  foreach row [[block] getRows] {
    dict set orient [lindex [$row getOrigin] 1] [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
  }
  set taps [dict create]
  foreach inst [[block] getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # the top's M3 supply straps cross every row
  set straps {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M3"} {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set stages [dict create north {} south {} middle {}]
  foreach stage {north south} {
    foreach flop [instances_matching "u_passthru.stage_$stage*"] {
      if {[regexp {\[(\d+)\\?\]} [$flop getName] -> bit]} { dict lappend stages $stage [list $bit $flop] }
    }
    if {[llength [dict get $stages $stage]] != 513} { error "[llength [dict get $stages $stage]] pass-through flops in the $stage stage" }
  }
  foreach item [dict get $stages south] {
    lassign $item bit flop
    set driver ""
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} { error "bit $bit of the pass-through has no inverter before its second stage" }
    $driver swapMaster [[ord::get_db] findMaster [regsub {x\d+_} [[$driver getMaster] getName] x11_]]
    $driver setDoNotTouch 1
    [[$flop findITerm D] getNet] setDoNotTouch 1
    dict lappend stages middle [list $bit $driver]
  }

  foreach {stage top rows} [list north $core_top 10 middle [expr {$core_top - 10 * 0.27}] 5 south $core_bottom 10] {
    set next [dict create]
    foreach item [lsort -integer -index 0 [dict get $stages $stage]] {
      lassign $item bit cell
      set row [expr {$bit % $rows}]
      set y [expr {$stage eq "south" ? $top + 0.27 * $row : $top - 0.27 * ($row + 1)}]
      set bottom [microns $y]
      set left [microns [expr {$west_column + 2.0 + ($bit / $rows) * $rows * $pitch}]]
      if {[dict exists $next $row]} { set left [expr {max($left, [dict get $next $row])}] }
      set left [expr {int(ceil($left / double($site))) * $site}]
      set width [[$cell getMaster] getWidth]
      set blocked {}
      foreach strap $straps {
        lassign $strap strap_left strap_right strap_bottom strap_top
        if {$strap_bottom >= $bottom + [[$cell getMaster] getHeight] || $strap_top <= $bottom} continue
        lappend blocked [list $strap_left $strap_right]
      }
      if {[dict exists $taps $bottom]} { lappend blocked {*}[dict get $taps $bottom] }
      set moved 1
      while {$moved} {
        set moved 0
        foreach span $blocked {
          lassign $span block_left block_right
          if {$left < $block_right && $block_left < $left + $width} {
            set left [expr {int(ceil($block_right / double($site))) * $site}]
            set moved 1
          }
        }
      }
      $cell setOrient [dict get $orient $bottom]
      $cell setLocation $left $bottom
      $cell setPlacementStatus FIRM
      dict set next $row [expr {$left + $width}]
    }
  }
}
