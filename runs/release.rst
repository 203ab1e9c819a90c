Release 1.0
===========

Release 1.0 is commit 4451380, carrying both
revisions: A0 at 0.9091 ns (1.10 GHz) and B0 at 0.8696 ns (1.15 GHz). This
record holds the two runs made from that commit: ``make signoff`` from a
clean checkout, and ``make release``, which runs every configuration whole
again with ``--release``. The commit's RTL, constraints and flow are those
of the netlist freeze (commit 8c95b0c) and of the B0 configurations (commit
81d417c); what came between is documentation, the pending list's wording,
and two additions that judge and build nothing in the layouts: the
four-state reset check on the routed netlists and the ``release`` target.

make signoff from a clean checkout
----------------------------------

A fresh clone of commit 4451380, with ``build/`` a link to a new, empty
folder, ran ``make signoff SIGNOFF_JOBS=14``: every level from synthesis to
GDS on eight threads pinned to eight CPUs, the A0 sign-off runs, the B0
ECO, its views and the B0 sign-off runs on 14 cores, then ``make checks``
and ``make checks-b0``. It took 105.2 minutes and ended with exit 0. The
build repeated the netlist freeze's layouts byte for byte: the final DEF,
GDS and netlist of every level equal those of the clean build of commit
8c95b0c, and the B0 DEFs equal those of the B0 runs recorded in *B0 timing
ECO*. ``runs/signoff.csv`` was not renewed; each run's record check
compared its figures with the committed file and passed.

.. include:: release_verdicts.rst

Setup is the worst at SS and hold the worst at FF, in mode func; drop is the
worse of VDD and VSS. At the lane and the top, B0's frozen check stops with
'frozen.start is the final layout itself' and the ECO-share goals have no
figures to read, as the pending rows say. The top's B0 levels check reads
the lane's B0 verdict, OPEN, and stays open with it. Nothing else failed in
any run. Each B0 run notes that the design file's flow SDC names A0's func
constraints, which B0's main mode does not list (the B0 runs of *B0 timing
ECO* printed the same note): B0 is timed with its own func SDC at 869.6 ps,
and the note changes no verdict.

The project's own checks on the same build:

========================================= ================================== ==================================
check                                     A0 (``make checks``)               B0 (``make checks-b0``)
========================================= ================================== ==================================
floorplan and scan targets                PASS at every level                PASS at every level
clock slew and boundary skew              PASS                               PASS
flat timing, func, setup SS / hold FF     PASS, +36.8 / +12.6 ps             PASS, +16.3 / +12.6 ps
flat timing, shift                        +555.4 / +12.6 ps                  +555.4 / +12.6 ps
partition port budgets, least setup       +44.4 ps (``u_front/scan_out[0]``) +60.5 ps (``u_front/scan_out[0]``)
margin
four-state reset check, RTL               PASS                               not run (RTL shared with A0)
four-state reset check, routed netlists   PASS                               PASS
scan shift, four-state                    PASS, 16 chains, 38,515 flops      PASS, 16 chains, 38,515 flops
top drop, pins spread                     PASS, 1.14% / 1.30%                PASS, 1.19% / 1.36%
rail drop through the levels              PASS, 2.23% / 2.60% (limit 3%)     PASS, 2.33% / 2.71%
========================================= ================================== ==================================

Drops are given as VDD / VSS. In both revisions flat hold at FF is 1.5 ps
short of the zero hold budget at 36 of the front end's page-input ports
(``u_front/s_axis_tdata[175]``, flat hold +29.8 ps there); flat timing
notes it and does not fail, and it stays among the README's weaknesses.
Flat timing also notes three unconstrained endpoints, ``apb_paddr[1:0]``
and ``apb_penable``, which the design does not read (listed under
``[[allow]]`` in the top's configuration).

``make handoff`` then wrote the views of both revisions, GDS, abstract LEF,
Liberty and SPEF at slow, typical and fast, the netlist and the SDC of each
mode, with a SHA-256 list per folder, under ``build/handoff`` (A0) and
``build/handoff/b0`` (B0), in 47 s.

make release
------------

``make release SIGNOFF_JOBS=14`` ran the six configurations one after
another with ``--release``, each into ``build/release/NAME``, on the
layouts and reports of the run above. With ``--release`` an item on the
pending list fails rather than standing open, so the lane's and the top's
B0 configurations fail on their pending rows, and the target ends with
exit 1:

``build/release/verdicts.txt`` read::

    dde_lane: SIGNOFF PASS dde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dde_front: SIGNOFF PASS dde_front: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scheat_dde: SIGNOFF PASS scheat_dde: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    dde_lane_b0: SIGNOFF FAIL dde_lane_b0 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
    dde_front_b0: SIGNOFF PASS dde_front_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    scheat_dde_b0: SIGNOFF FAIL scheat_dde_b0 (not signed off): 28 passed; failed: frozen, levels, goals; not applicable: antenna, rebuilt, faults

The A0 configurations and the B0 front end pass with the release bars as
well. The lane's and the top's B0 runs fail on exactly the items that stand
open in the plain runs, the frozen check and the ECO-share goals, and the
top's on its levels check, which reads the lane's B0 verdict. No other item
failed. The six runs took 97.6 minutes.

What stays open
---------------

* B0 at the lane and the top is not signed off: the frozen check (signoff
  1.6d) cannot judge a level that the ECO left unchanged, so those two
  configurations stay ``SIGNOFF OPEN``, and fail with ``--release``, on
  pending rows whose reasons start with 'tool:'. ``scripts/eco_counts.py``
  stands in and counts 0 cells added, resized or moved at both.
* The weaknesses listed in the README stand as they were: the zero hold
  budget undercut by 1.5 ps at 36 front-end ports at FF, the partition power
  at the top, the top's synthesized cell count, and the surviving mutants.
