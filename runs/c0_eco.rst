C0 timing ECO
=============

C0 takes ``core_clk`` from 869.6 ps to 833.3 ps (1.20 GHz) on the B0
databases of release 1.1. The stage (``flow/lib/run_c0.tcl`` with each
level's ``flow/LEVEL/eco_c0.tcl``, ``make c0``) reads a level's B0 final
database and its extraction and times it with
``constraints/LEVEL_func_c0.sdc`` at SS and FF. It then works on the paths
that are under the 10 ps margin at SS, in this order:

1. the level's own edits, where it has any (the top's page input, below);
2. threshold swaps along the worst path of every endpoint under the margin,
   cell by cell to SLVT in the same footprint, round after round until no
   such path has an LVT or RVT cell left, flops and clock cells apart;
3. the same for the flops that launch or capture the paths still under the
   margin;
4. sizing and buffers for what is left, and hold repair only where hold is
   then under its margin.

A swap keeps a cell in its place and on its wires, so most of the ECO needs
no new routing. The clock nets and their drivers are held, flops keep their
size, unchanged cells are locked while changed ones are legalized, and the
stage fails on routing or antenna violations, on the specification's 3% and
5% limits counted against B0, on a flop count or size change and on SLVT
over 25%. The partitions go first, and the top then runs on their C0 views.

Worst paths at 833.3 ps before the ECO
--------------------------------------

On B0's databases and extraction, in the stage's own timing at SS:

================ ================ ============ ===================================================================
level            setup (TNS)      endpoints    worst paths
                                  under 10 ps
================ ================ ============ ===================================================================
``dde_lane``     -7.7 ps (-54.1)  22           ``u_fixup.bases[0][1]`` to ``u_fixup.drain_data[447]`` -7.72,
                                               ``u_fixup.group[321]`` to ``drain_data[383]`` -7.60: the fixup
                                               adders, base plus speculative sum, 22 to 25 cells
``dde_front``    -25.4 ps         204          ``u_prescan.a_bytes[15]`` to ``pend_length[8]`` -25.39,
                 (-838.9)                      ``u_prescan.deltas[3][4]`` to ``position[12]`` -25.15 (the
                                               position adder), ``u_mover`` credit counters -22.39,
                                               ``u_ingress.write_ptr[9]`` -22.39, and the port paths to
                                               ``scan_out[1]`` -18.94 and ``lane_wdata[159]`` -18.40
