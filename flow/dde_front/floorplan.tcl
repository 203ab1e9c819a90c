# dde_front floorplan: the page enters from the west, the lane bus and page
# events leave east into the spine at the die's mid-height.

# Outline
# The front end spans the top's core height (227.34 um). Its core (68.472 x
# 225.18 um) holds the four staging RAMs (5,618 um2) and gives the placed
# cells (about 4,800 um2 with scan, taps and repair) 50% of the rest.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 70.632 227.34} \
  -core_area {1.08 1.08 69.552 226.26}
source $platform/openRoad/make_tracks.tcl

# Staging RAMs
# A 2 x 2 array against the west side, flush with the north edge. The pins
# of every RAM lie on one vertical edge (M4), so all four are mirrored to
# face east: the east column faces the logic, the west column a channel of
# its own cells. Channel and east strip keep rows of over 14 um for taps.
lassign [core_edges] core_left core_bottom core_right core_top
set rams [instances_of fakeram_256x128]
if {[llength $rams] != 4} { error "front end: [llength $rams] staging RAMs" }
set channel 17.0
set ram_width [width_of [lindex $rams 0]]
set ram_height [height_of [lindex $rams 0]]
# The lower RAM of a column stands 0.096 um clear of the upper one. Abutted,
# the wire into the upper RAM's lowest pin ran 0.048 um from the lower
# RAM's edge metal, under M4's 0.072 um wide-metal spacing.
set stack_gap 0.072
foreach {upper lower} $rams column {0 1} {
  set x [expr {$core_left + $column * ($ram_width + $channel)}]
  lassign [place_fixed $upper $x [expr {$core_top - $ram_height}] MY] x y
  place_fixed $lower $x [expr {$y - $ram_height - $stack_gap}] MY
}

# Pins, placed once the grid is in
# The page input comes in on the west edge below the RAMs. Everything else
# goes to the spine, so it sits on the east edge around the spine's height
# (97 to 130 um in the front end, the spine at the top).
proc place_level_pins {} {
  set_io_pin_constraint -region left:2-56 -pin_names [ports_matching {s_axis_*}]
  set_io_pin_constraint -region right:97-130 -pin_names [ports_matching {lane_* pg_* fv_* core_clk rst_n scan_*}]
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 1.0
}
