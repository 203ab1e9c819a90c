D0 spare cells and the D1 change
================================

D0 is C0 with spare-cell islands added at every level, so that a late fix
can be made in metal alone. D1 is the first such fix: the register change
of the interface document (PAGE_COUNT counts good pages, ID reads
0x0DDE0002), made on D0's top with eight spare gates and new wires on M1 to
M7. The plan is in the specification, section *Spare cells*. Every figure
below comes from the development build of this change's commit, with the
stages of ``make d0`` and ``make d1`` and whole sign-off runs with
``--record``.

The lane's islands below are release 1.3's. Release 1.3.1 gave the lane 16
islands of smaller cells, to meet its utilization (run record *D0 lane
spares within the floorplan's utilization*); the front end's and the
tops' figures here stand.

D0: the islands
---------------

``flow/lib/run_d0.tcl`` reads a level's C0 final database and extraction,
plans the islands on the level's grid (``flow/LEVEL/spares_d0.tcl``),
removes the fill, places each island's 15 cells at its point with every
other cell locked, legalizes them, routes the ties and fills again. It
fails if a C0 cell moved, changed or went, on routing or antenna
violations, and on negative slack at SS or FF. Planned and measured
(``runs/d0_spares.rst``, written by ``scripts/spare_cells.py`` from the
final DEFs):

=========== ====== ================ ======= ====== ====== ========================= ===============
level       pitch  islands (grid    spares  share  spare  farthest standard cell    router
                   + reach)                        area   from an island (um)       violations
=========== ====== ================ ======= ====== ====== ========================= ===============
dde_lane    28 um  18 (18 + 0)      270     1.11%  0.5%   21.9                      17, then 0
dde_front   33 um  21 (21 + 0)      315     1.05%  0.4%   22.6                      19, then 0
scheat_dde  40 um  46 (40 + 6)      690     1.77%  0.6%   27.1                      21, then 0
=========== ====== ================ ======= ====== ====== ========================= ===============

The legalizer moved a few spares up to 8.5 um (lane), 7.8 um (front end)
and 19.6 um (top, ``spare_16_xor2_0``) from their island's point where no
site was free nearer, which the 30 um reach allows for. The stage's own
timing on its new extraction equals C0's at every level (lane +12.8 /
+12.8 ps, front end +8.1 / +12.9 ps, top +18.8 / +13.5 ps, setup at SS /
hold at FF), since the spares load no net but their ties.

The first build named each island's tie net after its TIELO cell
(``spare_00_tielo``). The frozen check of the first D1 trial then stopped
in the netlist reader: "Cannot add cell ``spare_00_tielo`` because a signal
with the same name was already created". The tie nets are now
``spare_NN_low``, and D0 and D1 were built again before any run below.

The spares' tied inputs and open outputs were to be listed under
``[[allow]]``. Sign-off's structure check looks for constant outputs
and unread inputs at the ports alone, so it finds nothing there, and an
entry that names the spares fails. A copy of the lane's D0 configuration
with two such entries, run with ``--only structure``, gave::

    FAIL  structure    6 of 7 items passed, 28 s
            fail listed: 2 [[allow]] names that match no finding: constant_output spare_*, unread_input spare_*

So the D0 configurations carry no such entry, and say why.

D0 sign-off
-----------

Each D0 configuration includes its D0 limits (``core_clk`` 0.8333 ns first)
ahead of the locked limits, reads the D0 layout, and freezes placement,
logic, netlist, ports, pins, pin order, outline and clock tree from C0's
final DEF with ``except = ["spare_*"]``. ``netlist`` is kept as well,
because ``logic`` and ``placement`` see no change from cells that nothing
reads, and an ``except`` entry that matches no change fails.

Whole runs with ``--record`` (signoff 1.6d), which wrote the D0 rows of
``runs/signoff.csv``:

