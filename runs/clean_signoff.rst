Sign-off from a clean checkout
==============================

``make signoff`` was run from fresh clones of the repository with an empty
``build/`` (a link to a new folder), on eight CPUs and eight threads, with
``SIGNOFF_FLAGS=--record`` so that ``runs/signoff.csv`` comes from these
runs. The flow rebuilt every level from synthesis to GDS before the sign-off
runs. Layouts repeat exactly: both clean builds gave byte-identical
partition DEFs, and the lane's synthesis repeated its netlist in a third
run.

First run, commit a33fdb1
-------------------------

The whole command took 82.5 minutes, of which the top's sign-off run took
56, most of them in DRC.

================ ============== =========================================================
level            verdict        what failed
================ ============== =========================================================
``dde_lane``     SIGNOFF PASS   nothing: 28 checks passed
``dde_front``    SIGNOFF PASS   nothing: 28 checks passed
``scheat_dde``   SIGNOFF FAIL   electrical, one pin of one pass-through bit over the slew
                                limit; 28 checks passed, DRC, LVS and IR drop among them
================ ============== =========================================================

The top's report read::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_passthru.stage_south[410]$_DFF_P_/D 0.3495 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst u_passthru.stage_south[410]$_DFF_P_/D 0.3267 ns (at most 0.32)

and the same in shift and at TT. Since ``make signoff`` stops at a failed
level, ``make checks`` did not run in this build.

Each pass-through bit is an INVx11 driving about 250 um of M7 from the north
strip to the second stage in the south strip, and those wires are
dont_touch, since repair strung buffers along them before. The wire of bit
410 left M7 for 35 um of M5 and 11 um of M3 where it crossed the spine, and
our extraction read 302 ps at its far end, against sign-off's 349.5 ps.
Sign-off's figure was 16% above ours on that wire. Five more bits read
between 257 and 275 ps here.

The fix is in the routed database's ECO stage (``flow/lib/run_eco.tcl``): a
kept net whose far end reads over 256 ps, 80% of the limit, gets one
BUFx8 half way to its load. repair_design with that much slew in hand was
tried first and put 2,894 buffers on 2,871 nets, most of them never near
the limit, and the incremental route that followed overflowed. On the same
database the targeted stage added six buffers, all in the spine, and routed
with no violation. Setup and hold did not move (+94.6 ps and +14.1 ps in
the stage's own timing).

Second run, commit 8c95b0c
--------------------------

The same command on a fresh clone of commit 8c95b0c took 74.5 minutes and
ended with ``make checks``, all of which passed.

================ ============== ===================================================================
level            verdict        figures
================ ============== ===================================================================
``dde_lane``     SIGNOFF PASS   setup +73.2 ps (SS), hold +12.4 ps (FF), drop 0.51%, 58.1 mW
``dde_front``    SIGNOFF PASS   setup +36.9 ps, hold +12.6 ps, drop 0.80%, 44.6 mW
``scheat_dde``   SIGNOFF PASS   setup +101.5 ps, hold +12.9 ps, shift +555.5 / +12.9 ps, drop
                                1.50% (VDD) and 1.80% (VSS), 302.7 mW, DRC and LVS clean, 29 checks
================ ============== ===================================================================

The partitions' layouts and reports are those of the first run, byte for
byte. The top's differs by the six buffers, and its electrical check passed.
The project's own checks on this build:

========================================= ==================================================================
check                                     result
========================================= ==================================================================
floorplan and scan targets                PASS at every level
clock slew and boundary skew              PASS
flat timing (``scripts/flat_timing.py``)  PASS: func +36.8 ps setup at SS (inside the front end), +12.6 ps
                                          hold at FF; shift +555.4 / +12.6 ps; every partition port within
                                          its budget, least setup margin +44.4 ps (``u_front/scan_out[0]``)
four-state reset check                    PASS
scan shift, four-state                    PASS: 16 chains, 38,515 flops
top drop, pins spread                     PASS: 1.14% (VDD), 1.30% (VSS)
rail drop through the levels              PASS: 2.23% on VDD and 2.60% on VSS (top and front end), against
                                          3%
========================================= ==================================================================

Flat hold against the zero hold budget is 1.5 ps short at 36 of the front
end's page-input ports at FF (``s_axis_tdata[175]``, flat hold there +29.8
ps). The top's page input reaches the front end a little before the front
end's mean clock arrival, by the skew between the two levels' trees. Flat
hold holds, and the script notes this rather than failing on it; it stays on
the list of weaknesses in the README.

Netlist freeze is declared on this run. Its final databases are the A0
databases that the B0 ECO starts from.

Worst paths at macro pins
-------------------------

The memories have only a typical timing model, derated by 10% in the
constraints, so any slack through their pins is an estimate, and at the top
the partitions are hard macros timed on their own views. The table lists,
for each of A0's whole runs of release 1.0 (``make signoff`` at commit
4451380, whose layouts equal this run's byte for byte and whose figures are
the same), how many of the worst paths in sign-off's setup and hold reports
(five per path group) start or end at such a pin. No worst path at any
level starts or ends at a memory pin. At the top the path from the front
end's scan output to ``scan_out[9]`` is among the worst at TT and FF in
func and in shift, with at least +239 ps of slack.

.. include:: macro_paths_a0.rst
