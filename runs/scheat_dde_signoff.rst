Top-level sign-off
==================

.. image:: scheat_dde_route.png

The routed top (run 35 of ``README.rst``, after the changes below) with the four lanes and the front end as hardened blocks. In the
picture the lane scan is red, the output FIFO blue, the rest of the merge
green, the pass-through's registers orange and the register file purple.

First whole run
---------------

The first whole sign-off run of the top took 56 minutes, most of it in the
DRC deck's 140 windows. Twenty checks passed, among them slack (+54.4 ps
setup at SS, +12.4 ps hold), equivalence, gate-level simulation, mutants
and routing::

    FAIL  structure    5 of 6 items passed
    FAIL  crossings    1 of 2 items passed
    ERROR placement    3 of 4 items passed
    FAIL  grid         5 of 7 items passed
    ERROR ir           0 of 2 items passed
    FAIL  lvs          1 of 3 items passed
    FAIL  clocks       13 of 16 items passed
    FAIL  drc          2 of 64 items passed
    FAIL  levels       0 of 2 items passed
    SIGNOFF FAIL scheat_dde (not signed off): 20 passed

================== ========================================================= ==========================================
check              cause                                                     fix
================== ========================================================= ==========================================
structure          ``apb_paddr[1:0]`` and ``apb_penable`` are unread          listed under ``[[allow]]`` with the reason
crossings          no ``[[crossing]]`` entry at the top                       synchronizers, resets and held words listed
placement          the timer's placement check stopped on a row missing       front end at 17.28 um, on the row grid
                   across the die: the front end's halo ended part way up
                   a row, and the tapper dropped the rows it cut
grid, ir           no supply source                                           bump points on the M8 and M9 mesh
lvs, drc           the mirrored lanes were streamed off their places: the     LEF paths resolved; streaming now fails on
                   GDS step took the blocks' LEF paths from the DEF's folder  a block out of the die or overlapping
clocks             output FIFO's port registers 73 ps after the mean          floorplan boxes dissolved after global
                   (limit 45.5 ps): its box kept the tree's buffers out       placement
levels             the partitions' reports were not found                     ``report`` named for each block
================== ========================================================= ==========================================

The DRC markers (ACTIVE, GATE and the rest, 16,709 and more) all lay where
the misplaced lanes overlapped the south strip.

Second run, without DRC
-----------------------

On the layout with those fixes, every check but DRC, bench, coverage,
mutants and gate-level simulation ran (16 minutes): 20 passed, LVS
included, and two failed::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_passthru.stage_south[200]$_DFF_P_/D 0.3595 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 14.176 % (at most 2), 99.2 mV at _39164_ (158.274, 250.29)
            fail drop/VSS: 10.167 % (at most 2), 71.2 mV at u_lane0 (161.424, 200.313)

Each pass-through wire has about 3.5 kOhm, since it jogs round the spine's
M7 traffic, and its inverter drives 30 to 46 fF. The inverters are now
INVx11 in place of INVx6, and the worst pass-through pin has 282 ps against
320 ps.

IR drop
-------

The top draws 302.7 mW at the workload (each lane 58.0 mW and the front end
44.2 mW by their own runs), 3.1 W/mm2 over the die and 4.6 W/mm2 over a
lane. The drop is judged from the bumps to each block's supply pins.

============================================================= ========= =========
supply mesh and sources                                        VDD       VSS
============================================================= ========= =========
M8 and M9 1.6 um straps every 40 um, one point a bump           14.2%     10.2%
the same every 20 um over the whole die, 16 um pads             7.8%      8.0%
2.0 um straps every 10 um, 16 um pads                           5.8%      6.7%
M7 every 5.4 um on the lanes' centre line, denser strips        2.50%     2.62%
(fifth run, below)
============================================================= ========= =========

The worst node is a lane's supply pin, or the north strip's rails, where
the 513 pass-through drivers sit. The deck allows M8 and M9 no wider than
2 um, and sign-off counts M9 at about 0.4 ohm a square, so the lanes'
current crosses many squares of thin metal between the bumps and the M7
straps. Three meshes were tried, each judged by sign-off's IR check alone on
the routed top. The best, 5.8% and 6.7%, stayed open against the top's 2%.
This reading of the cause was wrong: the fifth run below found it in the
lanes' own pins and in the edge strips.

Third run, whole
----------------

The third whole run (36 minutes) passed every check but two: IR drop, on the
pending list, and DRC, which sampled 203 of the die's 1,014 windows::

    OPEN  ir           0 of 2 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 1562 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (34.18, 238.27) in scheat_dde, ...
    PASS  levels       2 of 2 items passed
    SIGNOFF FAIL scheat_dde (not signed off): 27 passed; failed: drc; open: ir

