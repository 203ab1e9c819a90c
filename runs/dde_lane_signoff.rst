Lane back end and sign-off
==========================

.. image:: dde_lane_route.png

The lane goes from placement to GDS in three generic steps, each a fresh
layout session: ``make clock-dde_lane``, ``make route-dde_lane`` and
``make final-dde_lane``, then ``make views-dde_lane`` for the top. The
clock and route steps load SS and FF together, so setup (30 ps margin) and
hold (10 ps margin) are repaired at both corners. The final step writes the
database, DEF, netlist and GDS, and times the extracted layout as sign-off
reads it. In the picture the unpacker is red, the accumulator blue, the
result stage green, the fixup orange and the ingress purple.

Results
-------

Timed at SS and FF with 5% OCV, the macros derated 10%:

=========================== =============== =====================
figure                      placement       final (extracted)
=========================== =============== =====================
setup WNS at SS             +65.0 ps        +57.3 ps
setup TNS                   0               0
hold WNS at SS              +19.0 ps        +31.5 ps
hold WNS at FF              not timed       +12.5 ps
cells (taps, fill apart)    22,080          23,545
SLVT share                  1.2%            1.1%
utilization                 47.1%           49.0%
global-route overflow       not run         0
router violations           not run         0
=========================== =============== =====================

The tree has 148 buffers (BUFx12f, BUFx8 and BUFx4f under a BUFx16f root)
over 5,901 flops, 4 levels, 5.5 ps of skew by the tree builder's own
estimate. Extracted, the mean register insertion delay is 153.6 ps at SS
and 92.2 ps at FF (``build/dde_lane/final_clock_latency.txt``). That is the
target for the top's balancing. Hold repair added about 1,330 buffers, most
of them on the macro inputs, which need 50 ps of hold.

Sign-off passed every layout and timing check. The static drop was 0.51%
(3.6 mV) against the 1% limit, setup slack 65.0 ps and hold slack 12.5 ps::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL dde_lane (not signed off): 26 passed; failed: gatesim, record

================================== ============ ============ ============
sign-off run                       IR VDD       IR VSS       verdict
================================== ============ ============ ============
1, macro clock nets with ``\``     not reached  not reached  stopped
2, core straps only                1.35%        1.20%        FAIL
3, 0.12 um straps at 1.08 um       1.06%        1.07%        FAIL
4, core M5 straps moved            0.51%        under 0.51%  FAIL
================================== ============ ============ ============

Run 3 was made twice on the same layout, before and after the tries with
wider straps. Run 4 fails only on ``gatesim`` and ``record``.

Causes and fixes
----------------

**Macro clocks.** Left on the clock net, the macros got a tree of their own.
Hung on the leaf net of their nearest register instead, each register file
(two clock pins of 25 fF each) came 50 ps after the registers, and hold
repair needed 2,057 buffers. The clock step now takes the macro clock pins
off before the tree is built and gives each macro a BUFx12f of its own, two
levels above the leaf of its nearest register. The macros now come about
45 ps before the register mean, and hold repair needs about 1,000 buffers.

**Register file pins off the tracks.** The first detailed route stopped with
DRT-0073, because 832 register file pins had no access point. The
floorplan had put each macro on the 0.27 um row grid, and the M4 pin bars
lie 0.012 um above a multiple of the 0.048 um track pitch from the macro's
origin. Macros are now snapped to the track pitch. The two stacked files of
a column then could not abut (28 um is no multiple of 0.048 um), and the
router marked M4 spacing at the 0.032 um gap, so the lower file now stands
0.08 um below the upper one.

**Overflow at the result RAMs' channel.** At the stock adjustment of 0.25 the
global route ended 2 tracks over on M6 at the channel's mouth (99 um,
42 um), where the RAMs' 1,042 pin wires turn south. M5 and M6 carry under
25% of their capacity overall and now get 0.15.

**Hold on extracted wires.** The first final timing failed hold at FF by
6.5 ps, from ``scan_in[0]`` to the first flop of its chain. Port budgets
count from the register nearest the mean clock arrival, and the SDC had
been read without parasitics, so another register was picked than on the
extracted layout. The route step now reads the SDC again on extracted wires
after detailed routing, repairs hold once more and routes the changed nets,
and the final step reads it on the extraction as sign-off does.

