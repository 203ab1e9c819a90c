The project's own checks
========================

Besides the sign-off command, the scripts below judge what it leaves out or
stand in where it can't serve the design, and ``make checks`` runs them all.
Each was run once on a bad input made for it, and failed there.

==================================== ================================================ ==================================================
check                                bad input                                        result
==================================== ================================================ ==================================================
``scripts/flat_timing.py``           the lane's SPEF read for the front end           fails: the header names another design, every
                                                                                      flat session stops at ``read_spef -path u_front``
                                     a copy of the top netlist with one net cut       fails: a floating net and an unconstrained
                                                                                      endpoint in ``u_lane0``
                                     a lane SPEF with one net left                    fails: 43.8% annotated, hold -3.7 ps at FF
                                     paths between partitions with two ``-through``   fails: the timer's warning breaks the report; the
                                     lists on one pin                                 query now takes the input pin alone
                                     the top's SPEF with every resistance four times  fails: at FF, with flat setup at +164.0 ps, the
                                     its value                                        top's side takes more than the budget at 6 ports
                                                                                      (``u_lane2/in_wdata[23]`` by 50.3 ps)
                                     the B0 layouts with C0's hold rule               fails: at FF in both modes, 36 ports of
                                     (``--revision b0 --hold-budget fail``)           ``u_front`` under the zero hold budget,
                                                                                      ``u_front/s_axis_tdata[175]`` by 1.5 ps
``scripts/scan_chains.py``           the top netlist with the first SI pin of chain   fails in the trace, and in simulation against
                                     13 left open                                     the good trace: chain 13 reads X on all 1,865
                                                                                      checked bits, the other 15 chains pass
                                     a lane netlist with the first SI pin of its      fails in the trace, and in simulation chains
                                     chain 0 left open                                0, 2, 4 and 6 read X on all 574 bits
                                     a lane netlist with two flops swapped between    fails in the trace, and 8 of 16 chains in
                                     its chains                                       simulation, each fitting its neighbour's input
``tests/run_xcheck.sh``              the output FIFO's valid without reset            fails: ``m_axis_tvalid`` unknown for 4 cycles
                                     the bridge's ``pslverr`` without reset           fails: ``apb_pslverr`` unknown
                                     ``s_axis_tready`` undriven                       fails as the reset pin falls
                                     ``m_axis_tvalid`` not gated by the reset         fails as the reset pin falls
``scripts/xcheck_netlists.py``       a copy of the B0 top netlist with the buffer     fails: ``m_axis_tvalid`` unknown in core reset,
                                     that drives ``m_axis_tvalid`` left without       the bench stops after 20 failures
                                     input (``--cut-output m_axis_tvalid``)
``scripts/release_table.py``         the release build before ``make release`` had    fails: no ``report.json`` under
                                     run                                              ``build/release/dde_lane``
                                     ``--release-bars`` on the development build,     fails: ``dde_lane``'s report was not run with
                                     whose runs had no release bars                   ``--release``
``scripts/clock_checks.py``          a lane SDC with a 40 ps clock-path slew limit    fails: 172 pins of ``core_clk`` over
                                     a lane timing view with 60 ps more insertion     fails: the four lanes 39.5 to 47.7 ps from the
                                                                                      top's registers, over 25 ps
                                     a lane SPEF without one clock net                fails: a clock buffer drives 41 loads with no
                                                                                      parasitics
``scripts/check_floorplan.py``       the top with its east strip left without rows    fails: a plain channel 17.01 um wide
                                     the lane's placement with every RVT cell as      fails: SLVT share 88.6% over 25%
                                     SLVT
``scripts/stream_gds.py``            the top streamed without the lanes' LEF          fails: two lanes out of the die, two overlapping
``scripts/top_ir.py``                the partitions' supply pins left whole           fails on the fifth run's grid: 2.51% on VDD and
                                     (``--whole-pins``), as sign-off takes them       2.61% on VSS, at the east lanes' pin middles,
                                                                                      against 2%
``scripts/rail_drop.py``             a copy of the top's report with VDD at 2.657%    fails: VDD 3.296% through the front end, over 3%
                                     in place of 1.657%
