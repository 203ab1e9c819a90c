Release 1.3.1
=============

Release 1.3.1 is commit b0fd151. It changes the D0 lane alone: its spare
islands take the smallest ASAP7 footprint of each kind, 16 islands at a
30 um pitch, so that the lane meets the utilization that release 1.3
missed (run record *D0 lane spares within the floorplan's utilization*).
The top's D0 and D1 GDS hold the new lane. A0, B0 and C0 are as released
in 1.2; the front end's D0 layout and the DEFs and netlists of D0's and
D1's tops are as released in 1.3.

The release run
---------------

A fresh clone of commit b0fd151, with ``build/`` a link to a new, empty
folder, first built every level of every revision from synthesis to GDS
(``make layout-sums d1-synth``, 06:50 to 07:02 on 2026-12-27, layout steps
at 8 threads), and then ran ``make signoff RELEASE_BARS=1 REVISIONS="d0
d1" SIGNOFF_JOBS=14`` on that build: the four D0 and D1 configurations run
whole once with the release bars, the layout sums of A0, B0 and C0 against
release 1.2's list, and ``make checks-d0`` and ``make checks-d1``. It took
105 minutes (07:02 to 08:47) and ended with exit 0. The clone stood beside
a link to the folder of the locked limits, so every run read ``lock``.

``build/release/verdicts.txt``::

    dde_lane_d0: SIGNOFF PASS dde_lane_d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    dde_front_d0: SIGNOFF PASS dde_front_d0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    scheat_dde_d0: SIGNOFF PASS scheat_dde_d0: 31 passed; not applicable: antenna, rebuilt, faults
    scheat_dde_d1: SIGNOFF PASS scheat_dde_d1: 31 passed; not applicable: antenna, rebuilt, faults

Table (``runs/release_verdicts_1.3.1.rst``, by ``scripts/release_table.py
--release-bars``, setup at SS and hold at FF in func, power in mW, drop an
estimate):

============= ======== ============ ====== ============= ===== =======
configuration revision verdict      passed setup / hold  power IR drop
============= ======== ============ ====== ============= ===== =======
dde_lane_d0   D0       SIGNOFF PASS 30     +17.3 / +12.0 62.0  0.47%
dde_front_d0  D0       SIGNOFF PASS 30     +12.8 / +12.6 47.1  0.87%
scheat_dde_d0 D0       SIGNOFF PASS 31     +25.7 / +12.9 323.4 1.95%
scheat_dde_d1 D1       SIGNOFF PASS 31     +25.5 / +12.9 323.4 1.95%
============= ======== ============ ====== ============= ===== =======

Sign-off's frozen figures: lane 224 cells added, 0 resized, 0 moved, 21
nets with new wiring; front end 294, 0, 0 and 34; D0 top 644, 0, 0 and
66; D1 top 0, 0, 0 and 18. Each run's record check passed against
``runs/signoff.csv``: the lane's D0 rows were written by the development
build's run with ``--record`` at this commit, and equal this run's; the
front end's and the tops' rows are release 1.3's runs', which this run's
figures meet within sign-off's 2% (the tops' power 323.43 mW in both).

Layouts
-------

``make layout-sums`` in the release run compared every final DEF, GDS and
netlist with release 1.2's list: A0, B0 and C0 27 of 27 equal, D0 and D1
12 new. Against release 1.3's list (``runs/layout_sums_1.3.txt``), 34 of
39 are equal; the five that differ are the lane's D0 DEF, GDS and
netlist, and the GDS of D0's and D1's tops, which hold the lane. Those
five equal the development build's, in which the lane's run with
``--record`` was made. The full list is ``runs/layout_sums_1.3.1.txt``.
So release 1.2's sign-off runs stand for A0, B0 and C0, and this release's
runs are those of D0 and D1.

Own checks
----------

``make checks-d0`` and ``make checks-d1`` ran after the sign-off runs,
every check whatever the one before gave, and both passed:

=============================== ======================================= =======================================
check                           D0                                      D1 (top, on D0's partitions)
=============================== ======================================= =======================================
floorplan and scan targets      PASS: lane utilization 0.4998 against   PASS
                                0.47 with 0.03 allowed, front end
                                0.5105 against 0.50, top 0.2090
clock slew and skew             PASS                                    PASS
flat timing at 833.3 ps         PASS: func +14.0 / +12.6 ps (SS / FF),  PASS: the same func figures
                                shift +555.4 / +12.6 ps; every port
                                within its budget, least hold margins
                                +0.7 ps (``u_front/s_axis_tdata[175]``
                                at FF) and +1.3 ps
                                (``u_lane0/tot_first`` at SS)
four-state reset, routed        PASS                                    PASS (with ``DDE_REV_D1``)
netlists
scan shift                      PASS: 16 chains, 38,515 flops           PASS
top drop, rails                 PASS: top 1.24% / 1.42%, rails 2.43% /  PASS: the same figures
                                2.82% (VDD / VSS, estimates)
=============================== ======================================= =======================================

At release 1.3 the same check read +0.5 ps at
``u_front/s_axis_tdata[175]``, and ``u_lane0``'s least hold margin at SS
was +8.9 ps at ``tot_sum[0]``. The front end's and the top's layouts are
unchanged, so the change comes with the lane's new layout and extraction
(the lane's rerouted nets, and its clock pin as the top's tree sees it);
the paths were not traced further. ``tot_first`` is the port where a trial
on the flow's own extraction read a 3.9 ps miss at C0 (README, open
items).

Hand-off
--------

``make handoff`` on the same build (08:48 to 09:09, exit 0) wrote every
revision's views, D1's top beside D0's partitions, and read every SDC
back on the hand-off views alone: 78 level, mode and corner sessions (18
each for A0 to D0, 6 for D1), every setup and hold slack 0.00 ps from the
flow's constraints (``hand-off SDC check A0`` to ``D1: PASS``), and every
level's Liberty views in corner order (FF/SS 0.52 to 0.65; D1's
partitions are D0's and are checked with D0).

CI
--

CI passed at commit a6fac34, which differs from the release commit only in
run records, the README and ``.ci/run``, in a fresh clone with an emptied
environment (a bare ``PATH`` of the system's folders) and an empty
``HOME``: 14 passed, 0 failed, 10.5 minutes. With that bare ``PATH``
the machine's Python refused ``pip install`` (externally managed, PEP 668),
and ``.ci/run`` as it stood at the release commit stopped there (a run at
commit 951deee, whose ``.ci/run`` is the release commit's); it now takes
pytest from apt in that case. CI was not run at b0fd151 itself.