Every marker lay on the front end's RAMs, on the generated M4 to M5 vias
that join the RAMs' 0.096 um supply bars to the M5 straps: their M4 pads
took the bar's height, four times M4's width. The front end's own run had
sampled other windows. Those vias were made arrays of the technology's
single-cut via, the front end's whole run passed again (IR drop 0.64%), and
the top's GDS was streamed again from it. The fourth whole run, on commit
1f7f513, gave the same verdict with the same 1,562 markers: the arrays' M4
pads still span the bar's 0.096 um, so M4.W.3 stays on the pending list::

    OPEN  ir           0 of 2 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 1562 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (34.18, 238.27) in scheat_dde, ...
    PASS  levels       2 of 2 items passed
    SIGNOFF FAIL scheat_dde (not signed off): 27 passed; failed: drc; open: ir

The next step is a via whose M4 pad is an odd multiple of M4's width, or
supply bars joined from M5 with pads no taller than the cut's enclosure.

Fifth run: where the drop was, and the RAM vias
-----------------------------------------------

The fourth run's voltage and current files (``ir/NET.voltage.csv`` and
``NET.current.csv``) showed two places, neither of them the M8 and M9 mesh.

First, sign-off draws each partition's whole current at one node per supply
pin shape, in the middle of the pin, so on the partition's vertical centre
line. Each lane M6 pin (0.288 um) took about 4.9 mA there, and the nearest
top M7 strap stood 6.3 um away: 3.4 mA over 6.3 um of the lane's own pin is
28 mV of the 41 mV read at every lane. Second, the top's own worst cells sat
in the north strip over the west lanes, where the pass-through's flops and
INVx11 drivers draw 4.2 mW in a band 5 um tall. Each M3 strap there reached
M6 through one single-cut stack (41 ohm), and one stack carried 0.66 mA.