``scripts/check_handoff_sdc.py``     the lane's shift SDC at FF with one port         fails: warning 366, port ``in_wdat[5]`` not
                                     renamed (``in_wdata[5]`` to ``in_wdat[5]``)      found, and two delays the flow's files hold
                                     the lane's func SDC at SS with every ``in_*``    fails: setup +63.78 ps against +68.78 ps with the
                                     input delay at 620 in place of 580 ps            flow's files, and 342 delays differ
                                     the lane's func SDC at SS with ``scan_en`` at    fails: one delay differs (``scan_en`` is held by
                                     605 in place of 600 ps                           case analysis, so the slack does not move)
                                     the lane's func SDC without the macros' four     fails: 4 of the flow's constraints missing; the
                                     derates                                          slack did not move
                                     the lane's func SDC without the two output       fails: ``drain_ready`` is an unconstrained
                                     delays of ``drain_ready``                        endpoint
``scripts/check_views.py``           the C0 lane's SS view copied as its FF view      fails: FF/SS 1.00, all 2,340 clock-to-output
                                                                                      arcs out of corner order
                                     the C0 front end's and top's views missing       fails: missing ``dde_front_fast.lib`` and
                                                                                      ``scheat_dde_fast.lib``
``scripts/layout_sums.py``           release 1.1's list with one lane GDS sum         fails: A0 and B0 ``dde_lane GDS`` differ
                                     changed in its first hex digit
                                     a list of the same build without the C0 lane's   fails: ``C0 dde_lane GDS`` missing from the
                                     GDS                                              earlier list
D0 and D1 in the checks above        flat timing of D0 and D1 before their sign-off   fails: the missing files are named, D0's for D1's
                                     runs existed                                     partitions
                                     D1's views before they were built; D0's lane SS  fails: ``scheat_dde_fast.lib`` missing; the lane's
                                     view copied as its FF view                       arcs out of corner order
                                     the D1 hand-off with no D0 folder beside it      fails: no partition views for D1's top
                                     D0's layout sums with one file missing           fails: the file is missing
                                     ``clock_checks.py --revision d1 --provoke``      fails on each of the three planted faults, planted
                                                                                      in D0's lane
``scripts/spare_cells.py``           the C0 lane's DEF with one island of spares at   fails: a standard cell 134.5 um from the island,
                                     its south-west corner                            21,912 cells over 30 um
                                     an island without its tie cell, and a spare      fails: island 07 has no tie cell, and
                                     named ``spare_x1_inv``                           ``spare_x1_inv`` breaks the naming rule
``scripts/metal_eco.py``             the C0 and D0 lane DEFs, whose cells differ      fails: the cells differ between the two DEFs
``flow/d1.mk`` (D1 synthesis)        ``make d1-synth RTL_DEFINES=``, which keeps the  stops: D1's netlist equals A0's, the define did
                                     define from synthesis (release 1.3, when D1 was  not reach synthesis
                                     a define)
``flow/d1.mk`` (D1 sources)          ``eco/d1_rtl.patch`` with its hunk moved by 7    stops: the patch is stale, it applies only with
                                     lines                                            an offset
                                     ``eco/d1_rtl.patch`` with one context line       stops: the patch does not apply to ``rtl/`` and
                                     changed                                          ``tb/``
``flow/lib/run_sdc.tcl``             a writer that appends ``source``, a variable     stops: 3 commands are not plain SDC, no file
                                     and an ``if`` to the written file                written
                                     the lane's shift SDC with a delay on a port      stops: the timer warned while reading it
                                     that does not exist
``scripts/flat_timing.py``           D0 on a build whose sign-off folders hold no     fails: ``report.json`` of ``scheat_dde_d0`` is
                                     ``report.json``                                  missing, the run has not finished
``scripts/top_ir.py``                D0 on an empty sign-off folder, then on one      fails: ``report.json`` missing; then fails as
                                     holding a report of ``scheat_dde_c0``            the report of another configuration
``scripts/check_floorplan.py``       release 1.3's D0 lane                            fails: utilization 0.5006 off the target 0.47
                                                                                      by more than 0.03
==================================== ================================================ ==================================================

The floorplan check also caught a real fault: run 34 moved the east lane
column alone, and the east strip, 13.99 um wide after the halo, lost its rows
and became a 15.07 um plain channel.

``scripts/top_ir.py`` stood in for sign-off's drop analysis at the top
while the drop was open, and stays as a second view of the top's grid. It
runs OpenROAD's static analysis on the
top's final DEF with sign-off's per-instance power, the partitions' power
from their own runs, the bumps of ``signoff/scheat_dde.bumps.toml`` and the
layer resistances that the sign-off run used, and changes one thing: each
partition supply pin is cut into pieces 5.4 um long, one top M7 pitch, so
that a partition's current enters along its pins rather than at their
middles. With the pins whole it reproduced sign-off's figures to 0.1% on the
fifth run's grid. ``scripts/rail_drop.py`` adds the top's drop, as sign-off
reads it, to the worst partition's on each rail, against the specification's
3% for the whole hierarchy, which no single run of the command measures.

