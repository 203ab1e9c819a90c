# dde_lane floorplan at a lane rate of 2, drawn as lane 0 (north-west): the
# spine lies south, the die's centre south-east. Lanes 1 to 3 are this
# layout mirrored.

# Outline
# The lane keeps the rate-1 lane's height, so the top keeps its rows, spine
# and strips, and widens to 152.928 x 91.26 um with the core 1.08 um inside.
# The core (150.768 x 89.10 um) holds the six macros (4,048 um2) and gives
# the placed cells (about 4,400 um2 at two values a cycle, with scan, taps,
# repair and spares) 47% of the rest. The width is a multiple of 0.432 um,
# as the rate-1 lane's is, so the mirrored lanes meet the top's M3 and M5
# tracks as they do at rate 1.
initialize_floorplan -site asap7sc7p5t \
  -die_area {0 0 152.928 91.26} \
  -core_area {1.08 1.08 151.848 90.18}
source $platform/openRoad/make_tracks.tcl

# Macro row along the north edge
# Every macro pin sits on one vertical edge (M4), so the macros face each
# other in pairs across a channel of cells that opens south to the logic.
# The register files stand two high, RF0 over RF1 facing RF2 over RF3. The
# result RAMs carry 521 pins each, so their channel is the wider one. Both
# channels keep rows of over 14 um, which still get taps.
lassign [core_edges] core_left core_bottom core_right core_top
set register_files [instances_of fakeregfile_64x64]
set result_rams [instances_of fakeram7_64x256]
if {[llength $register_files] != 4 || [llength $result_rams] != 2} {
  error "lane macros: [llength $register_files] register files, [llength $result_rams] result RAMs"
}
# At rate 2 the lane is 14.7 um wider than at rate 1. With the rate-1
# channels the file channel's mouth (25 to 27 um east, 33 to 35 um north)
# overflowed by 8 tracks at global route, on M3 and M6, so both channels
# take 6 um of the width and 3.4 um stay east of the second RAM.
set file_channel 26.0
set ram_channel 36.0
set file_height [height_of [lindex $register_files 0]]
# The files are 28 um tall, off the 0.048 um track grid that their pins
# need, so a stacked pair can't abut. The lower one stands clear of the
# upper one by M4's wide-metal spacing, since both carry M4 bars at that edge.
set stack_gap 0.072
set file_width [width_of [lindex $register_files 0]]
set x $core_left
foreach {upper lower orient} [list {*}[lrange $register_files 0 1] MY {*}[lrange $register_files 2 3] R0] {
  lassign [place_fixed $upper $x [expr {$core_top - $file_height}] $orient] x y
  place_fixed $lower $x [expr {$y - $file_height - $stack_gap}] $orient
  set x [expr {$x + $file_width + ($orient eq "MY" ? $file_channel : 2 * $macro_halo)}]
}
lassign $result_rams ram_a ram_b
place_fixed $ram_a $x [expr {$core_top - [height_of $ram_a]}] MY
set x [expr {$x + [width_of $ram_a] + $ram_channel}]
place_fixed $ram_b $x [expr {$core_top - [height_of $ram_b]}] R0
set x [expr {$x + [width_of $ram_b]}]
if {$x > $core_right + 0.01} { error "macro row is [format %.2f [expr {$x - $core_left}]] um, wider than the core" }

# Pins, placed once the grid is in
# Every pin faces the spine. They fill the east 100 um of the south edge,
# nearest the die's centre, on M3 alone, as at rate 1. The top mirrors the
# east lanes about y, and no offset puts the pins of both M3 and M5 on the
# top's tracks there.
proc place_level_pins {} {
  set_io_pin_constraint -region bottom:51.688-151.688 -pin_names [ports_matching *]
  place_pins -hor_layers {M4} -ver_layers {M3} -corner_avoidance 1.0
}