Experiments on the fourth run's layout, with the same power and bumps, gave
(drop on VDD / VSS, worst anywhere, and worst of the top's own cells):

=========================================================== ============= ================
top grid                                                     worst         top's own cells
=========================================================== ============= ================
as run (M3 10.8 um, M7 21.6 um)                              5.85 / 6.69%  39 / 45 mV
M3 every 2.7 um, M7 every 10.8 um on the west lanes' centre  3.28 / 2.92%  14 / 15 mV
the same with M7 every 5.4 um                                2.94 / 2.72%  12 / 12 mV
M7 every 5.4 um, M3 5.4 um, lanes' pins cut into pieces      2.35 / 2.54%  16 / 18 mV
=========================================================== ============= ================

Extra M3 straps cannot stand over the pass-through's cells, which the
placement's layer check rejects, and at 2.7 um one flop fits between two of
them. So the strips got an M3 pair every 5.4 um and a second M6 strap of
each net, the pass-through stages spread over ten rows (five for the
inverters) instead of six and three, and the M7 straps went to 5.4 um, 0.608
um wide, with a VSS and VDD pair astride the lanes' centre line. Both lane
columns had to share that line, so the east column moved 1.944 um east; that
left the east strip 13.99 um wide after the halo, its rows went, and the
floorplan check failed it as a 15.07 um plain channel (run 34). Both columns
then moved 0.972 um west instead (run 35).

The RAM vias' M4 pads were cut from 0.096 um to 0.072 um, three M4 widths,
inside the bar and on the M4 grid. The front end's whole run passed again
(setup +38.5 ps, hold +13.0 ps, drop 0.64%), and a DRC of the whole front-end
GDS with the deck's M4 width, spacing and V4 enclosure rules found nothing.

The fifth whole run, on commit 2e7a00b (60 minutes, 38 of them in DRC), gave::

    PASS  drc          3 of 3 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.5001 % (at most 2), 17.5 mV at u_lane2 (300.834, 200.697)
            fail drop/VSS: 2.6179 % (at most 2), 18.3 mV at u_lane3 (300.834, 52.947)
    PASS  levels       2 of 2 items passed
    SIGNOFF OPEN scheat_dde (not signed off): 28 passed; open: ir

Both worst nodes are the east lanes' pin middles, farther from a bump column
than the west lanes' (14 um against 5). The top's own cells read at most
13.5 mV on VDD and 13.7 mV on VSS (1.92% and 1.95%). Cutting the partitions'
pins into 5.4 um pieces in a copy of their LEF, so that their current enters
along the pins as their cells draw it, gives 1.32% and 1.47% on the same
layout, power and bumps (``scripts/top_ir.py``); with the pins whole the same
script reads 2.46% and 2.59%, close to sign-off's figures. The drop that
remains over 2% is the partition's own pin resistance between the top's vias
and the point where sign-off draws the current. The pending row now gives
that as a fault of the command, with ``scripts/top_ir.py`` standing in.

====================== ================= ================= =================
fifth run              func SS / FF (ps) shift SS / FF     power, drop
====================== ================= ================= =================
setup                  +44.6 / +272.3    +376.8 / +621.3   303.9 mW
hold                   +36.3 / +14.4     +36.3 / +14.4     2.50% / 2.62%
====================== ================= ================= =================

Port skew is 39.7 ps (19.4 ps before), within the clocks check.

Flat timing
-----------

Flat timing of the routed top (fifth run) with the partitions' sign-off
netlists and parasitics, each lane copy read by its instance path, passes in
both modes at both corners. The worst setup path of the whole die is inside
the front end:

====== ====== =========== ========= =====================================================
mode   corner setup (ps)  hold (ps) worst path between partitions (setup / hold, ps)
====== ====== =========== ========= =====================================================
func   SS     +37.6       +31.1     +93.2 / +222.6 (front end's lane bus into lane 3)
func   FF     +268.8      +12.3     +465.0 / +101.2
shift  SS     +376.6      +31.1
shift  FF     +621.3      +12.3
====== ====== =========== ========= =====================================================

The partitions' port budgets hold less well than on the fourth run's layout.
Flat setup slack at a port falls short of the slack that the partition's own
run has there (60% of the period outside) on 150 front-end ports, by up to
54.4 ps (``lane_dmin[41]``), and on 143 and 233 ports of lanes 2 and 3, by up
to 77.0 ps (``drain_ready``); on the fourth run's layout every lane port kept
2.0 ps and the front end missed by 3.9 ps at most. The lane bus into lane 3
lost 87 ps against the fourth run (+180.1 ps). Flat slack at every partition
port is still at least +77.3 ps at SS, more than the 39.5 ps that B0 takes
from the period. The cause is not yet traced; the top's M7 straps, now every
5.4 um, take about a quarter of its M7 tracks, and the top's own repair sees
these paths with more than its 30 ps margin.

Sixth run: the drop, the port budgets and the clean build
---------------------------------------------------------

The drop
~~~~~~~~

The fifth run's files put its worst nodes at the east lanes' pin middles,
where sign-off draws their current. The west lanes drew theirs there too and
passed. Their centre line (x = 160.45 um) lay 2.6 um from a VSS bump column
and 6.2 um from a VDD one, and the east lanes' line (300.83 um) 17.8 and 14.2
um, because the M9 pairs stood every 10 um with bumps on every fourth, and
the lane columns stand 140.38 um apart, three and a half bump pitches. So the
excess followed the top's bump plan, and the reason given in the pending row
did not stand.

The M9 pairs now stand every 8.774 um, a sixteenth of the lane columns'
spacing, with a VSS and VDD pair 1.8 um either side of both centre lines, and
the bumps sit on every fourth pair (35.1 um apart across the die, 40 um down
it as before). ``scripts/bump_sources.py`` takes the column phase from the
lanes' placed centre lines and fails if any lane has no bump column within
2.5 um of its line. The feed has 550 points a net instead of 500. Sign-off's
``ir`` check alone (``--only ir``) on the routed top, with the fifth run's
partitions and power, read:

=============================================== ================ ================ ===================================
top grid                                        VDD              VSS              worst node
=============================================== ================ ================ ===================================
fifth run (M9 pairs every 10 um, bumps 40 um)   2.50% (17.5 mV)  2.62% (18.3 mV)  east lanes' pin middles
M9 pairs astride both lane columns, bumps 35.1  1.66% (11.6 mV)  1.67% (11.7 mV)  a spine clock buffer (VDD), a
um                                                                                north-strip cell (VSS)
=============================================== ================ ================ ===================================

The worst nodes are now the top's own cells, so this was the one attempt
made. The lanes' 0.288 um M6 pins were left as they are: with an M7 pair
0.46 um either side of the pin middle, the current leaves the pin almost
where it is drawn. The power was read at sign-off's power corner (TT): a
lane's 58.0 mW is 44.4 mW of macros, 3.4 mW of clock and 0.78 mW of
leakage, so LVT leakage off the critical paths could take off less than 1
mW a lane. Note that the macros' 44.4 mW holds the RAM models' own Liberty
power (30.4 mW) with the specification's IR figure (14 mW) added to it, as
the limits' per-macro figure is counted on top of each instance's power.
``scripts/rail_drop.py`` adds the top's drop to the worst partition's on each
rail against the specification's 3%. ``scripts/top_ir.py`` still runs in
``make checks`` as a second view of the same grid, with the partitions'
current spread along their pins.

The port budgets
~~~~~~~~~~~~~~~~

The worst port of the fifth run, ``u_lane3/in_wdata[33]``, was read flat path
by path. The front end took 232 ps from its clock pin to its output pin (a
flop, an INVx1 driving 11.9 fF at 152 ps of slew, the output buffer), the
top 352 ps and lane 3 113 ps (input buffer and a hold buffer). The top's
part ran 270 um east along the spine through nine BUFx2 to BUFx4 repeaters
about 30 um apart. Its route is straight on M6 from the front end to above
lane 3 (no detour round the M7 straps, which it never meets until it turns
down to the pin), so the wire itself was not at fault but its buffering was.
The top's repair times such a path with the partitions' real delays, which
lie well inside their budgets, and so it stopped at its 30 ps margin while
the top's part was well over its 60% share.

The top now repairs with 200 ps in hand. Placement alone, on the same
global placement, read (worst slack through each group of partition pins,
partitions by their views):

==================================== ============= ==============
pins                                 30 ps margin  200 ps margin
==================================== ============= ==============
lane bus into lane 3                 +130.9        +209.0
lane bus into lane 2                 +139.6        +217.9
``drain_ready`` of the lanes         +112.3        +204.6
``tot_valid`` of the lanes           +186.9        +248.7
front end's descriptor outputs       +174.5        +234.9
top buffers                          9,370         9,224
==================================== ============= ==============

Two other settings, tried on the same placement, did little: replanning
every net's buffers in repair (``-pre_placement``: +138.0 on the lane bus)
and wire estimates from M4 and M5 (+103.2). The budgets themselves went from
a blanket 60% of the period to one figure per interface in ns, derived for
B0 in the partition interfaces document (section *Port budgets*). The
partitions were closed again on them. Their new repairs crowded one gcell
each: the mouth of the east result RAM's pin channel in the lane (one M3
track over; M3 now takes a 0.20 reserve) and the front end's east edge in
front of the lane bus's first pins (one M5 track; M5 0.10). The flat timing
script now fails where the top's part of a path takes more than its budget
leaves it.

On the clean build of commit 8c95b0c (run record *Sign-off from a clean
checkout*) every partition port keeps its budget flat, in both modes at both
corners. The least setup margins (flat slack less the partition's own):

================= ================ ================ ===============================
copy              fifth run (60%)  8c95b0c          worst port
================= ================ ================ ===============================
``u_front``       -54.4 ps         +44.4 ps         ``scan_out[0]``
``u_lane0``       -55.2 ps         +64.8 ps         ``scan_out[1]``
``u_lane1``       -27.5 ps         +66.4 ps         ``scan_out[0]``
``u_lane2``       -73.6 ps         +85.9 ps         ``in_wdata[39]``
``u_lane3``       -77.0 ps         +93.9 ps         ``in_wdata[87]``
================= ================ ================ ===============================

Per interface, at SS in func, the worst partition share and the worst top
share of that build against each budget, and what the partition's share
leaves at B0 (844.6 ps less the budget):

====================== ======== ================ ================ ===============
interface              budget   partition share  top share        partition's
                                at A0, worst     at A0, worst     margin at B0
====================== ======== ================ ================ ===============
lane bus, front out    0.58 ns  244.4 ps         481.7 ps         +20.2 ps
lane bus, lane in      0.58 ns  200.0 ps         494.1 ps         +64.6 ps
credits, lane out      0.56 ns  171.4 ps         437.3 ps         +113.2 ps
totals                 0.56 ns  223.2 ps         413.5 ps         +61.4 ps
drain ready            0.62 ns  147.9 ps         484.6 ps         +76.7 ps
drain beats            0.56 ns  163.3 ps         492.8 ps         +121.3 ps
drain data             0.54 ns  208.0 ps         390.8 ps         +96.6 ps
page input             0.56 ns  244.7 ps         479.1 ps         +39.9 ps
page events            0.50 ns  247.7 ps         421.6 ps         +96.9 ps
front end scan out     0.60 ns  225.7 ps         555.5 ps         +18.9 ps
====================== ======== ================ ================ ===============

A share here is read from the slacks: the partition's share is the period
less the setup uncertainty, the budget and the partition's own slack, and
the top's share is the budget less the flat margin. The top's share of a
path between partitions counts the other partition's register path too.

