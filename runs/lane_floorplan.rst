Lane floorplan and placement
============================

.. image:: dde_lane_place.png

The lane is drawn as lane 0, with the spine to its south. Every pin of the
fakeregfile and fakeram macros lies on one vertical edge on M4, so we keep
them unturned (R0 or MY) and let pairs face each other across a channel of
cells that opens south to the logic. All lane pins sit on the south edge,
toward the die's centre. In the picture the unpacker is red, the
accumulator blue, the result stage green, the fixup orange and the ingress
purple.

First outline
-------------

The first try put all six macros in one row along the north edge, with
three pin channels (18, 18 and 24 um), on a core of 164.4 x 79.1 um. The
channels have to keep rows of more than 14 um after the 1.08 um halo, or
they get no taps. That lane placed at 46.9% with +58 ps, but two rows of
such lanes and the spine give a die of about 1.35 to 1. For the 1.6 ratio the
lane has to be about 138 um wide, which leaves no room for three channels.
The register files therefore stand two high (RF0 over RF1, facing RF2 over
RF3 across 20 um), and the result RAMs face each other across 30 um, the
wider channel because each carries 521 pins.

Runs
----

``make place-dde_lane`` (synthesis, floorplan, global placement with the
chains stitched, repair and detailed placement), timed at SS with placement
parasitics and ideal clocks, 5% OCV, 25 ps setup uncertainty and a 30 ps
repair margin:

============================ ========== ========== ======== ======== ========
run                          WNS (ps)   TNS (ps)   hold     util.    SLVT
============================ ========== ========== ======== ======== ========
single row, 164.4 um core    +58.2      0          +18.8    46.9%    3.0%
two-high files, 136.1 um     +58.2      0          +18.8    46.9%    3.0%
same, grown RTL, no SLVT     +69.9      0          +18.8    49.0%    1.4%
rate 1, core 89.10 um tall   +62.9      0          +18.8    47.0%    1.3%
============================ ========== ========== ======== ======== ========

The third row is the RTL at two values a cycle (22,208 cells) with layout
barred from adding SLVT cells, and the last the RTL at one value a cycle
(19,697 cells) on a core resized to 47%. No endpoint fails, so there is no long path to report.
``scripts/check_floorplan.py dde_lane build/dde_lane/place.def`` passes
(utilization, keep-outs, orientation, 1,001 pins on the south edge, layers to
M6, two chains of 2,950 flops, ``scan_en`` buffered), and the early
sign-off run passed all that it judges::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL dde_lane (not signed off): 5 passed

Not checked yet: clock tree, routing and hold at FF.
