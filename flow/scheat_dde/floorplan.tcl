# scheat_dde floorplan: the front end against the west edge, the four lanes
# in two rows around the spine, and the top's own cells in the spine and in
# strips along the edges.

# Outline
# From south to north: 1.08 um margin, the south strip (5.4 um), the south
# lane row (91.26), the spine (34.02), the north lane row (91.26), the north
# strip (5.4) and 1.08 again, 229.5 um in all. The front end (227.34 um)
# spans the core's height.
#
# The spine is sized from the cut through the die's centre. Over the lanes
# the top has only M7, which runs north and south, so every east-west top
# wire crosses that line inside the spine: the lane bus to lanes 2 and 3
# (about 340 wires), one 512-bit drain bus, the scan's totals and carry
# (about 130) and the grants and credits, about 1,000 wires. M4 gives 20.8
# tracks a micron, M6 15.6 and a third of M2 8.6; at the stock global-route
# adjustment of 0.25 and less the M6 straps that is about 30 tracks a
# micron, so the cut needs 33 um, and the spine is 34.02 um (126 rows).
#
# From west to east: 1.08 um margin, the west input strip (16.2 um, so its
# rows stay over 14 um after the halo), the front end (70.632), a routing
# channel without rows (4.32), two lane columns (2 x 138.24), the east
# output strip (17.28) and 1.08: 387.072 um, 1.69 times the height.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 387.072 229.5} \
  -core_area {1.08 1.08 385.992 228.42}
source $platform/openRoad/make_tracks.tcl

# Partitions
# The south row is mirrored about x and the east column about y, so that
# every lane's pins face the spine and gather at the die's centre.
set west_column 92.232
set east_column 230.472
set south_row 6.48
set north_row 131.76
set lane_height 91.26
place_fixed [instance u_front] 17.28 1.08 R0
place_fixed [instance u_lane0] $west_column $north_row R0
place_fixed [instance u_lane1] $west_column $south_row MX
place_fixed [instance u_lane2] $east_column $north_row MY
place_fixed [instance u_lane3] $east_column $south_row R180

# Top logic regions
# The output FIFO fills the east strip next to the result pins. The bridge's
# APB-domain registers sit at the west end of the north strip by their pins,
# and its core-domain registers with the register file at the spine's west
# end, so only the handshake and the held words cross between the two.
set strip_top [expr {$north_row + $lane_height}]
set east_strip [expr {$east_column + 138.24}]
keep_in_box output_strip [instances_matching u_merge.u_fifo.*] $east_strip 1.08 385.992 228.42

set apb_side {}
foreach inst [instances_matching u_apb.*] {
  if {[$inst findITerm CLK] ne "NULL" && [clock_source $inst] eq "apb_clk"} { lappend apb_side $inst }
}
keep_in_box apb_corner $apb_side $west_column $strip_top [expr {$west_column + 40}] [expr {$strip_top + 5.4}]

# Pins, placed once the grid is in
# The pass-through pins are placed first, bit k of nbr_in straight above
# bit k of nbr_out on M7, so that each bit runs one straight wire through
# both register stages.
proc place_level_pins {} {
  set west_column 92.232
  set east_column 230.472
  set die_top 229.5
  set pitch [expr {0.064 * 4}]
  for {set bit 0} {$bit <= 512} {incr bit} {
    set x [expr {$west_column + 2.0 + $bit * $pitch}]
    place_pin -pin_name "nbr_in\[$bit\]" -layer M7 -location [list $x $die_top] -force_to_die_boundary
    place_pin -pin_name "nbr_out\[$bit\]" -layer M7 -location [list $x 0] -force_to_die_boundary
  }
  set_io_pin_constraint -region left:3-58 -pin_names [ports_matching {s_axis_*}]
  set_io_pin_constraint -region right:20-210 -pin_names [ports_matching {m_axis_*}]
  set_io_pin_constraint -region top:18-88 -pin_names [ports_matching {apb_p*}]
  set_io_pin_constraint -region top:230-260 -pin_names [ports_matching {core_clk apb_clk core_rst_n apb_rst_n}]
  set_io_pin_constraint -region bottom:232-370 -pin_names [ports_matching {scan_* test_mode}]
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1.0
}

# Pass-through registers, placed once they are scan flops
# The first register stage stands in the north strip and the second in the
# south strip, both over the west lane column, so the 513 wires get a full
# cycle between them and a few micrometres to each port. Bit k sits right under its own pin, six bits to a column of rows, since a
# scan flop (1.35 um) is wider than the pin pitch (0.256 um). A flop that
# would cover a tap moves east past it. Both stages are fixed, so placement
# only adds the inverters and port buffers beside them.
proc place_level_registers {} {
  set west_column 92.232
  set pitch [expr {0.064 * 4}]
  set rows 6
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
  foreach {stage edge} {north top south bottom} {
    set flops {}
    foreach flop [instances_matching "u_passthru.stage_$stage*"] {
      if {[regexp {\[(\d+)\\?\]} [$flop getName] -> bit]} { lappend flops [list $bit $flop] }
    }
    if {[llength $flops] != 513} { error "[llength $flops] pass-through flops in the $stage stage" }
    set next [dict create]
    foreach item [lsort -integer -index 0 $flops] {
      lassign $item bit flop
      set row [expr {$bit % $rows}]
      set y [expr {$edge eq "top" ? 228.42 - 0.27 * ($row + 1) : 1.08 + 0.27 * $row}]
      set bottom [microns $y]
      set left [microns [expr {$west_column + 2.0 + ($bit / $rows) * $rows * $pitch}]]
      if {[dict exists $next $row]} { set left [expr {max($left, [dict get $next $row])}] }
      set width [[$flop getMaster] getWidth]
      foreach span [expr {[dict exists $taps $bottom] ? [dict get $taps $bottom] : {}}] {
        lassign $span tap_left tap_right
        if {$left < $tap_right && $tap_left < $left + $width} { set left $tap_right }
      }
      lassign [place_fixed $flop [expr {$left / double([[block] getDbUnitsPerMicron])}] $y [dict get $orient $bottom]] x
      dict set next $row [expr {[microns $x] + $width}]
    }
  }
}
