Front-end back end and sign-off
===============================

.. image:: dde_front_route.png

The front end goes through the same generic steps as the lane
(``dde_lane_signoff.rst``): ``make clock-dde_front``, ``route-dde_front``,
``final-dde_front`` and ``views-dde_front``, with SS and FF loaded together
for repair. In the picture the ingress is red, the prescan blue and the
mover green.

Results
-------

=========================== =============== =====================
figure                      placement       final (extracted)
=========================== =============== =====================
setup WNS at SS             +46.0 ps        +52.4 ps
setup TNS                   0               0
hold WNS at SS              +18.7 ps        +35.8 ps
hold WNS at FF              not timed       +13.0 ps
cells (taps, fill apart)    27,538          29,133
SLVT share                  1.8%            1.6%
utilization                 48.5%           50.3%
global-route overflow       not run         0
router violations           not run         0
=========================== =============== =====================

The tree has 175 buffers over 6,533 flops and the four RAMs, with 9.1 ps of
skew by the tree builder's estimate. Extracted, the mean register insertion
delay is 168.7 ps at SS and 100.6 ps at FF, 15 ps and 8 ps later than the
lane's. Hold repair added about 1,100 buffers.

Sign-off passed every layout and timing check. The static drop was
0.70% (4.9 mV) against the 1% limit, setup slack 59.4 ps and hold slack
10.8 ps::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL dde_front (not signed off): 24 passed; failed: mutants, gatesim, structure, record

Causes and fixes
----------------

**RAM spacing.** The first detailed route left two M4 spacing markers,
``net:_06790_ inst:u_ingress.g_pair\[0\].g_half\[1\].u_ram.u_macro`` at
(17.776, 142.224). The wire into an upper RAM's lowest pin ran 0.048 um from
the abutted lower RAM's edge metal, under M4's 0.072 um wide-metal spacing.
The lower RAM of each column now stands 0.096 um lower. The RAMs are also
on the M4 track pitch now, as in the lane.

**Overflow.** At the stock adjustment of 0.25 the global route ended 18
tracks over, one at a time, in the RAM channel and along the east column's
pin edge where its two RAMs meet. With M3 to M6 at 0.15 (24 to 46% used
overall), 4 tracks stayed over on M6 at the east column's west edge
(34.2 um, 137 to 144 um). Every wire from the west column's pins climbs
there to M6, the only horizontal layer over the RAMs. M6, at 20% overall,
now gets 0.05, and the route has no overflow.

**Hold at the page input.** The first final timing failed hold at SS by
23.2 ps (TNS -894.6 ps), from ``s_axis_tdata[*]`` to
``u_ingress.in_data_q[*]``. The SDC had been read without parasitics, so
the port budgets counted from another register than on the extracted
layout. The fix is the lane's: the SDC is read again on extracted wires,
hold is repaired once more and the changed nets are routed again.

**IR drop.** The lane's register files dropped 1.35% with one or two M5
straps each. The staging RAMs draw 4 mW each through three, so the front
end got 0.216 um M5 straps at 1.08 um over its RAMs before its first
sign-off run.

Open
----

The whole run on commit cc45ddc's layout with the configuration in the
repository (macro models of the lane added, ``s_axis_tkeep[0]`` allowed
with its reason, the bench's resets falling just after power-up) passes
every check but one::

    PASS  gatesim      20 of 20 items passed
    PASS  structure    6 of 6 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 73.333 % (at least 85), 22 of 30 caught (3 others proved equivalent)
    SIGNOFF FAIL dde_front (not signed off): 26 passed; failed: mutants

Setup slack 59.4 ps and hold slack 10.8 ps at sign-off, 44.6 mW on the
workload. The eight survivors lie in the prescan's width check on partial
miniblocks, the window's fill level past 128 words, the mover's stream
queue and word credits near empty, the prescan's tail state and a
``last_seen`` arm of its header parser, and one lost reset in the mover.
They need bench patterns that fill the window and drain the lanes' credits,
and error pages with over-limit widths on partial miniblocks.

Signed off
----------

With the testbench's backlog and edges runs (twelve runs in all), which
fill the staging window and send over-limit widths on partial miniblocks,
the mutant bar is met and the whole run on the same layout passes; its
figures are recorded in ``runs/signoff.csv``::

    PASS  gatesim      24 of 24 items passed, 483 s
    PASS  mutants      2 of 2 items passed, 572 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dde_front: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Four mutants still survive: the mover's stream queue never holds four
entries, a lane's word credit never stands at exactly one with a write
waiting, the prescan's tail state stuck on in its accept term, and a lost
reset of the mover's ``last_valid`` (a hand-made copy of that fault is
caught by the backlog run, so the drawn mutant differs from it).

RAM via pads
------------

The top's DRC (which samples other windows than the front end's own run)
found 1,562 markers of rule M4.W.3 on the vias that join the RAMs' 0.096 um
M4 supply bars to the M5 straps: their M4 pads took the bar's height, an
even multiple of M4's width. Arrays of the single-cut via kept that height.
The floorplan step now replaces each such via with a copy whose M4 pad is
0.072 um tall, on the M4 grid and inside the bar (``trim_via_pads`` in
``flow/lib/power.tcl``; 13,392 vias). The deck's M4 width, spacing and V4
enclosure rules, run over the whole front-end GDS, find nothing, and the
top's fifth run passes DRC. The front end's whole run on the new layout
(layout of commit 1b5aa47) gives the same figures as before::

    PASS  ir           2 of 2 items passed, 595 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS dde_front: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
