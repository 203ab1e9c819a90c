Release notes
=============

Each Scheat-DDE release is known by its commit, and its section below gives
what it changed, what its release run gave and the tables of changes behind
it.

======= ========= ============================================================
release commit    what it changed
======= ========= ============================================================
1.0     4451380   first release, with A0 and B0
1.1     ebc8d68   a hand-off SDC written by the timer and read back by
                  ``make handoff``, with layouts unchanged (a clean rebuild
                  equals 1.0 byte for byte)
1.2     a38c406   C0, the timing ECO to 833.3 ps (1.20 GHz) on the B0
                  databases
1.3     c4c5e2a   D0, C0 with spare cells at every level, and D1, the
                  register change in metal alone on D0's top
1.3.1   b0fd151   the D0 lane's spares in the smallest footprint of each
                  kind, 16 islands, so that the lane meets its utilization;
                  the front end's D0 layout and the DEFs of D0's and D1's
                  tops as 1.3's
1.4     73b8daa   D1 as patches in ``eco/`` applied to a copy, a short
                  README, the cause of D0's moved lane margins
======= ========= ============================================================

Release 1.0
-----------

Release 1.0 is commit 4451380, with both revisions. ``make signoff`` from a
clean checkout of it, with an empty ``build/``, gave ``SIGNOFF PASS`` for
every A0 level and for the B0 front end, and ``SIGNOFF OPEN`` for the B0
lane and top, whose only open items are the pending rows of the frozen check
and the ECO-share goals (below), and at the top the levels check, which
reads the lane's OPEN verdict. The project's own checks passed on both
revisions. ``make release`` then ran every configuration with ``--release``:
``SIGNOFF PASS`` for the three A0 levels and the B0 front end, ``SIGNOFF
FAIL`` for the B0 lane and top on those same pending rows, since an open
item fails at release (run record *Release 1.0*, ``runs/release.rst``). Its
A0 and B0 figures equal those of release 1.2's run. Its layouts equal, byte
for byte, those of the clean build of commit 8c95b0c, from which
``runs/signoff.csv`` was written (run record *Sign-off from a clean
checkout*, ``runs/clean_signoff.rst``), and each run's record check passed
against that file.

A0 is signed off at every level.

Netlist freeze
~~~~~~~~~~~~~~

Netlist freeze is declared at commit 8c95b0c. The A0 routed databases that
``make`` rebuilds from it, and that the B0 ECO starts from, are
``build/dde_lane/final/dde_lane.odb``,
``build/dde_front/final/dde_front.odb`` and
``build/scheat_dde/final/scheat_dde.odb``. From there on the RTL, the
floorplan, the pins, the macros, the partition budgets (partition interfaces
document, section *Port budgets*) and the clock tree are frozen. RTL freeze
was declared at commit d52cc07. The die outline is 387.072 x 253.26 um
(98,030 um2), 1.53 times as wide as tall.

B0
~~

B0 is the timing ECO to 869.6 ps on those databases (``make b0``, run record
*B0 timing ECO*). Only the front end needed a change: 4 cells resized, 33
swapped in flavour and 3 moved, of 29,937. The lane and the top meet 869.6
ps as they are, so their B0 DEFs equal A0's byte for byte (the top's GDS
takes the front end's B0 layout). Sign-off's frozen check stops on such a
layout ('frozen.start is the final layout itself'), so at those two levels
the frozen check and the ECO-share goals stand in ``signoff/pending`` as
faults of the command, with ``scripts/eco_counts.py`` standing in. The B0
whole runs of the release give ``SIGNOFF PASS`` for the front end (30 checks
passed) and ``SIGNOFF OPEN`` for the lane (28 passed) and the top (28
passed; its levels check reads the lane's OPEN verdict), with nothing
failing outside the pending list. B0 is therefore not signed off at those
two levels. The project's own checks pass on the B0 layouts (``make
checks-b0``: flat timing at 869.6 ps +16.3 ps setup and +12.6 ps hold, every
partition budget kept, the four-state reset check on the routed netlists,
the scan shift, rails 2.33% and 2.71%).

The B0 ECO's changes, counted against each level's A0 database by
``scripts/eco_counts.py`` and by sign-off's frozen check:

============ ========= ======= ======= ========= ======= ===================================
level        A0 cells  added   resized Vt swaps  moved   sign-off's frozen figures
============ ========= ======= ======= ========= ======= ===================================
dde_lane     24,320    0       0       0         0       not measured (pending row)
dde_front    29,937    0       4       33        3       0 added, 37 resized, 3 moved
scheat_dde   39,036    0       0       0         0       not measured (pending row)
============ ========= ======= ======= ========= ======= ===================================

Sign-off counts a flavour swap as a resize. No flop was added, removed or
resized at any level.

Release 1.1
-----------

Release 1.1 is commit ebc8d68. It changes what chip integration receives and
no layout. A clean checkout of it, with an empty ``build/``, rebuilt every
level of both revisions to GDS with final DEF, GDS and netlist equal to
release 1.0's byte for byte, and ``make handoff`` passed with its new check,
0.00 ps from the flow's constraints at every level, mode and corner. CI
passed at that commit. Release 1.0's sign-off runs therefore stood for
release 1.1 (run record *Release 1.1*, ``runs/release_1.1.rst``). Since
release 1.0, ``make handoff`` writes a plain SDC for each level, mode,
corner and revision from the timer on the final netlist and its extraction,
in place of the flow's constraint files, which source a Tcl file of the
sign-off installation, and it reads every file back on the hand-off views
alone (integration notes, section *Hand-off views*). The figures that rest
on the memories' typical-only models (power, static drop and timing through
their pins) are marked as estimates in the README, in the specification and
in the integration notes. The B0 pending rows say why the frozen check
starts from A0's DEF. Each release now records the full SHA-256 sums of its
layouts (``runs/layout_sums_1.0.txt``, ``runs/layout_sums_1.1.txt`` and
``runs/layout_sums_1.2.txt``, by ``scripts/layout_sums.py``), so that the
next one can show what changed.

Release 1.2
-----------

Release 1.2 is commit a38c406, with three revisions: A0 at 909.1 ps, B0 at
869.6 ps and C0 at 833.3 ps (1.20 GHz), the third a timing ECO on the B0
databases. A clean checkout of it, with an empty ``build/``, ran ``make
signoff RELEASE_BARS=1``: every level to GDS, both ECOs, each of the nine
configurations' whole sign-off run once with the release bars, and the
project's own checks of every revision, in 173 minutes. Verdicts: ``SIGNOFF
PASS`` for the three A0 levels, the B0 front end and the three C0 levels;
``SIGNOFF FAIL`` for the B0 lane and top, on exactly their pending rows (the
frozen check's 'tool:' rows; an open item fails under the release bars). The
own checks passed on all three revisions. A0 and B0 layouts equal release
1.1's (and so 1.0's) byte for byte, and C0's equal those of the build in
which the C0 ECO was made. CI passed at that commit (run record *Release
1.2*, ``runs/release_1.2.rst``). So A0 is signed off at every level, C0 is
signed off at every level, and B0 is signed off at the front end only.

In that run the A0 drops through the levels were 2.23% (VDD) and 2.60%
(VSS), the top's 1.50% and 1.80% with the front end's 0.73% and 0.80%.

C0
~~

C0 is a third stepping, the timing ECO to 833.3 ps (1.20 GHz) on the B0
databases (``make c0``, run record *C0 timing ECO*, ``runs/c0_eco.rst``). It
swaps cells along the failing paths to SLVT in their own footprints, then
the flops of the paths still short, then sizes what is left. At the top it
also swaps the page input's 286 buffers into the front end to RVT, which
restores the front end's zero hold budget that A0 and B0 miss by 1.5 ps.
Every C0 level gives ``SIGNOFF PASS`` in the release run, with the release
bars: the lane (30 checks passed), the front end (30) and the top (31), and
``make checks-c0`` passes, with flat timing at 833.3 ps +14.0 ps setup and
+12.6 ps hold and every partition budget kept, hold budgets included. The C0
changes, counted by ``scripts/eco_counts.py`` and by sign-off's frozen
check:

============ ======== ======= ======= ========= ======= ============================= ======================
level        B0 cells added   resized Vt swaps  moved   sign-off's frozen figures     against A0 (added,
                                                        (added, resized, moved)       resized, swaps, moved)
============ ======== ======= ======= ========= ======= ============================= ======================
dde_lane     24,320   0       0       262       0       0, 262, 0                     0, 0, 262, 0
dde_front    29,937   0       12      979       3       0, 991, 3                     0, 16, 1,010, 6
scheat_dde   39,036   0       0       286       0       0, 286, 0                     0, 0, 286, 0
============ ======== ======= ======= ========= ======= ============================= ======================

