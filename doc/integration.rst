Integration notes
=================

Scheat-DDE (``scheat_dde``) decodes Parquet DELTA_BINARY_PACKED pages. Pages
come in on a 256-bit AXI4-Stream port on the west edge, and the values leave
eight to a beat on a 512-bit AXI4-Stream port on the east edge. The block is
configured over APB and carries a neighbouring tile's 513-bit bus from its
north edge to its south edge. Its ports, registers and protocols are
specified in *Interface*.

The chip places the block as one hard macro of 387.072 x 253.26 um, with the
front end (``u_front``) and the four lanes (``u_lane0`` to ``u_lane3``)
already hardened inside it. It is one instance of module ``scheat_dde``
without parameters. The abstract gives no symmetry, so the block is placed as
built (R0). Its origin should sit on a multiple of 0.192 um in x and y, where
the M4 and M6 track grids (pins on the west and east edges) and the M5 and
M7 grids (north and south edges) meet, so that the signal pins stand on the
chip's tracks. The abstract obstructs M1 to M9 over the whole outline, so no
chip wire crosses the block, and the supply comes in from bumps over it.

Hand-off views
--------------

``make handoff`` copies the views of each level into ``build/handoff`` and
writes its SDC files there. The chip needs the top's folder,
``build/handoff/scheat_dde/``, and for a gate-level simulation of the whole
block also the partitions' netlists in ``build/handoff/dde_front/`` and
``build/handoff/dde_lane/`` and the memory models in ``tb/models/``.

====================== ================================== ================================================
view                   files                              contents
====================== ================================== ================================================
abstract               ``scheat_dde.lef``                 outline, signal and supply pins, obstructions
timing                 ``scheat_dde_slow.lib``,           one model per corner: slow (SS, 0.63 V, 100 C),
                       ``scheat_dde_typical.lib``,        typical (TT, 0.70 V, 25 C), fast (FF, 0.77 V,
                       ``scheat_dde_fast.lib``            0 C)
netlist                ``scheat_dde.v``                   the top's routed netlist, with the partitions as
                                                          instances of ``dde_front`` and ``dde_lane``
parasitics             ``scheat_dde_slow.spef``,          the top's own wires, one file per corner
                       ``scheat_dde_typical.spef``,
                       ``scheat_dde_fast.spef``
layout                 ``scheat_dde.gds``                 the top with the partitions' layouts merged in
constraints            ``scheat_dde_func_slow.sdc``,      plain SDC, one file per mode and corner
                       ``scheat_dde_func_typical.sdc``,   (``func`` and ``shift`` at ``slow``,
                       ``scheat_dde_func_fast.sdc``,      ``typical`` and ``fast``), in ps and fF
                       ``scheat_dde_shift_slow.sdc``, ...
checksums              ``SHA256SUMS``                     SHA-256 of each file in the folder
====================== ================================== ================================================

The Liberty models are written from the routed database in the ``func`` mode
at A0's period. They contain the block's clock trees, so each arc counts
from the clock pin. Every port path starts or ends at a register inside
the block, ahead of any memory macro, so no arc passes through one. The macros' own timing, inside the block,
rests on a typical-only model derated by 10% and is an estimate.

The GDS holds the 28 memory macros as empty cells, because the ASAP7
platform ships no layout for them: four ``fakeram_256x128`` in the front end,
and four ``fakeregfile_64x64`` and two ``fakeram7_64x256`` in each lane. Their
layouts must be merged at the chip level.

The SDC files are written by the timer from the routed netlist and its
extraction, so every clock, case value, derate, driving cell, load,
exception and port delay is a plain command with numbers. The port delays
count from the clock arrival at one register inside the block
(``-reference_pin``), the one nearest the mean arrival of all its
registers at that corner. That register differs between corners, which is
why each corner has its own file, and the chip should time each corner with
the file of that corner. The files of one mode differ only in those
reference pins. The macros' 10% derates are set on the library cells
``fakeram_256x128``, ``fakeregfile_64x64`` and ``fakeram7_64x256``, so the
memories' Liberty must keep those names. ``make handoff`` reads every file
back in a fresh timer session on the hand-off views alone and compares its
worst slacks with those of the project's own constraint files, which must
agree within 0.5 ps (``build/handoff/sdc_check.txt``).

Pins
----

The table was read from the PINS section of the top's final DEF
(``build/scheat_dde/final/scheat_dde.def``) with a short script. Positions
are along the edge, from the die's south-west corner. The pass-through pins
are fixed by the floorplan script. The pin placer puts the other pins
inside the ranges given, so a rebuild can move a pin within its range, and
exact positions must be taken from the delivered LEF.

