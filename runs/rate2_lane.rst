The lane at a lane rate of 2
============================

The rate-2 derivative starts with its lane: the same RTL with
``DDE_LANE_RATE=2`` on a die of 152.928 x 91.26 um, the rate-1 lane's
height and 14.688 um wider. The figures come from the development build
at the commit that adds ``flow/rate2.mk`` (``make rate2-views-dde_lane``,
layout steps at 8 threads), beside the rate-1 lane of release 1.4.

The define
----------

``LANE_RATE`` in ``dde_pkg`` now comes from ``DDE_LANE_RATE`` where it is
defined, and is 1 otherwise. With the define in the package and the level
folder option in the flow library (below), the development build was made
again from synthesis: all three rate-1 netlists were byte for byte as
before, and every final DEF, GDS and netlist of A0 to D1 equals release
1.3.1's and 1.4's (``make layout-sums``: 39 of 39 equal), as does D1's
resynthesized netlist.

First synthesis
---------------

=================== ================ ================
lane                rate 1 (A0)      rate 2
=================== ================ ================
synthesized cells   19,883           22,094
registers, placed   5,901            6,299
=================== ================ ================

The rate-2 lane has 2,211 cells and 398 registers more, in the funnel's
second field, the pair sum and the second accumulator column. The
specification's table of levels has the derivative's row.

Floorplan and placement
-----------------------

The flow library takes a level's files from ``LEVEL_CONFIG`` when it is
set, so the lane keeps its module name and its rate-2 settings live in
``flow/dde_lane_rate2``. The floorplan is the rate-1 lane's, widened: the
macro row along the north edge, the pins on the east 100 um of the south
edge, on M3. The width is a multiple of 0.432 um, as at rate 1, so the
mirrored lanes meet the top's tracks in the same way.

Placed timing at SS (ideal clocks, scan flops and clock gates in, 5% OCV,
25 ps uncertainty), the worst path into each unit:

================================= ============ ============ =====================================================
unit (endpoints)                  rate 1 (ps)  rate 2 (ps)  rate-2 path
================================= ============ ============ =====================================================
fixup adders (``u_fixup``)        +69.0        +53.6        ``u_fixup.group[93]`` to ``u_fixup.drain_data[106]``
accumulator (``u_accum``)         +91.6        +65.1        ``u_accum.delta[64]`` to ``u_accum.partial[127]``
                                                            (the pair sum)
funnel into the accumulator       +91.6        +70.2
funnel (``u_unpack``)             +111.5       +117.5       ``u_unpack.values_left[4]`` to ``read_count[6]``
result buffer (``u_result``)      +156.8       +141.3
ingress (``u_ingress``)           +168.2       +168.7
================================= ============ ============ =====================================================

These are from the first placement, on the rate-1 lane's channels. It met
0.9091 ns by +53.6 ps, so no long path needed an RTL change for a rate of
2. The pair sum (d0 + d1 + 2 x minimum delta, a stage ahead of the running
sum) arrives at 778.7 ps against 843.9 ps required, through a ripple of
full adders and majority cells. The worst path is still the fixup
adders', as at rate 1. The placement on the final floorplan below met
timing by +72.7 ps.

Global route
------------

The first two routes stopped at global route on overflow:

============================================ ================= ==================================
floorplan and settings                       overflow          tightest area
============================================ ================= ==================================
rate-1 channels (file 20 um, RAM 30 um),     8 tracks          (25.1, 33.1) to (27.4, 35.3) um,
rate-1 layer adjustments                     (M3 4, M6 3,      the file channel's mouth, 115%
                                             M5 1)
file channel 26 um, RAM channel 36 um        1 track (M3)      (111.7, 42.2) to (114.0, 44.5) um,
                                                               the second RAM's south-west corner
and M3 adjustment 0.15 in place of 0.20      0                 the same corner, 111%
============================================ ================= ==================================

The extra width went into the two channels, whose mouths carry the
macros' pins south to the logic, and 3.4 um stayed east of the second
RAM. The RAM channel's mouth is the spot that the rate-1 lane's M3
adjustment of 0.20 was set for; at rate 2 M3 carries 32% overall.

The layout
----------

========================== ============ ============
flow's own timing          rate 1 (A0)  rate 2
========================== ============ ============
setup at SS, placed        +69.0 ps     +72.7 ps
setup at SS, clock tree    +64.2 ps     +51.7 ps
setup at SS, routed        +64.9 ps     +48.8 ps
setup at SS, final         +68.1 ps     +58.0 ps
hold at FF, final          +13.1 ps     +12.6 ps
cells, final               24,320       26,629
cell area, final           4,019.2 um2  4,388.3 um2
utilization, final         49.8%        46.8%
routing violations         0            0
========================== ============ ============

The rate-2 lane's utilization is 46.8% before its spares, against the
specification's 47% with the spares included. The spare islands of the
specification's section *Spare cells* are not yet in the layout.

Not done yet
------------

Spares, the lane's whole sign-off run on its final layout, the top and
the front end's sign-off on the rate-2 workload.
