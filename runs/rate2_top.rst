The top at a lane rate of 2: first synthesis, floorplan and placement
=====================================================================

The rate-2 top is the same RTL with ``DDE_LANE_RATE=2``: its merge grants
every 4 cycles, and its output FIFO has 9 places in place of 5
(``DRAIN_LATENCY`` + 10 - 8 / ``LANE_RATE``). It is laid out in
``build/rate2`` beside the rate-2 lane (with spares) and D0's front end.
The figures come from the development build at the commit that adds
``flow/scheat_dde_rate2``.

First synthesis
---------------

============================ ============ ============
top (partitions as boxes)    rate 1 (A0)  rate 2
============================ ============ ============
cells                        27,448       35,972
registers                    8,387        10,479
area                         4,385 um2    5,511 um2
worst slack at synthesis     +11.1 ps     -13.2 ps
============================ ============ ============

The top's limits estimate 34,000 cells, and the count is 6% over. The
worst paths at synthesis, with its 5% extra late derate and ideal wires,
are the merge's page-end counters: ``u_merge.block_index[0]`` to
``u_merge.beats_left[0]`` (-13.2 ps) and the decrement of
``u_merge.remaining`` (-11.6 ps).

Floorplan
---------

The floorplan is the rate-1 top's, in ``flow/scheat_dde_rate2``, with the
lane columns 152.928 um wide. The columns stand 3.654 um apart, so that
their centre lines are 29 M7 strap pitches apart to within 0.018 um, as
26 are at rate 1, and both still fall on the strap pair astride
``supply_centre``. The east column then ends 0.018 um past a multiple of
0.036 um, the rule by which the mirrored lanes' pins meet the top's M3
tracks at rate 1; the pins' alignment is not yet checked at rate 2. The
die is 417.96 x 253.26 um (1.65 : 1, 105,852 um2), with the same rows,
spine (57.78 um) and strips. The clock pins and the test ports move east
with the columns' gap (top 246 to 276 um, bottom 248 to 400 um). The
output stage's box, sized from its cells at the placement density, grew
from 1,851 um2 (290.5 to 382.0 um) to 2,986 um2 (265.2 to 412.9 um).

Placement
---------

==================================== ============ ============
placed, SS, ideal clocks             rate 1 (A0)  rate 2
==================================== ============ ============
setup WNS                            +108.0 ps    +60.7 ps
hold                                 +18.9 ps     +18.6 ps
cells                                37,397       49,468
utilization of the top's rows        20.3%        24.0%
==================================== ============ ============

Repair works to the top's 200 ps setup margin, so 560 endpoints stay
short of it while all meet the clock. The merge's paths that missed at
synthesis met after repair.

Global route
------------

The first global route of the placed top ended 3 tracks over on M2, on 3
gcell edges, with its tightest area at (177.8, 99.2) to (180.1, 101.5) um
(116%): in the spine just in front of lane 1's pins, the spot that the
rate-1 top's pin band and M2 reserve were set for. Usage is 24.7% on M2,
34.2% on M4 and 16.8% on M7.

A second run took two more rows out in front of the lanes' pins (a pin
band of 2.16 um in place of 1.62 um). Its global route ended 2 tracks over
(M2 and M4) in front of lane 3's pins, at (269.0, 103.7) um, and its
placement missed the clock by 197.2 ps: the front end's page events
(``u_front/pg_end`` to ``u_merge.u_pages.entry[3][15]``) crossed the spine
through 16 buffers and an INVx8 on a 225 ps wire. The change was taken
back, and the first placement rebuilt to the same figures. The page-event
path's sensitivity to the placement is a weakness to watch.

A third run kept the placement (global route settings alone, M2's reserve
0.20 in place of 0.25): the placement was the same to the cell (+60.7 ps,
49,468 cells), and the route still ended 3 M2 tracks over at the same
spot (118%). The overflow is local to the cells in front of lane 1's pins,
not a shortage of M2, so the reserve was put back; the next step is the
cell density there.

Not done yet
------------

The overflow in front of lane 1's pins, the top's grid and bump plan from
the rate-2 power, the clock tree, detailed route, the top's sign-off
configuration and run, flat timing and the own checks.