====== ================================================ ===== ======== ===================== ==================
edge   ports                                            pins  layers   placed span (um)      range (um)
====== ================================================ ===== ======== ===================== ==================
west   ``s_axis_tdata`` (256), ``s_axis_tkeep`` (32),   292   M4, M6   y 19.308 to 58.000    y 3 to 58
       ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
east   ``m_axis_tdata`` (512), ``m_axis_tkeep`` (64),   580   M4, M6   y 103.116 to 152.336  y 97.74 to 155.52
       ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready``
north  ``apb_psel``, ``apb_penable``, ``apb_pwrite``,   81    M5, M7   x 18.060 to 54.288    x 18 to 88
       ``apb_paddr`` (12), ``apb_pwdata`` (32),
       ``apb_prdata`` (32), ``apb_pready``,
       ``apb_pslverr``
north  ``core_clk``, ``apb_clk``, ``core_rst_n``,       4     M5, M7   x 230.028 to 245.904  x 230 to 260
       ``apb_rst_n``
north  ``nbr_in`` (513)                                 513   M7       x 93.328 to 224.400   fixed
south  ``nbr_out`` (513)                                513   M7       x 93.328 to 224.400   fixed
south  ``scan_en``, ``test_mode``, ``scan_in`` (16),    34    M5, M7   x 232.044 to 369.900  x 232 to 370
       ``scan_out`` (16)
====== ================================================ ===== ======== ===================== ==================

That is 2,017 signal pins, with ``VDD`` and ``VSS`` besides. The east range
is the height of the top's spine, which carries the merged beats to the
output FIFO by the east edge. ``apb_paddr[1:0]`` and ``apb_penable`` are not
read, because the registers are 32-bit words and the bridge starts on
``apb_psel`` and raises ``apb_pready`` no earlier than the third cycle, when
the protocol has ``apb_penable`` high.

Clocks
------

================ ======================= ========== ========== ======== ============ ============ =================
clock            pin                     func, A0   func, B0   shift    setup        hold         mean register
                                                                        uncertainty  uncertainty  arrival, SS / FF
================ ======================= ========== ========== ======== ============ ============ =================
``core_clk``     north, x 245.904, M7    0.9091 ns  0.8696 ns  10 ns    25 ps        8 ps         310.3 / 187.2 ps
``apb_clk``      north, x 230.028, M5    10 ns      10 ns      10 ns    300 ps       8 ps         279.8 / 178.0 ps
================ ======================= ========== ========== ======== ============ ============ =================

``apb_clk`` is asynchronous to ``core_clk``. The two meet only inside the
APB bridge, through a four-phase request and acknowledge behind a
``sync_2ff`` in each direction, so the chip should declare the clocks
asynchronous and need not balance them. Scan shift runs ``core_clk`` at
100 MHz on the same pin. The mean register arrival is the delay from the pin
to the block's registers, read from the final step of the A0 database, and
it is the point from which the port budgets count. Timing is signed off at
SS for setup and at SS and FF for hold, with 5% OCV on cells and nets.

Resets
------

``core_rst_n`` (north, x 238.956, M5) and ``apb_rst_n`` (north, x 230.032,
M7) are active low. Both are asserted asynchronously and released through a
two-stage ``reset_sync`` in their own clock domain, so the chip needs no
timing on their release. Each must be held low for at least 40 ns (four
``apb_clk`` periods), alone or together, with both clocks running, and the
two can be released in either order.

The length comes from the handshake between the domains, not from the core
logic, which clears in about three ``core_clk`` cycles. The core reset must
reach the APB side through its synchronizer, which then ends a pending access
before the core leaves reset. The APB reset must let the core see the request
fall and the low acknowledge cross back before the APB side leaves reset.

A reset of one domain leaves the other working, and the pass-through has no
reset. After a core reset the page source must restart with a page's first
beat. The behaviour at each port during and after a reset is in
*Interface*, section "Resets". While ``test_mode`` is 1 it holds the
synchronized resets inactive, so neither reset has an effect in scan shift.

The synchronizers' outputs also gate three handshake ports, ``s_axis_tready``
and ``m_axis_tvalid`` on the core reset and ``apb_pready`` on the APB reset.
Each of these ports falls through the asynchronous clear of a ``reset_sync``
flop, with no clock edge on the way. From E0 on the block bounds each path by
one period of the reset pin's own clock, counted from the pin with clock
latency ignored, and the bound includes the port's output budget. The port is
then low at the chip's register, with its outside path, by the next edge of
that clock after the pin falls, which is the first edge that could take a
transfer. At E0's 1.20 GHz, in ps, from the flat timing check on the
sign-off runs' extraction (``make checks-e0``, development build of commit
3ef9631):