``scripts/xcheck_netlists.py`` runs the four-state reset bench of
``tests/run_xcheck.sh`` on the routed netlists of the three levels (the top
with its four lanes and the front end), in the four-state simulator with the
kit's cell models and the project's macro models, every register starting at
X. On the B0 netlists of commit 3f17a63's B0 build it passed, with 2,577
core and 235 APB cycles checked, in 9 s; make checks runs it on A0's
netlists and make checks-b0 on B0's. The cell models have no delays, so it
judges reset and initial state, not timing.

The scan shift runs in the four-state simulator on the routed netlists, with
the kit's own cell models. Every flop starts at X, so the bench first shifts
each chain's length in known bits and then checks at least 256 more on every
chain (3,523 edges of ``core_clk`` and 338 of ``apb_clk``). A bit that reads X
or Z counts as wrong. The script also fails when a chain shows no X while it
fills, which would mean that the flops did not start unknown. An open scan
input therefore fails in the simulation as well as in the trace.

We ran it on the final netlists and on a copy of the top netlist with the
first SI pin of chain 13 left open (``.SI()``), on three CPUs with three
simulator threads, in about 1 GB each. The copy was run against the good
netlists' trace (``--expect``), so that the trace did not stop it before the
simulation.

============================== =========== ======= ======= ======= ==========================================
netlists                       read, trace build   run     total   result
============================== =========== ======= ======= ======= ==========================================
final                          6 s         2 s     4 s     12 s    PASS, 16 chains, 38,515 flops, 257 to
                                                                   1,865 bits checked a chain
top with chain 13's SI open    4 s         3 s     5 s     11 s    FAIL, chain 13 reads X on all 1,865
                                                                   checked bits, the other 15 pass
============================== =========== ======= ======= ======= ==========================================

The failing run reported::

    chain 13: 1659 flops traced, 1865 of 1865 bits wrong, first at bit 0 of scan_out[13] (read x, expected 1), 1865 unknown, no chain fits the outputs, FAIL
    15 passed, 1 failed

The boundary-skew limit of 25 ps is the top's setup uncertainty on
``core_clk``, since the port budgets of both levels count from each level's
own mean register arrival; it is our choice, not a limit of the
specification.

Flat timing compares the slack at each partition port in the flat session
with its slack in the partition's own session, where the hold budget
outside the port is zero. A setup margin under zero has always failed. A
hold margin under zero is only noted for A0 and B0, because there the
top's page input reaches 36 of the front end's ports up to 1.5 ps before
that partition's mean clock arrival at FF, while flat hold at those ports
is still +29.8 ps. From C0 on (``--revision c0``) it fails as well.
``--hold-budget fail`` applies C0's rule to another revision, and we ran it
on the B0 layouts, which have the miss::

    BUILD=build CPUS=8-14 taskset -c 8-14 python3 scripts/flat_timing.py --revision b0 \
      --hold-budget fail --cpus 8-14 --threads 7 --out /tmp/flat_b0_hold_fail

    a setup or hold margin under zero fails: the top's side of the path takes more than the partition's budget, or is faster than the zero hold budget
    func   FF     u_front    780   257.4    77.2     0 s_axis_tready             20.6    -1.5    36 s_axis_tdata[175]
    FAULT flat func FF: at 36 ports of u_front the top's side is faster than the zero hold budget, u_front/s_axis_tdata[175] by 1.5 ps (flat hold there 29.8 ps)
    FAULT flat shift FF: at 36 ports of u_front the top's side is faster than the zero hold budget, u_front/s_axis_tdata[175] by 1.5 ps (flat hold there 29.8 ps)
    flat timing: FAIL (2 faults)

The script exited with 1. Without the option the same run passes and
lists the two misses under its notes, as it did before. On the C0 layouts
``make checks-c0`` passes with the new rule, with a least hold margin of
+0.3 ps at ``u_front/s_axis_tdata[175]`` at FF in both modes.