``scheat_dde``   +18.8 ps         0            none under the margin (on the partitions' C0 views)
================ ================ ============ ===================================================================

The lane's 64-bit running-sum add, the specification's known risk, is not
among them: its worst path (``u_accum.running[17]`` to ``running[47]``)
reads +24.8 ps after the ECO.

Rounds
------

The stage was run four times on the partitions, the script changing
between runs as the paths showed. Figures are the stage's own timing on its
own extraction after the ECO, setup at SS and hold at SS / FF:

===== ======================================== ============ ====================== ==================================
run   change to the stage                      level        setup, hold (ps)       cells changed against B0
===== ======================================== ============ ====================== ==================================
1     four swap rounds, then sizing            ``dde_lane`` +12.8, +34.9 / +12.8   262 swapped
                                               front end    +0.6, +37.3 / +12.9    917 swapped, 45 resized, 21 moved
2     swaps until no LVT or RVT cell is left   ``dde_lane`` +12.8 (as run 1)       262 swapped
      on a failing path                        front end    +3.9, +37.3 / +12.9    974 swapped, 16 resized, 4 moved
3     flops swapped with the other cells       ``dde_lane`` +12.8, +32.1 / +12.7   294 swapped, 23 resized, 83 added
                                               front end    +7.9, +30.4 / +12.3    1,161 swapped, 21 resized, 88
                                                                                   added, 4 moved
4     flops swapped only on the paths still    ``dde_lane`` +12.8, +34.9 / +12.8   262 swapped
      under the margin after step 2            front end    +8.1, +37.2 / +12.9    979 swapped (3 flops), 12
                                                                                   resized, 3 moved
===== ======================================== ============ ====================== ==================================

Run 1 left the front end's position adder at -5.3 ps after four swap
rounds, with 14 LVT cells still on its worst path, and sizing stopped at
+0.3 ps. Run 2 let the swaps go on until they converged (ten rounds, -2.9
ps), and the worst path became the port path to ``scan_out[1]``, launched by
an RVT flop (``u_mover.read_next[5]``, 90.6 ps from clock to output) that
the swaps had passed over, because in runs 1 and 2 the test for clock cells
also caught every flop, whose clock pin is on a clock net. Run 3 tested only the
outputs, and so swapped every flop on a failing path: setup gained 4 ps,
but the faster flops shortened hold on the short paths that they launch,
scan among them, and hold repair added 83 buffers in the lane and 88 in the
front end. Run 4 swaps a flop only when the path is still under the margin
once every other cell on it is SLVT, which touched three flops of the front
end and none of the lane. It keeps run 2's hold, adds no cell, and is the
ECO of record. The lane closed in its first run and never changed after.

The top
-------

The top meets 833.3 ps on its B0 database with the partitions' C0 views
(+18.8 ps), so it needed no setup repair. Its own edit restores the front
end's zero hold budget at the page input. In A0 and B0 flat timing found
the page input reaching 36 of the front end's pins up to 1.5 ps at FF
before the front end's mean clock arrival, from which that budget counts
(``s_axis_tdata[175]``, flat hold +29.8 ps there). Each of those pins is
driven straight by its port's input buffer, an LVT ``BUFx2``. A probe on
the B0 database timed four of them with each buffer in turn: an RVT
``BUFx2`` arrives 2.1 ps later at FF and costs about 9 ps of the 140 ps or
more of setup slack through it, while a ``BUFx3`` in RVT gained only 0.7 ps.
The edit swaps every page-input buffer that drives the front end to RVT
(286 cells), a change of threshold only, with no cell moved or net routed
again.

===================== ======================== ======================== ===================================
level                 setup SS, hold SS / FF   setup SS, hold SS / FF   change against B0
                      B0 at 833.3 ps (ps)      C0 after the ECO (ps)
===================== ======================== ======================== ===================================
``dde_lane``          -7.7, +34.9 / +12.8      +12.8, +34.9 / +12.8     262 swapped
``dde_front``         -25.4, +37.3 / +12.9     +8.1, +37.2 / +12.9      979 swapped, 12 resized, 3 moved
``scheat_dde``        +18.8, +39.1 / +13.5     +18.8, +39.1 / +13.5     286 swapped
===================== ======================== ======================== ===================================

C0 sign-off
-----------

Each level's C0 configuration (``signoff/LEVEL_c0.toml``) includes a C0
limits file, which sets ``core_clk`` in mode func to 0.8333 ns and adds the
ECO's limits as goals counted against B0, ahead of the locked limits. Its
``[frozen]`` table starts from B0's final DEF and keeps logic, ports, pins,
pin order, outline and clock tree, and the power workload runs the bench
at 833.3 ps. Every level changed at C0, so the frozen check could judge each
one. Whole runs on the layouts of run 4 (``make signoff-c0-dde_front`` and
``make signoff-c0-dde_lane`` with ``--record`` on 14 cores, then the top
with ``signoff run signoff/scheat_dde_c0.toml -D build=build --record``):

================ ============== ================== ============== ====== ======== ===================================
level            verdict        func setup / hold  shift setup /  drop   power    frozen: added, resized, moved;
                                (ps)               hold (ps)                      changed and moved shares
================ ============== ================== ============== ====== ======== ===================================
``dde_lane``     SIGNOFF PASS   +17.6 / +12.0      +3,770 / +12.0 0.55%  62.0 mW  0, 262, 0; 1.08%, 0.00%
``dde_front``    SIGNOFF PASS   +12.8 / +12.6      +3,736 / +12.6 0.87%  47.1 mW  0, 991, 3; 3.31%, 0.01%
``scheat_dde``   SIGNOFF PASS   +25.7 / +12.9      +555.5 / +12.9 1.95%  323.4 mW 0, 286, 0; 0.73%, 0.00%
================ ============== ================== ============== ====== ======== ===================================

Setup is the worst at SS and hold the worst at FF. The lane passed 29
checks, the front end 29 and the top 30. The lane's first whole run, made
without ``--record``, failed only the record check, since
``runs/signoff.csv`` had no C0 row yet. It was run again with
``--record`` and passed with the same figures, and the file gained the
three C0 rows. Power and drop are estimates, as for A0 and B0, since every
memory counts as its Liberty power plus the specification's IR figure. The
top's drop, 1.95% against its 2% share, is the closest figure to its limit
in C0. It was 1.80% at A0 and 1.88% at B0, and it rises with the clock,
since power does.

Worst paths at macro pins, from the same runs (five per path group in
sign-off's setup and hold reports):

.. include:: macro_paths_c0.rst

The project's own checks
------------------------

``make checks-c0`` passed on the same layouts and sign-off runs:

========================================= =============================================
check                                     C0
========================================= =============================================
floorplan and scan targets                PASS at every level; SLVT 1.8%, 5.8% and 0.2%
clock slew and boundary skew              PASS
flat timing, func, setup SS / hold FF     PASS, +14.0 / +12.6 ps
flat timing, shift                        +555.4 / +12.6 ps
partition port budgets, least setup       +44.2 ps (``u_front/s_axis_tready``)
margin
zero hold budget, least margin            +0.3 ps (``u_front/s_axis_tdata[175]``, FF)
four-state reset check, routed netlists   PASS
scan shift, four-state                    PASS, 16 chains, 38,515 flops
top drop, pins spread                     PASS, 1.24% / 1.42%
rail drop through the levels              PASS, 2.43% / 2.82% (limit 3%)
========================================= =============================================

At C0 flat timing fails on a port under the zero hold budget. The page
input that missed it by 1.5 ps in A0 and B0 now keeps it at every port, by
0.3 ps at the least (``s_axis_tdata[175]``), and the least flat hold at
the front end's ports is +22.1 ps. That margin is small. A trial of flat timing on the
flow's own extraction, in place of sign-off's, read a miss of 3.9 ps at
``u_lane0/tot_first``, so the result depends on the extraction. It is
listed as a weakness in the README.

Change counts
-------------

Counted by ``scripts/eco_counts.py`` from the DEFs (``make c0-counts``),
against B0 and against A0, taps and fill aside. Sign-off's frozen figures
count a threshold swap as a resize.

Against B0:

.. include:: c0_counts_b0.rst

Against A0, which adds B0's change to the front end:

.. include:: c0_counts_a0.rst

Not run
-------

When this record was written, ``make signoff`` from a clean checkout with
C0, the ``--release`` runs of the C0 configurations and release 1.2 were
not made yet; they were made later (run record *Release 1.2*: every C0
level ``SIGNOFF PASS`` under the release bars, layouts equal to this
record's). The hand-off views
of C0 were written and read back (``make handoff-c0``: the SDC check passed
at every level, mode and corner).