============== ============ =================== ============ =========== ====================== ===============
configuration  verdict      setup SS / hold FF  drop         power (mW,  frozen (added,         nets with new
                            (ps), func          (estimate)   estimate)   resized, moved)        wiring
============== ============ =================== ============ =========== ====================== ===============
dde_lane_d0    PASS, 29     +17.6 / +12.0       0.55%        62.0        252, 0, 0              31
dde_front_d0   PASS, 29     +12.8 / +12.6       0.87%        47.1        294, 0, 0              34
scheat_dde_d0  PASS, 30     +25.7 / +12.9       1.95%        323.4       644, 0, 0              66
============== ============ =================== ============ =========== ====================== ===============

Every figure equals C0's, since the spares switch never and load nothing.
Sign-off counts 252, 294 and 644 cells added: every spare but the TIEHIs,
whose only pin is open, so that the netlist holds no connection of theirs.
The nets with new wiring are the tie nets and the neighbours that the
router moved around them. The top's run took 61 minutes, 59 of them in DRC,
beside other jobs.

D1: the change in metal alone
-----------------------------

The RTL makes the change at the register that carries the page event
across the die: ``count_page_q`` takes ``count_page && !count_error``
(``DDE_REV_D1``). That path had 489.8 ps of slack at SS, where the counter
add behind ``count_page_q`` has 18.8 ps and could take no gate. The ID
change flips bits 0 and 1 of the read-return word whenever the read enable
meets index 0, on the return word's D inputs.

