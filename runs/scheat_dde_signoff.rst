Top-level sign-off
==================

.. image:: scheat_dde_route.png

The routed top (runs 27 to 31 of ``top_route.rst``, then the changes
below) with the four lanes and the front end as hardened blocks. In the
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
============================================================= ========= =========

The worst node is a lane's supply pin, or the north strip's rails, where
the 513 pass-through drivers sit. The deck allows M8 and M9 no wider than
2 um, and sign-off counts M9 at about 0.4 ohm a square, so the lanes'
current crosses many squares of thin metal between the bumps and the M7
straps. Three meshes were tried, each judged by sign-off's IR check alone on
the routed top. The best, 5.8% and 6.7%, stays open against the top's 2%.
Closing it needs a thicker supply path than the kit's M8 and M9 give, or
bumps closer together over the lanes, or less power in the lanes.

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

Flat timing
-----------

Flat timing of the routed top with the partitions' sign-off netlists and
parasitics, each lane copy read by its instance path, passes in both modes
at both corners:

====== ====== =========== ========= =====================================================
mode   corner setup (ps)  hold (ps) worst path between partitions (setup / hold, ps)
====== ====== =========== ========= =====================================================
func   SS     +37.6       +31.1     +180.1 / +195.4 (front end's lane bus into lane 3)
func   FF     +275.2      +12.3     +491.9 / +86.0
shift  SS     +421.4      +31.1
shift  FF     +686.6      +12.3
====== ====== =========== ========= =====================================================

Against the partitions' own runs, every lane port keeps at least 2.0 ps of
its budgeted slack flat. The front end has three ports below it, by at most
3.9 ps (``scan_out[0]`` for setup at SS, ``pg_count[31]`` for hold at SS),
with +107.3 ps and +73.4 ps of slack left flat.
