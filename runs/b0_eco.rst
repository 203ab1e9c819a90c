B0 timing ECO
=============

B0 takes ``core_clk`` from 909.1 ps to 869.6 ps on the frozen A0 databases
of commit 8c95b0c. The stage (``flow/lib/run_b0.tcl`` with each level's
``flow/LEVEL/eco_b0.tcl``, ``make b0``) reads a level's A0 final database and
its extraction, times it with ``constraints/LEVEL_func_b0.sdc`` at SS and FF,
and repairs setup and then hold only where a miss is left. Repair may
upsize cells, swap their threshold flavour and add buffers. The clock nets
and their drivers are held, and flops may change flavour but not size.
Cells that did not change are locked while the changed ones are
legalized, and only the nets whose pins changed or moved are routed again.
The stage fails on a routing or antenna violation, on either of the
specification's limits (3% moved, 5% added or resized), on a change in the
flop count or a flop's size, on a removed cell, and on SLVT over 25%. The
partitions go first, and the top then runs on their B0 views, written one
corner a session as for A0.

One round at each level
-----------------------

================ ======================= ======================= =================================================
level            A0 at 869.6 ps, SS / FF after the ECO, SS / FF  change
                 setup, hold (ps)        setup, hold (ps)
================ ======================= ======================= =================================================
``dde_lane``     +28.6 / +148.3,         unchanged               none: nothing to repair
                 +34.9 / +12.8
``dde_front``    -7.0 / +119.2,          +10.9 / +119.2,         4 cells resized, 33 swapped in flavour (9 of them
                 +37.3 / +12.9           +37.3 / +12.9           flops), 3 moved
``scheat_dde``   +55.1 / +260.0,         unchanged               none: nothing to repair
                 +39.1 / +13.5
================ ======================= ======================= =================================================

The figures are the stage's own timing on A0's extraction (the top with the
partitions' B0 views). The front end's worst paths before and after:

=================================================================== ========= ========
path                                                                before    after
=================================================================== ========= ========
``u_prescan.deltas[1][5]`` to ``u_prescan.position[12]``            -7.04     met
``u_prescan.deltas[2][4]`` to ``u_prescan.position[11]``            +3.39     met
``u_prescan.a_bytes[47]`` to ``u_prescan.pend_length[8]``           +4.63     met
``u_prescan.a_bytes[15]`` to ``u_prescan.pend_length[8]``           met       +10.91
``u_prescan.deltas[3][4]`` to ``u_prescan.position[12]``            met       +11.15
=================================================================== ========= ========

The prescan's position adder binds, as at A0. The front end repairs setup to
10 ps in hand, since on a trial on an earlier A0 layout sign-off read setup
8.6 ps above the stage's own timing and hold 0.3 ps below it.

B0 sign-off
-----------

Each level's B0 configuration (``signoff/LEVEL_b0.toml``) includes a B0
limits file, which sets ``core_clk`` in mode func to 0.8696 ns and adds the
ECO's limits as goals, ahead of the locked limits. Its ``[frozen]`` table
starts from A0's final DEF and keeps logic, ports, pins, pin order, outline
and clock tree. Whole runs (``make signoff-b0-scheat_dde`` on the B0 tree of
commit 8c95b0c's A0 databases, configurations of commit 81d417c):

================ ============== ================== ============== ====== ======== =============================
level            verdict        func setup / hold  shift setup /  drop   power    open
                                (ps)               hold (ps)
================ ============== ================== ============== ====== ======== =============================
``dde_lane``     SIGNOFF OPEN   +33.7 / +12.4      +3,770 / +12.4 0.53%  60.0 mW  frozen, goals (pending rows)
``dde_front``    SIGNOFF PASS   +16.5 / +12.6      +3,730 / +12.6 0.83%  45.8 mW
``scheat_dde``   SIGNOFF OPEN   +62.0 / +12.9      +555.5 / +12.9 1.88%  313.1 mW frozen, goals, levels
================ ============== ================== ============== ====== ======== =============================

The first B0 run of the lane failed power and IR: the workload ran the
bench at A0's period while the mode signs off at 0.8696 ns. The B0
configurations now give the workload ``+period_ns=0.8696``, which the bench
reads ahead of the period that sign-off appends. The front end's frozen
check passed with 0 changes of logic, ports, pins, pin order, outline and
clock tree; it counted 0 cells added, 37 resized (flavour swaps included),
3 moved and 57 nets rerouted. At the lane and the top the check stops, as
the pending rows say, because the B0 DEF is A0's. The top's levels check
reads the lane's B0 verdict, OPEN, and stays open with it; its DRC and LVS
passed on the GDS with the front end's B0 layout merged in.

The project's own checks on the B0 layouts (``make checks-b0``) passed:
floorplan and scan targets at every level, clock slew and boundary skew,
flat timing at 869.6 ps (func +16.3 ps setup at SS, inside the front end, and
+12.6 ps hold at FF; every partition port within its budget, least setup
margin +60.5 ps at ``u_front/scan_out[0]``), the scan shift through all 16
chains, the top's drop with the partitions' current spread (1.19% and
1.36%), and each rail through the levels (2.33% on VDD, 2.71% on VSS). The
four-state reset check then simulated only the RTL, which B0 shares with
A0. It has since been run on the B0 netlists as well
(``scripts/xcheck_netlists.py``, in ``make checks-b0``): it passed, with
2,577 core and 235 APB cycles checked.

Worst paths at macro pins
-------------------------

The memories have only a typical timing model, derated by 10% in the
constraints, so any slack through their pins is an estimate. At the top
the partitions are hard macros too, timed on their own views. The table
lists, for each of B0's whole runs of release 1.0, how many of the worst
paths in sign-off's setup and hold reports (five per path group) start or
end at such a pin. No worst path at any level starts or ends at a memory
pin. At the top the path from the front end's scan output to
``scan_out[9]`` is among the worst at TT and FF in func and in shift,
with at least +216 ps of slack.

.. include:: macro_paths_b0.rst

The frozen check's start
------------------------

The B0 configurations start the frozen check from A0's final DEF, not from
A0's routed database, because sign-off cannot read that database. The
layout tool writes database schema 0.139, and sign-off's OpenROAD reads
up to 0.129. To show this, the lane's B0 configuration was run once with
``start`` set to ``build/dde_lane/final/dde_lane.odb`` (a copy outside the
repository, on the release 1.0 build, ``--only frozen,goals`` with its own
output folder). Sign-off read the final layout from its DEF and then
stopped on the start:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 19 s
           error run: openroad exited with 1: Error: incompatible database
           schema revision 0.139 > 0.129; see .../frozen/start.log
   OPEN  goals        0 of 3 items passed, 0 s
           error eco_moved_share: this run measured no figure cells_moved
   SIGNOFF PARTIAL dde_lane_b0 (not signed off): 0 passed; open: frozen, goals

So the check needs a DEF start, and with A0's final DEF it stops on the
lane and the top because their B0 DEFs are that same file ('frozen.start is
the final layout itself'). Either way the check cannot judge a level that
the ECO left unchanged, and the pending rows stay.

Change counts
-------------

Counted by ``scripts/eco_counts.py`` from the A0 and B0 DEFs (``make
b0-counts``); shares are of A0's standard cells, taps and fill aside:

.. include:: b0_counts.rst