The shares against B0 are 1.08%, 3.31% and 0.73% changed and at most 0.01%
moved (limits 5% and 3%). Three of the front end's swaps are flops, which
keep their size.

Since release 1.2, ``make handoff`` also checks that every level's Liberty
views are in corner order, arc by arc (``scripts/check_views.py``; run
record *The project's own checks*).

Release 1.3
-----------

Release 1.3 is commit c4c5e2a. It adds D0, C0 with 1% to 1.8% spare cells in
islands at every level, and D1, the register change of the interface
document (PAGE_COUNT counts good pages, ID reads 0x0DDE0002) made on D0's
top with eight of those spares and new wires on M1 to M7 alone (run record
*D0 spare cells and the D1 change*, ``runs/d0_d1.rst``). A clean checkout of
it, with an empty ``build/``, built every level of every revision to GDS and
ran ``make signoff RELEASE_BARS=1 REVISIONS="d0 d1"``: ``SIGNOFF PASS``
under the release bars for the D0 lane (29 checks passed), front end (29)
and top (31) and the D1 top (31). A0, B0 and C0 rebuilt equal to release 1.2
byte for byte (27 of 27 sums), so release 1.2's runs stand for them. ``make
checks-d1`` passed, and ``make checks-d0`` passed but for the D0 lane's
utilization (corrected in 1.3.1), so the target ended with exit 2. ``make
handoff`` on that build passed for every revision. CI passed at that commit
(run record *Release 1.3*, ``runs/release_1.3.rst``).

D0
~~

D0 adds islands of 15 spare cells (NAND2, NOR2, AND2 and inverters two of
each, OR2, AOI21, OAI21, AO22 as the mux, XOR2 and both ties, every input
tied low and every output open) to C0's final databases, one stage a level
(``make d0``, specification section *Spare cells*). The lane's islands take
the smallest ASAP7 footprint of each kind (1.079 um2 against 1.502 um2),
since its C0 cells already fill 49.8% of the core (run record *D0 lane
spares within the floorplan's utilization*). No C0 cell is moved, resized or
removed, and the clock tree, pins and outline stay as C0's. Measured by
``scripts/spare_cells.py`` (``runs/d0_spares.rst``) and by sign-off's frozen
check, which counts every spare but the open TIEHIs (the lane's row is
release 1.3.1's):

============ ======= ======= ======= ======= ===================== ==================== ================
level        pitch   islands spares  share   farthest standard     sign-off's frozen    nets with new
                                             cell from an island   figures (added,      wiring
                                                                   resized, moved)      (sign-off)
============ ======= ======= ======= ======= ===================== ==================== ================
dde_lane     30 um   16      240     0.99%   22.6 um (limit 30)    224, 0, 0            21
dde_front    33 um   21      315     1.05%   22.6 um               294, 0, 0            34
scheat_dde   40 um   46      690     1.77%   27.1 um               644, 0, 0            66
============ ======= ======= ======= ======= ===================== ==================== ================

The top has more than the 1% planned because its logic lies in long
channels, where reach sets the count. At release 1.3 the lane had 18 islands
of 1.502 um2 at a 28 um pitch, 270 spares (1.11%), which put its utilization
at 50.06% (run record *D0 spare cells and the D1 change*).

.. image:: ../runs/scheat_dde_d0_spares.png
   :width: 480

D1's top with D0's 46 islands (blue) in the channels and the spine around
the partitions (grey), and the two islands whose spares D1 took (red).

D1
~~

D1 is the change in metal alone on D0's top (``make d1``): it takes eight
spares from the two islands nearest the registers, wires them in, and routes
only the 18 nets that the change touches, every other wire held as it was
(``runs/d1_change.rst``, by ``scripts/metal_eco.py``). Up to release 1.3.1
the D1 RTL was the same files with the define ``DDE_REV_D1``
(``designs/scheat_dde_d1.json``), synthesized again for the equivalence
check. D1's RTL is now ``rtl/`` with ``eco/d1_rtl.patch`` applied by ``make
d1-src`` (section *Release 1.4*).

=========================== ===================================================
D1 change                   figure
=========================== ===================================================
spares taken                spare_11: 2 inverters, 2 AND2, 2 NAND2; spare_10:
                            2 AND2 (``runs/d1_change.rst`` gives places)
cells added, removed,       0, 0, 0, 0 (sign-off's frozen figures, fill
resized, moved              included in its base-layer check)
nets with new wiring        18 (``scripts/metal_eco.py``); 18 (sign-off)
wire added                  329.9 um and 93 vias on those nets
changed paths, setup at SS  ``count_page_q`` +489.8 to +413.4 ps,
                            ``read_return[0]`` +207.0 to +124.8 ps,
                            ``read_return[1]`` +188.3 to +105.5 ps
=========================== ===================================================

Release 1.3.1
-------------

Release 1.3.1 is commit b0fd151, the current release. It corrects release
1.3's one failing own check, the D0 lane's utilization (50.06% against the
specification's 47% and the 3 points that the floorplan check allows): the
lane's islands now hold the same kinds in the smallest ASAP7 footprint of
each, 16 islands at a 30 um pitch, 0.99% of its cells, and the lane's
utilization is 49.98% (run record *D0 lane spares within the floorplan's
utilization*, ``runs/d0_lane_spares.rst``). A clean checkout of it, with an
empty ``build/``, built every revision to GDS and ran ``make signoff
RELEASE_BARS=1 REVISIONS="d0 d1"`` with exit 0: ``SIGNOFF PASS`` under the
release bars for the D0 lane (30 checks passed), front end (30) and top (31)
and the D1 top (31), and ``make checks-d0`` and ``make checks-d1`` passed.
A0, B0 and C0 rebuilt equal to release 1.2 (27 of 27 sums), and against
release 1.3 only the lane's D0 DEF, GDS and netlist and the tops' D0 and D1
GDS differ (34 of 39 equal). ``make handoff`` on that build passed for every
revision. CI passed at commit a6fac34 (the release commit with its records
and a ``.ci/run`` that takes pytest from apt where pip is refused; not run
at b0fd151 itself) (run record *Release 1.3.1*, ``runs/release_1.3.1.rst``).

Status at release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~

======== ========================================= ==========================================
revision closed (A0 to C0 at 1.2, D0 and D1 at     open
         1.3.1)
======== ========================================= ==========================================
A0       every level ``SIGNOFF PASS``; own checks  the zero hold budget 1.5 ps short at 36
         pass                                      front-end page-input ports at FF (noted)
B0       front end ``SIGNOFF PASS``; every other   lane and top ``SIGNOFF FAIL`` under the
         check of the lane and top passes; own     release bars on the frozen check's and
         checks pass                               goals' 'tool:' rows; the same 1.5 ps hold
                                                   budget note as A0
C0       every level ``SIGNOFF PASS`` under the    margins only: the zero hold budget by +0.3
         release bars; own checks pass, hold       ps, the top's drop 1.95% against 2% (an
         budgets included                          estimate)
D0       every level ``SIGNOFF PASS`` under the    margins only: the lane's utilization
         release bars; spares measured; own checks within 0.0002 of what the floorplan check
         pass                                      allows; the zero hold budget by +0.7 ps;
                                                   the top's drop 1.95%
D1       the top ``SIGNOFF PASS`` under the        margins as D0's
         release bars, on D0's partition runs; own
         checks pass
======== ========================================= ==========================================

Open items at release 1.3.1:

* B0 at the lane and the top: the frozen check and the ECO-share goals are
  on the pending list (reasons starting 'tool:'), because the command cannot
  judge a level that the ECO left unchanged (seen again with signoff 1.6d in
  the release 1.2 runs and in a run of the check alone before them);
  ``scripts/eco_counts.py`` counts 0 cells added, resized or moved there.
  The check starts from A0's final DEF, because sign-off cannot read A0's
  routed database: the layout tool writes database schema 0.139 and sign-off
  reads 0.129 at most, and with the ``.odb`` as its start the lane's check
  stops on exactly that (run record *B0 timing ECO*, section *The frozen
  check's start*). So B0 is not signed off at those two levels, and their
  ``--release`` runs fail on these rows;
* hold at the partition ports is budgeted as zero outside; in A0 and B0 at
  FF the top's page input reaches 36 of the front end's ports up to 1.5 ps
  before that partition's mean clock arrival, where flat hold is still +29.8
  ps (flat timing notes it and does not fail). C0 keeps the budget, but by
  only 0.3 ps at ``u_front/s_axis_tdata[175]``, and a trial of flat timing
  on the flow's own extraction instead of sign-off's read a 3.9 ps miss at
  ``u_lane0/tot_first``; D0 and D1 keep it by 0.7 ps at the same front-end
  port and by 1.3 ps at ``u_lane0/tot_first`` at SS (release 1.3.1);
* the top's static drop at C0 is 1.95% against its 2% share (an estimate),
  the closest of any figure to its limit;
* a partition's power at the top holds each RAM's Liberty power with the
  specification's IR figure added to it, as the limits' per-macro figure is
  counted, which overstates the drop rather than hiding it;
* the top's synthesized cell count, 27,443, is 61% over the specification's
  estimate of 17,000 and 14% over its ceiling of 24,000, within the 1.5
  times of it that sign-off allows;
* D0's lane utilization is 49.98% against the specification's 47% and the 3
  points that the floorplan check allows: 1.6 um2 is left, so no further
  spare of any size fits the lane without a larger core, and its spares are
  the weakest of the levels' (NAND2xp5, NOR2xp33, AOI21xp5, OAI21xp5,
  XOR2xp5);
* the spares' tied inputs and open outputs were to be listed under
  ``[[allow]]`` and are not, because sign-off's structure check finds
  nothing there and fails an entry that names no finding (run record *D0
  spare cells and the D1 change*);
* mutants that survive the benches, each shown unreachable from the ports at
  a lane rate of 1 (a lane's write-buffer stall, an extra staging-window
  read enable, and two front-end credit cases;
  ``runs/dde_front_signoff.rst`` and the specification's buffer notes).

Figures by level at release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are at SS (0.63 V, 100 C) and FF with 5% OCV, from the whole
sign-off runs of ``make signoff RELEASE_BARS=1`` at the release commit
a38c406 (run record *Release 1.2*) for A0 to C0. The A0 and B0 figures equal
those of release 1.0's runs at commit 4451380 (run record *Release 1.0*),
and the C0 figures those of the C0 runs recorded in *C0 timing ECO*. The D0
and D1 rows come from the release run of 1.3.1 at commit b0fd151 (run record
*Release 1.3.1*); the lane's equal its run with ``--record`` in *D0 lane
spares within the floorplan's utilization*, and the others those recorded in
*D0 spare cells and the D1 change*. The README's testbench figures come from
the A0 runs.

============ ======== ======================= ======================= =========== ======== ======= ============ ====== ============== ===============
level        revision func setup / hold (ps)  shift setup / hold (ps) synthesized estimate ceiling utilization  SLVT   static IR      sign-off
                      SS / FF                 SS / FF                 cells       (cells)  (cells) (target)     share  drop, estimate
                                                                                                                       (limit)
============ ======== ======================= ======================= =========== ======== ======= ============ ====== ============== ===============
dde_lane     A0       +73.2 / +12.4           +3,770 / +12.4          19,883      20,000   40,000  49.2% (47%)  0.7%   0.51% (1%)     SIGNOFF PASS
dde_front    A0       +36.9 / +12.6           +3,730 / +12.6          25,265      19,000   38,000  49.8% (50%)  2.4%   0.80% (1%)     SIGNOFF PASS
scheat_dde   A0       +101.5 / +12.9          +555.5 / +12.9          27,443      17,000   24,000  20.2% (none) 0.2%   1.80% (2%)     SIGNOFF PASS
dde_lane     B0       +33.7 / +12.4           +3,770 / +12.4          as A0                        49.2% (47%)  0.7%   0.53% (1%)     SIGNOFF OPEN
dde_front    B0       +16.5 / +12.6           +3,730 / +12.6          as A0                        49.8% (50%)  2.5%   0.83% (1%)     SIGNOFF PASS
scheat_dde   B0       +62.0 / +12.9           +555.5 / +12.9          as A0                        20.2% (none) 0.2%   1.88% (2%)     SIGNOFF OPEN
dde_lane     C0       +17.6 / +12.0           +3,770 / +12.0          as A0                        49.8% (47%)  1.8%   0.55% (1%)     SIGNOFF PASS
dde_front    C0       +12.8 / +12.6           +3,736 / +12.6          as A0                        50.8% (50%)  5.8%   0.87% (1%)     SIGNOFF PASS
scheat_dde   C0       +25.7 / +12.9           +555.5 / +12.9          as A0                        20.7% (none) 0.2%   1.95% (2%)     SIGNOFF PASS
dde_lane     D0       +17.3 / +12.0           +3,770 / +12.0          as A0                        50.0% (47%)  1.7%   0.47% (1%)     SIGNOFF PASS
dde_front    D0       +12.8 / +12.6           +3,735 / +12.6          as A0                        51.1% (50%)  5.7%   0.87% (1%)     SIGNOFF PASS
scheat_dde   D0       +25.7 / +12.9           +555.5 / +12.9          as A0                        20.9% (none) 0.2%   1.95% (2%)     SIGNOFF PASS
scheat_dde   D1       +25.5 / +12.9           +555.5 / +12.9          as A0                        20.9% (none) 0.2%   1.95% (2%)     SIGNOFF PASS
============ ======== ======================= ======================= =========== ======== ======= ============ ====== ============== ===============

The cell estimates are the specification's, from its table of levels (the
top's 12,000 raised to 17,000, section *Floorplan*). Each ceiling is the
level's 'cells' setting in the locked limits, of which sign-off's size check
allows 1.5 times.

Setup is the worst at SS and hold the worst at FF. Figures that rest on the
memory macros' models are estimates: the macros have a typical-only timing
model, which the constraints derate by 10%, and sign-off counts each macro's
power as its Liberty power plus the specification's IR figure. This makes
every static drop and power figure an estimate, and any slack through a
memory's pins. No worst path in sign-off's reports starts or ends at a
memory pin, at any level of any revision (run records *Sign-off from a clean
checkout*, *B0 timing ECO* and *C0 timing ECO*). Utilization is the
standard-cell area over the core less the macros, as the specification
defines it, on the final layout; the top has no target. The top's drop is
the worse of VDD and VSS. Flat timing of the whole die (each lane copy with
its own parasitics) passes in both modes at both corners, with every
partition port within its budget: +36.8 ps setup at SS and +12.6 ps hold at
FF in func, +555.4 and +12.6 ps in shift.

Release 1.4
-----------

Release 1.4 is commit 73b8daa, the current release, and changes no layout.
A fresh clone of it with an empty ``build/`` built every revision to GDS,
and every final DEF, GDS and netlist equals release 1.3.1's (39 of 39,
``runs/layout_sums_1.4.txt``). ``make signoff RELEASE_BARS=1
REVISIONS="d1"`` then gave ``SIGNOFF PASS`` under the release bars for the
D1 top (31 checks passed, +25.5 / +12.9 ps, 1.95%) and the D0 lane and
front end that it reads (30 each, figures as at 1.3.1), and ``make
checks-d1`` passed. CI passed at 73b8daa itself (15 passed). The run record
is *Release 1.4* (``runs/release_1.4.rst``). The release carries three
changes.

D1's RTL and testbench changes are now the patches ``eco/d1_rtl.patch`` and
``eco/d1_tests.patch``, which ``make d1-src`` applies to a copy of ``rtl/``
and ``tb/`` under ``build/d1/src``. A patch that does not apply, or applies
only with an offset or fuzz, stops the build. ``rtl/`` and ``tb/`` hold
release 1.2's content exactly, so A0 to D0 are built from files that D1
never touches. D1's design file, its synthesis for the equivalence check,
its sign-off configuration, the four-state check of its routed netlists and
the D1 bench in ``make test`` read the patched copy. Up to release 1.3.1 D1
was selected by the define ``DDE_REV_D1`` on the same files as every other
revision.

The README is shortened to the design, one table of targets and results, the
status and the commands, and the release narratives, change counts and
spare-cell tables have moved to this document.

The cause of D0's moved lane margins is traced in the run record *D0 lane
margins and drop between releases 1.3 and 1.3.1* (``runs/d0_margins.rst``).
The spare stages rerouted 13 of C0's lane nets at 1.3 and 5 at 1.3.1, none
by more than 1.2 ps. The lane's least hold margin at SS moved because its
port budgets are referenced to the register nearest the mean clock arrival,
and at 1.3 that register sat on another branch of the tree, so the clock
pessimism removed at ``tot_first`` fell from 20.69 to 12.65 ps. The flat hold
at the port was +120.0 ps throughout, and at 1.3.1 every figure at the port
equals C0's. The drop's fall to 0.47% is the solver's model of the top row's
east rail end beside island 8, with the grid and the power as C0's. The
front end's margin at ``s_axis_tdata[175]`` (+0.3 ps at C0, +0.5 at 1.3,
+0.7 at 1.3.1) moved with the flat hold alone (31.7 ps at C0, 32.1 ps at
1.3.1), against an own budget of 31.4 ps at both. The flat
session references the top's budgets to the register nearest the mean
clock arrival over the whole die, lanes included, and that was not traced
further. The spare stage was left as it is.
