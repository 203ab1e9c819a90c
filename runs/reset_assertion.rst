Reset assertion to the handshake ports
======================================

The interface document (*Interface*, section "Resets") has
``s_axis_tready`` and ``m_axis_tvalid`` low from the moment ``core_rst_n``
falls, and ``apb_pready`` from the moment ``apb_rst_n`` falls. The top gates
each of these ports with a ``reset_sync`` output, so the path from the reset
pin runs through the synchronizer flop's asynchronous clear (RESETN to QN of
``DFFASRHQNx1``). The top's SDC bounded the assertion by 1000 ps from
``core_rst_n`` and 4000 ps from ``apb_rst_n``, to keep the three ports
falling promptly.

Cause
-----

RESETN to QN is a Liberty preset or clear arc, and the timer leaves such arcs
out of its graph unless ``sta_preset_clear_arcs_enabled`` is set. Sign-off,
the layout flow and the flat timing check all left it unset, so the bounds
reached only the recovery checks at RESETN, and none of the three ports was
ever timed from its reset pin. We saw it first on a one-flop model at SS
(port into RESETN, inverter and AND2 to an output, with the SDC's bound and
false hold path). ``report_checks -from rst_n -to o`` gave "No paths found",
and with the variable set it gave the path with the APB figures::

    4000.0 4000.0   max_delay
    -4000.0    0.0   output external delay
              0.0   data required time
            -95.5   slack (VIOLATED)

So the old APB bound left nothing for the block, and no layout could have met
it. The old core bound was too loose instead. With C0's 833.3 ps period it
allowed 600 ps inside to ``s_axis_tready``, while the port must be low at
the receiver, with its 400 ps outside, by the next ``core_clk`` edge.

Fix
---

From E0 on each bound is one period of the pin's own clock (833.3 ps and the
10 ns of ``apb_clk``, set by E0's mode file ``scheat_dde_func_e0.sdc``), and
it includes the port's output delay, so the block keeps the period less the
port's budget. A0 to D1 keep the bounds that they were laid out and signed
off with, so their layouts rebuild as released. E0's layout flow sets the
variable at the top, so placement and repair see the three paths, and with
them the paths from ``core_rst_n`` through ``u_core_reset``'s clear to the D
pins of the ``core_rst_n_q`` copies, which meet the same bound there.

The flat timing check has a section that asks for the three paths in
``func`` at SS and FF, once without the clear arcs and once with them. It
fails on a path that it does not find with them, on negative slack, on a
path that takes no RESETN to QN step, and on a required time above the
period less the output delay. From E0 on a miss fails the check, and for A0
to D1 it is noted, since those revisions keep their bounds. In ``shift`` the
paths do not exist, because ``test_mode`` holds the synchronized resets
inactive.

Figures before the fix
----------------------

D1 layouts from the development build, with the final stage's netlists and
SPEF at every level, run as::

    BUILD=<development build> python3 scripts/flat_timing.py --revision d1 \
      --flow scheat_dde --flow dde_lane --flow dde_front --cpus 12-14 --threads 3

In every session the query without the clear arcs found no path. With them:

==================================== ============ ================== ================== ================ ================
path                                 bound (ps)   required, SS (ps)  delay, SS / FF     slack, SS        slack, FF
==================================== ============ ================== ================== ================ ================
*old bounds (copy of the old SDC)*
``core_rst_n`` to ``s_axis_tready``  1000         600.0              539.5 / 289.5      +60.5            +310.5
``core_rst_n`` to ``m_axis_tvalid``  1000         650.0              408.0 / 222.3      +242.0           +427.7
``apb_rst_n`` to ``apb_pready``      4000         0.0                1082.8 / 534.6     -1082.8          -534.6
*new bounds*
``core_rst_n`` to ``s_axis_tready``  833.3        433.3              539.5 / 289.5      -106.2           +143.8
``core_rst_n`` to ``m_axis_tvalid``  833.3        483.3              408.0 / 222.3      +75.3            +261.0
``apb_rst_n`` to ``apb_pready``      10000        6000.0             1082.8 / 534.6     +4917.2          +5465.4
==================================== ============ ================== ================== ================ ================