``flow/lib/run_d1.tcl`` reads D0's top DEF in a scratch session, checks
the cells that it names (the read enable's AND3 and the flops behind it),
takes the nearest free spares of the kinds it needs, takes their inputs
off the tie and wires them:

* page event: ``good_page = page_event AND NOT error_event`` (an inverter
  and an AND2), into ``count_page_q``'s D;
* ID: ``id_read_n = NAND(QN0 AND QN1, QN2 AND enable)`` from the index
  flops' complements and the read enable, then ``return_0 = old_0 AND
  id_read_n`` and ``return_1 = NAND(NOT old_1, id_read_n)``, into
  ``read_return[0]`` and ``[1]`` (three AND2, two NAND2, an inverter).

A source is tapped at the copy of it, behind its buffers, with a load
nearest the spares. The first trial tapped the index flops at their own
outputs, 180 um away in the APB corner: 833 um of new wire. Tapping the
buffered copies that already run to the read logic cut it to 330 um.

Every other net is then made special wiring with the same shapes, so that
the router leaves it alone, the 18 touched nets are routed (0 violations, 0
antenna violations), and ``scripts/splice_def.py`` puts their new entries
into D0's DEF, keeping every other line as it was. ``run_d1_db.tcl`` reads
the spliced DEF back, extracts it and reports the changed paths.

The spares taken and the nets with new wiring (``runs/d1_change.rst``,
written by ``scripts/metal_eco.py`` from the D0 and D1 final DEFs, which
also fails if any cell differs):

==================== ===================== ======================== =======================
spare                master                place (um)               use
==================== ===================== ======================== =======================
spare_11_inv_0       INVx1_ASAP7_75t_L     106.272 133.920          NOT error_event
spare_11_and2_0      AND2x2_ASAP7_75t_L    105.354 134.190          good_page
spare_11_and2_1      AND2x2_ASAP7_75t_L    105.678 134.190          QN0 AND QN1
spare_10_and2_0      AND2x2_ASAP7_75t_L    98.496 111.780           QN2 AND enable
spare_11_nand2_0     NAND2x1_ASAP7_75t_L   104.004 134.190          id_read_n
spare_10_and2_1      AND2x2_ASAP7_75t_L    98.820 111.780           return_0
spare_11_inv_1       INVx1_ASAP7_75t_L     106.434 133.920          NOT old_1
spare_11_nand2_1     NAND2x1_ASAP7_75t_L   104.328 134.190          return_1
==================== ===================== ======================== =======================

Nets with new wiring: 18 by ``scripts/metal_eco.py`` (8 new, 10 with other
pins: the two events, the two old return inputs, four buffered copies and
the two islands' tie nets), 18 by sign-off's frozen check
(``nets_rerouted``). Wire: 104.3 um before and 434.2 um after on those
nets, so 329.9 um and 93 vias were added.

Changed paths, in the stages' own timing on D0's and D1's extraction
(``eco_paths_before.rpt`` and ``eco_paths_after.rpt`` in the stage's
folder):

======================== =============================== ================================ ========================
endpoint                 setup at SS, D0 (ps)            setup at SS, D1 (ps)             hold at FF, D0 / D1 (ps)
======================== =============================== ================================ ========================
``count_page_q``         +489.8 (``u_merge.count_page``) +413.4 (``u_merge.count_error``) +75.7 / +103.0
``u_apb.read_return[0]`` +207.0                          +124.8                           +65.6 / +108.7
``u_apb.read_return[1]`` +188.3                          +105.5                           +59.3 / +94.3
======================== =============================== ================================ ========================

The return word's setup paths start at the output FIFO's state
(``u_merge.u_fifo.out_valid`` and ``count``) through the read enable, and
their paths from the APB-side index flops keep over 3.2 ns of their 4 ns
bound. The whole top reads +18.5 ps setup and +13.5 ps hold after the change,
against +18.8 and +13.5 ps on D0.

D1 sign-off
-----------

``signoff/scheat_dde_d1.toml`` includes the D1 limits ahead of the locked
limits, reads D1's layout on the partitions' D0 views and runs, takes the
D1 RTL synthesized again (``make d1-synth``) as ``files.synth``, runs the
bench with ``DDE_REV_D1`` (``designs/scheat_dde_d1.json``), and freezes base
layers, ports, pins, pin order, outline and clock tree from D0's final DEF,
with M1 to M7 and their vias under ``layers`` and the touched nets under
``except``. A trial of ``--only frozen`` passed before the whole run (20 of
20 items; M1 16 nets allowed, M7 5).

The first whole run failed ``equiv`` alone, on exactly the three changed
registers: ``make d1-synth`` had put the define in the environment of the
recipe's first command only, so ``files.synth`` was A0's netlist. ``rtl``
passed in that run, since it compares with the D1 RTL itself. The recipe
now exports the define and stops if D1's netlist equals A0's (seen to stop
with ``RTL_DEFINES=`` on the command line). The second whole run:

============== ============ =================== ============ =========== ====================== ===============
configuration  verdict      setup SS / hold FF  drop         power (mW,  frozen (added,         nets with new
                            (ps), func          (estimate)   estimate)   resized, moved)        wiring
============== ============ =================== ============ =========== ====================== ===============
scheat_dde_d1  PASS, 30     +25.5 / +12.9       1.95%        323.4       0, 0, 0                18
============== ============ =================== ============ =========== ====================== ===============

``equiv`` proves the D1 netlist against the D1 RTL synthesized again,
``rtl`` against the D1 RTL, ``crossings`` passes with the index flops (APB
domain) now also reaching the return word through the new gates, which the
read enable still qualifies, and the bench and gate-level runs take
``DDE_REV_D1``. The frozen check found every cell, fill included, in its
place, and changes on M1 to M7 only on the 18 nets that ``except`` names.

B0's tool rows tried again
--------------------------

With this build, ``--only frozen`` on ``dde_lane_b0`` and ``--only
frozen,goals`` on ``scheat_dde_b0`` (signoff 1.6d) stopped as before::

    OPEN  frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The rows stay, with this run added to their reasons.

Release run
-----------

Release 1.3's run from a clean checkout of commit c4c5e2a rebuilt D0 and
D1 equal to this build byte for byte, A0 to C0 equal to release 1.2, and
gave the same verdicts and figures under the release bars (run record
*Release 1.3*).
