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

Spares
------

The rate-2 lane gets its islands from D0's spare stage (``flow/lib/run_d0.tcl``),
run on the base layout (``build/rate2/base``) into the derivative's tree,
with the lane's 0.9091 ns SDC. The stage now takes a derivative's plan
(``flow/dde_lane_rate2/spares.tcl``: 30 um squares, the standard kinds and
strengths) and its SDC; the development build made again with it gave all
39 layouts of A0 to D1 equal to release 1.4's. Its log labels the two
timings C0 and D0, which here mean before and after the spares.

============================== ==========================================
spares                         ``scripts/spare_cells.py``
============================== ==========================================
islands                        17
spares                         255 (0.96% of 26,629 standard cells)
farthest standard cell         23.5 um from an island (limit 30 um)
utilization                    0.4700 (4,411 um2 in 9,385 um2), target 0.47
timing, flow's own             +58.0 ps setup at SS, +12.6 ps hold at FF,
                               as before the spares
floorplan and scan targets     PASS (``scripts/check_floorplan.py``: 2
                               chains of 3,149 and 3,150 flops)
============================== ==========================================

Sign-off
--------

A whole run of ``dde_lane_rate2`` on the layout before the spares failed
only ``record`` (no row in ``runs/signoff.csv`` yet): 28 checks passed,
setup +65.3 ps, hold +12.6 ps, 61.5 mW on the rate-2 workload, drop
0.66% (4.62 mV at the result SRAM B's clock buffer, at the top row's east
end). The locked testbench ran unchanged at a rate of 2 and printed 7.9795
values a cycle on the workload (goal 7.9), 7.7917 on width-32 pages (goal
7.68) and 5.2391 at widths 33 to 64 against the input bus's 5.2967
(98.9%); mutants 28 of 30 and 19 of 20 were caught.

The whole run on the final layout with the spares, with ``--record``, gave
``SIGNOFF PASS dde_lane_rate2: 28 passed`` (frozen, antenna, rebuilt,
levels, faults and record not applicable): setup +65.3 ps at SS, hold
+12.6 ps at FF, 61.5 mW, drop 0.66% (VSS, 4.62 mV, the same clock buffer),
the bench's figures and the mutants as above. It was not run with the
release bars. ``runs/signoff.csv`` holds its rows.

CI runs the rate-2 lane's bench and mutants (``--only
lock,design,bench,mutants``), its flow through placement with the
floorplan check and the equivalence proof against the RTL at a rate of 2
(``make ci-flow-rate2``), and its early check on the placed DEF. The proof
fails, as it must, against the rate-1 RTL (NOT-EQUIVALENT, 417 registers
without a partner).

Not done yet
------------

The top at rate 2 (netlist, floorplan for the wider lanes, grid and bump
plan from the rate-2 power), the front end's sign-off on the rate-2
workload, flat timing and the other own checks (``make checks-rate2``),
the hand-off views, and release 2.0.