=================================== ========== ======== ========== ================ ================
path                                bound      budget   inside,    delay, SS / FF   slack, SS / FF
                                                        at most
=================================== ========== ======== ========== ================ ================
``core_rst_n`` to ``s_axis_tready`` 833.3 ps   400 ps   433.3 ps   399.7 / 229.5    +33.6 / +203.8
``core_rst_n`` to ``m_axis_tvalid`` 833.3 ps   350 ps   483.3 ps   367.7 / 204.9    +115.6 / +278.4
``apb_rst_n`` to ``apb_pready``     10 ns      4.0 ns   6.0 ns     639.7 / 319.7    +5,360.3 / +5,680.3
=================================== ========== ======== ========== ================ ================

The timer leaves a flop's clear arc out of its graph unless
``sta_preset_clear_arcs_enabled`` is set. Sign-off does not set it, so it
times only the recovery check at each flop's reset pin. E0's layout flow sets
it at the top, and the project's own flat timing check (``make checks-e0``)
times the three paths with it in ``func`` at SS and FF, failing on a negative
slack, on a path that it cannot find, and on a bound longer than one period.
In ``shift`` the paths do not exist, because ``test_mode`` holds the
synchronized resets inactive.

A0 to D1 keep the bounds that they were laid out with (1.0 ns from
``core_rst_n`` and 4.0 ns from ``apb_rst_n``), which timed only the
synchronizers' recovery. In their layouts ``core_rst_n`` reaches
``s_axis_tready`` in 539.5 ps at SS (D1, flat timing on the flow's
extraction), 106 ps over the limit above, so there the source can still
find ``s_axis_tready`` high at the first edge a full period after the pin
falls and hand over one more beat.

Each reset pin carries a setup arc against its own clock in the Liberty
models. It comes from the revision's bound on the assertion path, not from a
synchronous release.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers, and it holds for inputs and outputs alike. The
functional budgets are fixed in nanoseconds, so they are the same at A0 and
B0. A test port's budget is 40% of the period of the clock it serves, and in
``shift`` each port gets 40% of the 10 ns period.

================ ========================================================== =================== =========
interface        ports                                                      func, A0 and B0     shift
================ ========================================================== =================== =========
page input       ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``,      0.40 ns             4.0 ns
                 ``s_axis_tlast``, ``s_axis_tvalid`` in,
                 ``s_axis_tready`` out
result output    ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``,      0.35 ns             4.0 ns
                 ``m_axis_tlast``, ``m_axis_tvalid`` out,
                 ``m_axis_tready`` in
pass-through     ``nbr_in`` in, ``nbr_out`` out                             0.45 ns             4.0 ns
APB              ``apb_p*``                                                 4.0 ns              4.0 ns
test, core_clk   ``scan_in[14:0]``, ``scan_out[14:0]``                      40% of the period   4.0 ns
test, apb_clk    ``scan_in[15]``, ``scan_out[15]``                          4.0 ns              4.0 ns
================ ========================================================== =================== =========

``scan_en`` and ``test_mode`` are held constant by case analysis in both
modes (0 in ``func``, 1 in ``shift``), so no change on either is timed and
the chip must treat them as static.

The chip must meet these conditions outside the block:

* On an input, the chip's path from its launching register to the pin takes
  at most the budget at SS. On an output, the path from the pin into the
  chip's capturing register, setup included, takes at most the budget. Both
  count from the block's mean register arrival.
* The least delay outside is taken as zero at each port, so the chip's side
  of a path must be at least zero at FF, counted the same way, and hold
  outside the pin is the chip's to close.
* Inputs are timed as driven by ``BUFx2_ASAP7_75t_L``, and the clocks and
  resets by ``BUFx4_ASAP7_75t_L``. The models allow 314 to 320 ps of
  transition at an input pin, depending on the pin.
* Outputs are timed into 4 fF, so each output should reach a buffer close to
  its pin. A heavier load adds to the block's own delay and comes out of the
  chip's side.

As an example, a boundary path at B0 has 869.6 - 25 = 844.6 ps after the
setup uncertainty. On the page input the chip's side takes up to 400 ps of
it, and the block keeps the other 444.6 ps from the pin to its first
register.

Pass-through
------------