**SPEF syntax.** The first sign-off run stopped at
``parasitics/SS.spef line 21513, syntax error``. The names of the macro
clock nets kept the backslashes of the escaped instance names. They now
use plain characters.

**IR drop.** The next run failed with 1.35% on VDD and 1.20% on VSS, worst
at the register files, which draw 7.5 mW each by sign-off's count (Liberty's
6 mW and the 1.5 mW of the limits). Their current reaches the M6 pins through
the M5 straps over their M4 bars, and at the core's 5.4 um pitch a file had
one or two of them. The register files now get M5 straps at 1.08 um, which
brought the drop to 1.06% and 1.07%. Straps of 0.216 um at that pitch, tried
twice with different offsets, left one gcell at the lower register file's
pin corner a vertical track over at global route (on M5, then on M3), so the
layout keeps the 0.12 um straps.

The worst cells were then the macro clock buffers at the east end of the
rows west of the second register file column (27.7 um). Sign-off's
``ir/VDD.current.csv`` showed those rails reaching M5 at 12.37, 17.77 and
23.17 um and no further. The next core strap, at 28.57 um, fell inside the
register files' grid and was left out, so the last 5.2 um of each rail was
fed from one end. Reaching the row ends with the files' own grid is not
possible, because pdngen refuses a macro halo over rows (PDN-0008). The
lane's core M5 straps now start at an offset of 5.22 um, which puts one
0.4 um from those row ends, and the drop fell to 0.51%.

Open
----

* ``gatesim``: all 20 items, for example ``fail synth/test=workload: fails
  from ones: BENCH FAIL m_axis beat sent while core_rst_n is low (test
  workload, at 0.000 ns)``, in the top that the lane is tested through. Run 2
  read ``%Error: dde_merge.sv:483: Assertion failed in
  scheat_dde_tb.dut.u_merge.drain_in_slot`` there, and ``mutants`` failed
  with ``80 % (at least 85), 24 of 30 caught``. Both follow the top's
  testbench and RTL, which changed between the runs.
* ``record``: no row in ``runs/signoff.csv`` yet.

The lane is tested through the top's testbench, which also instantiates the
front end's ``fakeram_256x128``. ``signoff/dde_lane.toml`` has no
``[[macro]]`` entry with that model, so the bench does not build from it.
The first run used the repository's configuration and reported
``the bench does not build: %Error-MODMISSING: rtl/sram_256x128.sv:11:3:
Cannot find file containing module: 'fakeram_256x128'``. The later runs
used a copy of the configuration outside the repository with that entry
added and nothing else changed.

Checks of the flow
------------------

The route step stops on global-route overflow, on any router violation left
after detailed routing and on antenna violations, and the GDS merge stops on
a cell without a layout other than the platform's fake memories. Each was
seen to fail once:

====================================== ======================================================
bad input                              result
====================================== ======================================================
M5 supply straps over every macro      ``global route overflow: 5`` (lane), step stopped
M3 to M6 at 0.15                       ``global route overflow: 4`` (front end), step stopped
router report with one marker          ``route_violations`` returns 1
router log without its table           ``no congestion table in the global route's report``
DEF with an ``asap7sc7p5t_DFFHQNV2X``   ``cell asap7sc7p5t_DFFHQNV2X has no layout``, exit 1
====================================== ======================================================

The two procedures of ``flow/lib/checks.tcl`` were run on their bad inputs
in tclsh, and the GDS merge on a two-cell DEF, all outside the repository.

The antenna check could not be seen to fail, because ASAP7 has no antenna
rules and sign-off marks its own antenna check not applicable.

Signed off
----------

With the bench's resets falling just after power-up and the partitions'
benches running all ten tests, the whole run on the same layout passes and
its figures are recorded in ``runs/signoff.csv``::

    PASS  gatesim      20 of 20 items passed, 462 s
    PASS  ir           2 of 2 items passed, 500 s
    PASS  mutants      2 of 2 items passed, 537 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dde_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup slack 65.0 ps and hold slack 12.5 ps at sign-off, 58.0 mW on the
workload.

The run was repeated on commit 23bdac8 with the twelve-run testbench, on the
same layout, and passed again (``SIGNOFF PASS dde_lane: 27 passed``); its
figures replace the earlier ones in ``runs/signoff.csv``.
