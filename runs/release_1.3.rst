Release 1.3
===========

Release 1.3 is commit c4c5e2a. It adds D0, C0 with spare-cell islands at
every level, and D1, the register change of the interface document made in
metal alone on D0's top (run record *D0 spare cells and the D1 change*).
A0, B0 and C0 are as released in 1.2.

The release run
---------------

A fresh clone of commit c4c5e2a, with ``build/`` a link to a new, empty
folder, first built every level of every revision from synthesis to GDS
(``make layout-sums d1-synth``, 03:33 to 03:53 on 2026-12-27, layout steps
at 8 threads), and then ran ``make signoff RELEASE_BARS=1
REVISIONS="d0 d1" SIGNOFF_JOBS=14`` on that build: the four D0 and D1
configurations run whole once with the release bars, the layout sums of
A0, B0 and C0 against release 1.2's list, and ``make checks-d0`` and
``make checks-d1``. It took 113 minutes (03:54 to 05:47), and every configuration ran
whatever the one before gave.

``build/release/verdicts.txt``::

    dde_lane_d0: SIGNOFF PASS dde_lane_d0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    dde_front_d0: SIGNOFF PASS dde_front_d0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    scheat_dde_d0: SIGNOFF PASS scheat_dde_d0: 31 passed; not applicable: antenna, rebuilt, faults
    scheat_dde_d1: SIGNOFF PASS scheat_dde_d1: 31 passed; not applicable: antenna, rebuilt, faults

Table (``runs/release_verdicts_1.3.rst``, by ``scripts/release_table.py
--release-bars``, setup at SS and hold at FF in func, power in mW, drop an
estimate):

============= ======== ============ ====== ============= ===== =======
configuration revision verdict      passed setup / hold  power IR drop
============= ======== ============ ====== ============= ===== =======
dde_lane_d0   D0       SIGNOFF PASS 29     +17.6 / +12.0 62.0  0.55%
dde_front_d0  D0       SIGNOFF PASS 29     +12.8 / +12.6 47.1  0.87%
scheat_dde_d0 D0       SIGNOFF PASS 31     +25.7 / +12.9 323.4 1.95%
scheat_dde_d1 D1       SIGNOFF PASS 31     +25.5 / +12.9 323.4 1.95%
============= ======== ============ ====== ============= ===== =======

Every figure equals the development build's runs with ``--record``, and
each run's record check passed against ``runs/signoff.csv``.

The clone stood outside the folder that holds the locked limits, so the
partitions' runs read ``lock`` as not applicable, with nothing compared.
That folder was linked in before the tops' runs, which passed ``lock``, and
``--only lock`` on the two partition configurations in the same clone then
passed too (1 of 1 items each).

Layouts
-------

``make layout-sums`` in the release run compared every final DEF, GDS and
netlist with release 1.2's list (``runs/layout_sums_1.2.txt``): A0, B0 and
C0 27 of 27 equal, D0 and D1 12 new. The D0 and D1 sums equal those of
the development build in which their sign-off runs with ``--record`` were
made. The full list is ``runs/layout_sums_1.3.txt``. So release 1.2's
sign-off runs stand for A0, B0 and C0, whose layouts are unchanged, and
release 1.3's runs are those of D0 and D1.

Own checks
----------

``make checks-d0`` and ``make checks-d1`` ran after the sign-off runs,
every check whatever the one before gave:

=============================== ======================================= =======================================
check                           D0                                      D1 (top, on D0's partitions)
=============================== ======================================= =======================================
floorplan and scan targets      lane FAIL: utilization 0.501 against    PASS
                                0.47 and the 3 points allowed; front
                                end and top PASS
clock slew and skew             PASS                                    PASS
flat timing at 833.3 ps         PASS: func +14.0 / +12.6 ps (SS / FF),  PASS: the same figures
                                shift +555.4 / +12.6 ps; every port
                                within its budget, least hold margin
                                +0.5 ps (``u_front/s_axis_tdata[175]``)
four-state reset, routed        PASS                                    PASS (with ``DDE_REV_D1``)
netlists
scan shift                      PASS: 16 chains, 38,515 flops           PASS
top drop, rails                 PASS: top 1.24% / 1.42%, rails 2.43% /  PASS: the same figures
                                2.82% (VDD / VSS, estimates)
=============================== ======================================= =======================================

So ``make signoff`` ended with exit 2, on the D0 lane's utilization alone.

Hand-off
--------

``make handoff`` on the same build (06:05 to 06:15) wrote every revision's
views, D1's top beside D0's partitions, and read every SDC back on the
hand-off views alone: A0 to D0 36 sessions each and D1 12, every slack
0.00 ps from the flow's constraints (``hand-off SDC check A0`` to ``D1:
PASS``), and every level's Liberty views in corner
order (FF/SS 0.52 to 0.65; D1's partitions are D0's and are checked with
D0).

CI
--

CI passed at commit c4c5e2a in a fresh clone with an emptied environment
and an empty ``HOME`` (``.ci/run``: 14 passed, 0 failed, about 17 minutes
beside the release run), the D1 bench among its steps.