In ``func``, ``nbr_out`` in cycle t + 2 equals ``nbr_in`` in cycle t for each
``core_clk`` cycle, so the latency is exactly two cycles. The two register
stages stand over the west lane column, the first in the north edge strip
and the second in the south strip. Each bit's wire between them runs on M7,
driven by its own INVx11. Bit k of ``nbr_in`` is at
x = 93.328 + 0.256 k um on the north edge, four M7 tracks apart, and bit k of
``nbr_out`` is straight below it on the south edge, so the tiles to the north
and south should put their pins on the same x.

Both ports are timed on ``core_clk`` with 0.45 ns outside, so the
neighbour's driving and receiving registers must be on ``core_clk``. The
stages have no reset and no clock gate. They keep running through either
reset, and for two cycles after the clock starts ``nbr_out`` is unknown. In
``shift`` the 1,026 registers are on the top's core chains, so ``nbr_out``
carries scan data while the chains shift.

Supply
------

The block has one supply domain, with the nets ``VDD`` and ``VSS``. Each
level has M1 and M2 rails and M6 straps, and the partitions' M6 straps are
their supply pins. The top reaches them through M7 straps 0.608 um wide, a
VSS and VDD pair every 5.4 um, and covers the whole die with an M8 and M9
mesh of 2.0 um straps. The M8 pairs run east-west every 10 um. The M9 pairs
run north-south every 8.774 um, a sixteenth of the 140.382 um between the
two lane columns' centre lines (x = 160.452 and 300.834 um). The abstract
lists the supply shapes of M1 to M9 as the ``VDD`` and ``VSS`` pins.

Sign-off feeds the mesh at bumps, 16 um pads on every fourth crossing of a
net's M9 and M8 straps, 77 of each net:

====== ===================================== ============================
net    columns, x (um)                       rows, y (um)
====== ===================================== ============================
VDD    21.870 + 35.096 k, k = 0 to 10        6.68 + 40 j, j = 0 to 6
VSS    18.270 + 35.096 k, k = 0 to 10        3.08 + 40 j, j = 0 to 6
====== ===================================== ============================

The columns are set from the lanes' placed centre lines, so that each lane
column has a VSS bump column 1.8 um west and a VDD column 1.8 um east of its
centre line. The drop analysis draws a partition's current at the middle of
its supply pins, on that line, and these columns keep the path from a bump to
the lanes short. The sources file, ``signoff/scheat_dde.bumps.toml``, is
written by ``scripts/bump_sources.py`` from the top's final DEF
(``make bump-sources``). It has points 2 um apart along the M9 strap under
each pad, 550 a net, and the script fails if a lane has no bump column
within 2.5 um of its centre line. The drop figures below assume the chip's
bumps on these sites. The A0 sign-off run of the clean build of commit
8c95b0c put the block's power at 302.7 mW (B0: 313.1 mW), with the
workload's activity at the typical corner. These figures are estimates:
each memory macro counts as its Liberty power, from a typical-only model,
plus the specification's IR figure (4 mW a single-port macro, 1.5 mW a
register file).

The specification allows at most 3% static drop per rail. The drops of the
levels add, so the limit is shared out between them. The drops rest on the
power estimate above, so they are estimates too:

============= ======== ================================================================
level         limit    static drop, estimate (A0, commit 8c95b0c)
============= ======== ================================================================
top           2%       1.50% on VDD and 1.80% on VSS
``dde_lane``  1%       0.47% on VDD and 0.51% on VSS
``dde_front`` 1%       0.73% on VDD and 0.80% on VSS
============= ======== ================================================================

``scripts/rail_drop.py`` adds the top's drop to the worst partition's on each
rail and holds the sum to 3% in ``make checks``.

Scan and test mode
------------------

The test ports stand on the south edge. In ``func`` both ``scan_en`` and
``test_mode`` must be 0. In ``shift`` both are 1 and both clocks run at
10 ns. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, the clock gates
take ``scan_en`` on their test enable, and ``test_mode`` holds the
synchronized resets inactive. The ``reset_sync`` flops and the first stage of
each synchronizer are on no chain. Only the shift is constrained, and the
SDC has no capture mode.

The chain lengths below were traced on the final netlists by the scan shift
check (``scripts/scan_chains.py``), which then shifted known bits through
all 16 chains in a four-state simulation. An inverting chain gives at
``scan_out[k]`` the complement of the bit shifted in.

