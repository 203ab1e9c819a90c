Release 1.4
===========

Release 1.4 is commit 73b8daa. It changes no layout. D1's RTL and
testbench changes move out of the frozen files into patches that make
applies to a copy, the README is shortened and the release narratives move
to the release notes, and the cause of D0's moved lane margins is traced
(run record *D0 lane margins and drop between releases 1.3 and 1.3.1*).

D1 as patches on a copy
-----------------------

Up to release 1.3.1, ``rtl/dde_regs.sv``, ``rtl/scheat_dde.sv``,
``tb/scheat_dde_tb.sv`` and ``tb/xcheck/xcheck_tb.sv`` selected D1 with the
define ``DDE_REV_D1``. Now ``rtl/`` and ``tb/`` hold release 1.2's content
(``git diff a38c406 -- rtl tb`` prints nothing), and D1 is two patches:
``eco/d1_rtl.patch`` (ID 0x0DDE0002, and the page event held off when the
error event is high) and ``eco/d1_tests.patch`` (the directed PAGE_COUNT
and ERROR_COUNT checks, the swept counter writes, the register test's good
page count, and the ID in both benches). ``make d1-src`` copies ``rtl/``
and ``tb/`` to ``build/d1/src`` and applies both with ``patch -p1
--fuzz=0``. D1's design file, its synthesis for the equivalence check, its
configuration (bench and macro models), the four-state check of its routed
netlists in ``make checks-d1`` and the D1 bench in ``make test`` read that
copy.

The stage fails on a patch that no longer fits. Seen once each on a
development build, with ``eco/d1_rtl.patch`` edited to stand for a stale
patch:

* hunk header moved by 7 lines: ``Hunk #1 succeeded at 397 (offset 7
  lines).`` then ``eco/d1_rtl.patch is stale: it applies only with an
  offset`` and make stopped;
* context line changed: ``Hunk #1 FAILED at 397.`` then
  ``eco/d1_rtl.patch does not apply to rtl/ and tb/`` and make stopped.

The D1 netlist synthesized from the copy, with no define, is byte for byte
the one built with the define at release 1.3.1 (sha256 6003313a...), so the
metal-only stage had nothing new to do, and D1's DEF, GDS and netlist are
release 1.3.1's (below).

The release run
---------------

A fresh clone of commit 73b8daa, with ``build/`` a link to a new, empty
folder, built every level of every revision from synthesis to GDS (``make
layout-sums d1-synth``, 10:25 to 10:38 on 2026-12-27, layout steps at 8
threads) and then ran ``make signoff RELEASE_BARS=1 REVISIONS="d1"
SIGNOFF_JOBS=14``: D1's configuration and the D0 partitions' that it reads,
each run whole once with the release bars, the layout sums of every
revision against release 1.3.1's list, and ``make checks-d1``.
It took 67 minutes (10:38 to 11:45) and ended with exit 0. The clone stood
beside a link to the folder of the locked limits, so every run read
``lock``.

``build/release/verdicts.txt``::

    dde_lane_d0: SIGNOFF PASS dde_lane_d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    dde_front_d0: SIGNOFF PASS dde_front_d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    scheat_dde_d1: SIGNOFF PASS scheat_dde_d1: 31 passed; not applicable: antenna, rebuilt, faults

Table (``runs/release_verdicts_1.4.rst``, by ``scripts/release_table.py
--release-bars --configs``, setup at SS and hold at FF in func, power in mW,
drop an estimate):

============= ======== ============ ====== ============= ===== =======
configuration revision verdict      passed setup / hold  power IR drop
============= ======== ============ ====== ============= ===== =======
dde_lane_d0   D0       SIGNOFF PASS 30     +17.3 / +12.0 62.0  0.47%
dde_front_d0  D0       SIGNOFF PASS 30     +12.8 / +12.6 47.1  0.87%
scheat_dde_d1 D1       SIGNOFF PASS 31     +25.5 / +12.9 323.4 1.95%
============= ======== ============ ====== ============= ===== =======

These equal release 1.3.1's. Sign-off's frozen figures are also as at
1.3.1: lane 224 cells added, 0 resized, 0 moved, 21 nets with new wiring;
front end 294, 0, 0 and 34; D1 top 0, 0, 0 and 18. The D1 run's bench,
coverage, mutants (29 of 30 and 19 of 20 caught) and gate-level
simulation ran on the patched copy. Each run's record check passed against
``runs/signoff.csv``.

Layouts
-------

``make layout-sums`` compared every final DEF, GDS and netlist with release
1.3.1's list (``runs/layout_sums_1.3.1.txt``): 39 of 39 equal, A0 to D1.
The full list is ``runs/layout_sums_1.4.txt``. So the sign-off runs of
releases 1.2 (A0 to C0) and 1.3.1 (D0) stand for this release, and its own
runs are D1's and the D0 partitions' that D1's top reads.

Own checks
----------

``make checks-d1`` ran after the sign-off runs and passed: the floorplan
and scan targets (top utilization 0.2090), clock slew and skew, flat timing
at 833.3 ps (func +14.0 / +12.6 ps at SS / FF, shift +555.4 / +12.6 ps,
every port within its budget, least hold margins +0.7 ps at
``u_front/s_axis_tdata[175]`` at FF and +1.3 ps at ``u_lane0/tot_first`` at
SS), the four-state reset on the routed netlists with D1's patched bench,
the scan shift over 16 chains and 38,515 flops, the top's drop (1.24% /
1.42%) and the rails through the levels (2.43% / 2.82%, estimates). D0's
own checks were not run again, since its layouts equal release 1.3.1's,
where ``make checks-d0`` passed.

Hand-off
--------

``make handoff`` on the same build (11:45 to 12:08, exit 0) wrote every
revision's views and read every SDC back on the hand-off views alone: 36
sessions each for A0 to D0 and 12 for D1, as the check counts them, every
setup and hold slack within 0.00 ps of the flow's constraints (``hand-off
SDC check A0`` to ``D1: PASS``), and every level's Liberty views in corner
order (FF/SS 0.52 to 0.65, D1's top 0.54 to 0.64).

CI
--

CI passed at the release commit 73b8daa itself, in a fresh clone with an
emptied environment (a bare ``PATH`` of the system's folders) and an empty
``HOME``: 15 passed, 0 failed, 668 s. The new step ``d1_src`` applies the
patches before the D1 bench.

Not done
--------

The B0 lane's frozen and goals rows were run again (``--only
frozen,goals``, signoff 1.6d) and stopped as before, 'frozen.start is the
final layout itself'. A0, B0, C0 and D0 were not signed off again, since
their layouts equal the releases whose runs stand for them.