The run with the old SDC failed as it should::

    FAULT flat func SS: the bound on core_rst_n -> s_axis_tready is looser than one core_clk period, required 600.0 ps against 833.3 - 400.0 = 433.3 ps
    FAULT flat func SS: the bound on core_rst_n -> m_axis_tvalid is looser than one core_clk period, required 650.0 ps against 833.3 - 350.0 = 483.3 ps
    FAULT flat func SS: apb_rst_n -> apb_pready slack -1082.8 ps (delay 1082.8 ps, required 0.0 ps)

The run with the new SDC fails too, on the layout::

    FAULT flat func SS: core_rst_n -> s_axis_tready slack -106.2 ps (delay 539.5 ps, required 433.3 ps)

The other revisions' layouts miss on the same path at SS, each against its
own period: A0 -30.4 ps (509.1 ps inside), B0 -69.9 ps (469.6 ps), C0 and D0
-106.2 ps (433.3 ps). The delay is 539.5 ps in all of them.

Why ``s_axis_tready`` is late
-----------------------------

``core_rst_n`` enters on the north edge at x 238.956 um, and ``u_core_reset``
stands by the page input on the west edge, near (14.7, 60.5) um, with
``s_axis_tready`` at (0, 42.3) um. The pin's net crosses the die through
eleven buffers and reaches RESETN after 346.2 ps. The clear takes 80.6 ps,
and the gate, a buffer with fanout 4, the AND3 and the output buffer take
another 112.7 ps. The pins and the synchronizer's place were fixed by
netlist freeze, so closing the path is a timing ECO on the reset net and the
gates behind the flop. No ECO was tried.

Repair in a layout session on D1
--------------------------------

A scratch layout session on D1's final database (the flow's setup, placement
parasitics, the C0 functional SDC) accepted the variable. Before it was set
the session saw none of the three paths and no violating endpoint (worst
+33.1 ps). After it was set it saw 9 violating endpoints, worst -220.9 ps at
``s_axis_tready`` and TNS -972.1 ps, the ``core_rst_n_q`` copies down to
-210.0 ps among them, and one pass of repair on the finished layout took
every move back. A new layout had to see the paths from placement on, which
E0's does.

E0
--

E0's top, laid out with the variable set, placed the reset's buffers for the
new bound. At placement its estimate read -38.1 ps at ``s_axis_tready``;
after routing and the flow's repair the path met. Flat timing on the flow's
final netlists and extraction, and with E0's mode file swapped for C0's
(the old bounds) to see the check fail:

==================================== ================== ================== =================
path                                 required (ps)      delay, SS / FF     slack, SS / FF
==================================== ================== ================== =================
``core_rst_n`` to ``s_axis_tready``  433.3              386.3 / 225.7      +47.0 / +207.6
``core_rst_n`` to ``m_axis_tvalid``  483.3              330.7 / 189.7      +152.6 / +293.6
``apb_rst_n`` to ``apb_pready``      6000.0             574.4 / 274.7      +5425.6 / +5725.3
==================================== ================== ================== =================

With C0's mode file in place of E0's the check failed on the bounds, as it
must::

    FAULT flat func SS: the bound on core_rst_n -> s_axis_tready is looser than one core_clk period, required 600.0 ps against 833.3 - 400.0 = 433.3 ps
    FAULT flat func SS: the bound on core_rst_n -> m_axis_tvalid is looser than one core_clk period, required 650.0 ps against 833.3 - 350.0 = 483.3 ps
    FAULT flat func SS: apb_rst_n -> apb_pready slack -574.4 ps (delay 574.4 ps, required 0.0 ps)

The sign-off runs' netlists and extraction give the figures of the
integration notes (``make checks-e0``, run record *E0: the prescan change,
laid out anew*).