============ ================================ ============ ======= ==========
chains       registers                        clock        flops   inverting
============ ================================ ============ ======= ==========
0, 2, 4, 6   chain 0 of lanes 0 to 3          ``core_clk`` 2,950   no
1, 3, 5, 7   chain 1 of lanes 0 to 3          ``core_clk`` 2,951   yes
8            front end chain 0                ``core_clk`` 3,266   no
9            front end chain 1                ``core_clk`` 3,267   yes
10 to 13     the top's core-domain registers  ``core_clk`` 1,659   yes
14           the top's core-domain registers  ``core_clk`` 1,660   no
15           the top's APB-domain registers   ``apb_clk``  82      no
============ ================================ ============ ======= ==========

The chains hold 38,515 flops. The longest has 3,267, so a full load takes
3,267 shift cycles, 32.7 us at 100 MHz.

A0, B0 and C0
-------------

A0 is the base revision, with ``core_clk`` at 909.1 ps (1.10 GHz). B0 is a
timing ECO of the same netlist on A0's databases, to 869.6 ps (1.15 GHz),
and C0 a further timing ECO on B0's databases, to 833.3 ps (1.20 GHz).
The RTL, floorplan, pins, macros, partition budgets and clock tree are frozen
after netlist freeze. Each ECO may resize cells, swap their Vt and add
buffers, moving at most 3% and adding or resizing at most 5% of each level's
standard cells, and it adds or removes no flop. B0 and C0 therefore keep
A0's outline, pins, bump sites, scan chains and port budgets, and a chip
floorplan made for A0 takes them unchanged. Their timing views, netlists
and layouts differ, and must match the revision that the chip is timed for.

================== ================================== ================================== ==================================
                   A0                                 B0                                 C0
================== ================================== ================================== ==================================
databases          ``build/scheat_dde/final/``        ``build/b0/scheat_dde/final/``     ``build/c0/scheat_dde/final/``
views              ``build/handoff/scheat_dde/``      ``build/handoff/b0/scheat_dde/``   ``build/handoff/c0/scheat_dde/``
``func`` SDC       ``scheat_dde_func_CORNER.sdc``     ``scheat_dde_func_b0_CORNER.sdc``  ``scheat_dde_func_c0_CORNER.sdc``
                   (909.1 ps)                         (869.6 ps)                         (833.3 ps)
``shift`` SDC      ``scheat_dde_shift_CORNER.sdc``    the same name                      the same name
LEF                A0's                               B0's, with A0's outline and pins   C0's, with A0's outline and pins
Liberty, SPEF,     A0's                               B0's                               C0's
netlist, GDS
================== ================================== ================================== ==================================

The B0 and C0 views are written from their databases by the rules in
``flow/b0.mk`` and ``flow/c0.mk`` (``make handoff`` writes every revision),
with the same set of files as A0's. At B0 the top and the lanes needed no
change, so their B0 layouts equal A0's and only the front end's cells and
the views that contain it differ (run record *B0 timing ECO*). At C0 every
level changed, almost only in threshold flavour (run record *C0 timing
ECO*). In the C0 top the page input's buffers into the front end are RVT,
so the page input reaches the front end about 2 ps later at FF than in A0
and B0. C0 is released in release 1.2 (commit a38c406), signed off at
every level; B0's lane and top are not signed off (README, open items).

D0 and D1
---------

D0 is C0 with spare cells in every level's base layers, and D1 makes the
register change of the interface document (PAGE_COUNT counts good pages, ID
reads 0x0DDE0002) on D0's top in metal alone. Both keep C0's clock, port
budgets, outline, pins, bump sites and scan chains, and D1 takes D0's
partitions unchanged, so a chip floorplan made for A0 takes them too. The
spares draw leakage alone (specification, section *Spare cells*).

================== ================================== ==================================
                   D0                                 D1
================== ================================== ==================================
databases          ``build/d0/LEVEL/final/``          ``build/d1/scheat_dde/final/``,
                                                      partitions D0's
views              ``build/handoff/d0/LEVEL/``        ``build/handoff/d1/scheat_dde/``,
                                                      partitions D0's
``func`` SDC       ``LEVEL_func_c0_CORNER.sdc``       ``scheat_dde_func_c0_CORNER.sdc``
                   (833.3 ps)                         (833.3 ps)
RTL                as A0 to C0                        A0's with ``eco/d1_rtl.patch``
                                                      (``make d1-src``)
================== ================================== ==================================

A chip that carries D1 must be verified on D1's RTL and bench (``make
d1-src`` writes them to ``build/d1/src``), because its PAGE_COUNT and ID
differ from every earlier revision's.

Open items
----------

The README lists what is open for each revision.