The hand-off SDC of each level, mode and corner is written by the timer on
the final netlist and the views' extraction of that corner
(``flow/lib/run_sdc.tcl``), so that a chip-level timer can read it without
the sign-off installation. ``scripts/check_handoff_sdc.py`` then reads each
one back in a fresh ``sta`` session that loads only the hand-off folder's
netlist, Liberty and SPEF of that corner beside the kit's cells, and times
the same views with the flow's constraint files in a second session. It
fails on any warning or error from ``read_sdc``, on an unconstrained
endpoint, on a constraint that the two sessions hold differently once the
timer has written them out, and on a worst setup or hold slack more than
0.5 ps apart. The comparison of constraints was added when a file without
the macro derates passed on slack alone, because no worst path of the lane
runs through a macro.

The first version wrote one file a mode, with the slow and fast corners
loaded, so that one reference register served every corner. The lane and
the top passed, but the front end missed by up to 0.78 ps at FF (and
0.68 ps at TT in B0), since no register of the front end lies within
0.5 ps of the mean clock arrival at both SS and FF, and the flow's files,
like sign-off, choose the register at each corner in a session of its own.
Written at one corner alone in the layout tool, the B0 front end still
missed by 0.50 ps at TT, because the layout tool and the timer measure the
arrivals a little differently and chose different registers. The files are
now written one a corner in the timer, which chooses the same register as
the flow's files in the check, and every difference is 0.00 ps:

============ ======== ============================ =========================== ============
level        revision func setup / hold, SS (ps)   func setup / hold, FF (ps)  largest
                                                                               difference
============ ======== ============================ =========================== ============
dde_lane     A0       +68.78 / +34.90              +191.42 / +13.08            0.00 ps
dde_front    A0       +32.47 / +37.31              +170.64 / +12.88            0.00 ps
scheat_dde   A0       +94.67 / +39.10              +300.48 / +13.91            0.00 ps
dde_lane     B0       +29.28 / +34.90              +151.92 / +13.08            0.00 ps
dde_front    B0       +10.86 / +37.31              +131.14 / +12.88            0.00 ps
scheat_dde   B0       +55.17 / +39.10              +266.16 / +13.91            0.00 ps
============ ======== ============================ =========================== ============

These slacks are on the hand-off extraction, which differs a little from
sign-off's own. ``make handoff`` on the release 1.0 build took 5 min 50 s:
the 36 timer sessions that write the SDCs, six side by side for each level,
the copies, and the 72 sessions of the check on CPUs 0 to 7, eight at a
time (309 s for each revision's 36). The unread inputs (``apb_paddr[1:0]``
and ``apb_penable`` at the top, ``s_axis_tkeep[0]`` at the front end)
drive no pin, and the timer reports none of them as an unconstrained
endpoint. The bad inputs were copies of the lane's A0 folder with links to
the good views. The rows for the missing derates, the missing output delays
and the writer's own check of plain commands were run on the first version,
with one file a mode; the parts of the check and of the writer that they
reach have not changed since. For example::

    python3 scripts/check_handoff_sdc.py --level dde_lane --cpus 0-7 \
      slack=build/handoff/sdc_bad/slack name=build/handoff/sdc_bad/name

    dde_lane    SLACK func  slow    setup    +63.78 /    +68.78 (-5.00)   hold  +34.90 /  +34.90 (+0.00)   FAIL
    FAULT dde_lane name shift fast hand-off: read_sdc: Warning 366: dde_lane_shift_fast.sdc line 739, port 'in_wdat[5]' not found.

The timing views of every level are written in one layout session a
corner, from the constraints without their port drivers
(``flow/lib/run_views.tcl``): with several corners loaded a fast view can
take the slow corner's clock-to-output and hide hold misses at the top, and
a clock port's driving cell would count into every arc. ``make handoff``
now ends with ``scripts/check_views.py``, which reads the three views of
each level and revision and fails unless each clock-to-output arc is
strictly faster at FF than at TT and at TT than at SS. On the development
build of commit a38c406 (A0 and B0 as release 1.1, C0 as signed off) it
passed at every level of every revision, with FF/SS ratios from 0.52 to
0.65 (2,340 arcs a lane, 1,908 in the front end, 4,572 at the top). As a
probe, the C0 lane's FF view was also written in one session with SS and
FF loaded and ``-corner fast`` named: the layout tool's arcs then equal the
one-corner view's within 0.01 ps, and without a corner named it stops
(STA-0103, several scenes). The check guards the flow's rule, not this
tool's behaviour; the probe is not a test of the rule's absence elsewhere.
