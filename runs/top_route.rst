Top to a clean route
====================

Runs 15 to 27 take the top from run 14's global route (80 tracks over,
ideal clocks) to a detailed route with no violation. Every run redoes the
top from its floorplan on the partitions' final views, which the layout tool does in
under a minute up to global route and in about two minutes to the routed
database. Slack is at SS with 5% OCV at 909.1 ps.

======= =============================================== ============ ============ ========== ==========
run     change                                          placed WNS   global route overflow    DRC
                                                        (ps)         WNS (ps)     (tracks)
======= =============================================== ============ ============ ========== ==========
15      run 14 on the partitions' final views           -228.3       -113.6       93         not run
16      a core reset register for each block            -162.5       -81.0        144        not run
17      regions settled, boxes take exclusive fan-in    +76.8        +57.1        96         not run
18      reserve 0.15, then 0.10 above M3                +76.8        +62.4        25, 9      not run
19      density 0.35, M5 straps every 10.8 um           +80.9        +73.6        8, 1       not run
20      lane drains paired by column                    +66.1        +53.5        0          not run
21      first detailed route                            +66.1        +53.5        0          no access
22      lanes unmirrored (dropped)                      +49.1        +0.8         1          not run
23      lane pins on M3 only, columns on the M3 grid    +36.7        +27.8        1          not run
24      M3 straps in place of M5, lanes placed exactly  +74.3        +63.9        0          2,137
25      front end on the 0.192 um grid                  +63.2        +63.9        4 (tree)   not run
26      one-row M3 to M6 stacks, rows out by the pins   +58.3        +63.9        0          6
27      lane columns 0.198 um apart                     +65.0        +63.9        0          0
======= =============================================== ============ ============ ========== ==========

Run 27's routed database gives +35.2 ps of setup at SS and +7.2 ps of hold
at FF on extracted wires, with 42,644 cells (4,100 taps and 581,015 fillers
apart) and 0.2% SLVT.

Placement (runs 15 to 17)
-------------------------

With the final views, the worst path ran from the core reset register to
the register file's error counter through eleven buffers that wandered from
x = 236 um to 310, back to 115, again to 310 and on to 94. Detailed
placement had moved one of them 185 um. We found two causes. Repair puts a
new buffer into its driver's group, so a buffer behind a gate of the output
stage's box was dragged into that box wherever its loads lay. Detailed
placement also pushes a cell that belongs to no group out of any box it
stands in. ``settle_regions`` now takes group members that stand outside
their box out of the group, and puts free cells that stand inside a box into
its group, before every detailed placement. A box also takes only logic that
its own flops alone read, since the reset's inverter, shared between the
output FIFO and the merge's sequencer, had pulled the merge's reset tree
into the box. The reset register itself now has a copy for each block.

Overflow (runs 17 to 24)
------------------------

Every gcell left over capacity lay in a column that holds an M5 strap, just
in front of lane 1's or lane 3's pins. The M5 straps join the M2 rails
through a via stack at every row, and its M4 pads took about a third of
M4's tracks in that column. With a reserve of a tenth above M3 and the M5
straps twice as far apart one track stayed over. The top now straps its
rails with M3 instead, joined to M6 only where the straps cross, and no
track is over. The drains of lanes 0 and 1 are also chosen into one kept net
before they cross the centre; synthesis had joined them last on half the
bits, which made those bits cross twice (route demand fell 6.5%).

Pin access (runs 21 to 27)
--------------------------

The first detailed route stopped because 1,996 lane pins had no access
point. A pin stands on its lane's own M3 or M5 track, and mirrored about y
it falls half a pitch off the top's track on one of the two layers, whatever
the column's offset. The floorplan step had also snapped the lanes to the
site grid, off both track grids. Unmirrored lanes routed, but they put the
east lanes' pins 80 um further east and left the global route at +0.8 ps.
So the lane's pins are now on M3 alone, the west column starts on a
multiple of 0.036 um and the east one ends 0.018 um past one, and both are
placed exactly. The front end's pins, on M4 and M6, lay off the top's M6
grid, which gave 2,120 violations along both its edges; it now stands on a
multiple of 0.192 um. After the clock tree and its 2,704 hold buffers the
route stage saw four tracks over where M3 straps cross M6 straps, whose
via stacks had full-width pads; they are now one row of cuts on minimum
width M4 and M5. Six rows of the spine in front of the lanes' pins are
left empty. The last six violations were spacing between the two lane
columns' abstracts, 0.018 um apart, and the columns now stand 0.198 um
apart.

Not done
--------

Hold at FF is +7.2 ps, under the flow's 10 ps margin. Most of the 2,704 hold
buffers sit on the pass-through's first stage, whose inputs arrive with no
delay at the mean register arrival. The outline is 387.072 x 253.26 um, 1.53
times as wide as tall.
