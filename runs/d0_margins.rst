D0 lane margins and drop between releases 1.3 and 1.3.1
=======================================================

Between releases 1.3 (c4c5e2a) and 1.3.1 (b0fd151) only the lane's spare
islands changed, yet two lane figures moved. In flat timing at SS the
least hold margin at the lane's ports (flat hold minus the lane's own
budget) went from +8.9 ps at ``u_lane0/tot_sum[0]`` to +1.3 ps at
``u_lane0/tot_first``, and the lane's sign-off drop went from 0.55% (as
at C0) to 0.47%. This record traces both. Neither is a change of a C0
path or of the grid, and the spare stage was left as it is.

The figures come from the development build at commit b7d2387, whose C0
and D0 lane DEFs equal release 1.3.1's (``runs/layout_sums_1.3.1.txt``),
with their sign-off runs, and from release 1.3's D0 lane,
rebuilt outside the repository from an export of commit c4c5e2a: its spare
stage on the same C0 database gave release 1.3's DEF and netlist byte for
byte (``runs/layout_sums_1.3.txt``), and a sign-off run of its D0
configuration with ``--only corners,parasitics,slack`` gave its netlist
and parasitics (setup +17.6 ps, hold +12.0 ps, as at release 1.3).

What the spare stage rerouted
-----------------------------

The stage places each island where fill stood and routes its tie net.
Where a spare's pins meet an old wire, the router moves that wire too. At
1.3 this gave 13 of C0's nets new wiring, and at 1.3.1 five, beside the
tie nets (16 at 1.3.1), which is sign-off's count of 21 nets rerouted.
``scripts/spare_timing.py`` finds these nets from the DEFs and times each
layout in the lane's own session (C0 SDC, sign-off netlist and
parasitics, one corner a session):

.. include:: d0_spare_timing.rst

No rerouted net moved by more than 1.2 ps, and none is near its limit
(the least is +24.4 ps hold at FF). The stage's cost to C0's timing is
within the extraction's noise, so keeping every C0 wire and routing only
the tie nets, as the D1 stage does, would gain nothing that a sign-off
figure shows, and was not done.

The port margin
---------------

Flat timing compares the flat hold slack at each partition port with the
partition's own slack at that port. The own slack is measured against the
lane's port budgets, which sign-off's constraint helper references to one
register, the one whose clock arrival is nearest the mean arrival at the
lane's registers. Clock pessimism removal on a port path then runs only
over the clock tree that the launching register shares with that
reference register.

At 1.3 the reference register at SS changed from
``u_ingress.queue_dmin[0][61]`` (C0) to ``u_ingress.word_data[122]``,
which sits on another branch of the tree. ``tot_first`` is launched by
``u_accum.sum_first``, which shares three tree levels with the C0
reference (``clkbuf_0``, ``clkbuf_2_0_0``, ``clkbuf_4_4__f``) and two with
1.3's, so its pessimism removal fell from 20.69
to 12.65 ps, and its own setup and hold slack both fell by 8.1 ps (+118.69
to +110.54 ps hold). The flat hold slack at the port stayed +120.0 ps at
C0, 1.3 and 1.3.1, so the margin grew from +1.3 to +9.5 ps, and the least
lane margin moved to ``tot_sum[0]`` (+8.9 ps), whose register shares only the
root buffer with either reference (removal 7.06 ps at both). At
1.3.1 the reference is C0's again and every figure at these ports equals
C0's, so the +1.3 ps at ``tot_first`` is C0's own margin, which release
1.2 already recorded. At FF the reference is ``u_ingress.word_data[199]``
in all three layouts.

So no wire or cell on the path changed. The register that the budgets
are referenced to changed, because the arrivals that pick it shifted with
the extraction of a changed layout. We did not trace which arrivals moved.
The zero hold budget at ``tot_first`` is kept by +1.3 ps at C0, D0 and D1,
and is listed as a small margin in the README.

The drop
--------

Sign-off's drop check solves each supply on the grid with each
instance's power from the workload. The lane's power is the same at C0
and 1.3.1 (62.01 mW), and the grid is the same, since the DEFs'
SPECIALNETS sections are equal byte for byte. The worst point at C0 was
the clock buffer of the result SRAM B, ``clkbuf_macro_u_result_u_sram_b_u_macro``,
at the east end of the top row (x 101.52 um), 3.86 mV on VSS (0.551%).
The buffer draws 21.93 uW at C0 and at 1.3.1, and its current runs along
the top row's M1 and M2 rails to the nearest strap at x 98.10 um.

========================================== ========= =========
VSS along the top row (y 90.18 um)          C0        1.3.1
========================================== ========= =========
x 98.39 um                                  1.00 mV   0.98 mV
x 100.98 um                                 3.27 mV   2.53 mV
x 101.52 um (the clock buffer)              3.86 mV   2.81 mV
worst point of the lane                     3.86 mV   3.27 mV
========================================== ========= =========

At 1.3.1 island 8 sits in the top row at x 76.0 to 78.7 um. The solver
places its M1 nodes from the cells on a rail. From x 76.2 um to the row's
end, its M1 nodes on the top rail now lie 0.072 um off the M1 to M2 via
positions (92 of 213 nodes are where they were), so each M1 node ties to
two M2 nodes and the rail end is modeled with less resistance. The same
rail end solved 3.86 mV at C0 and solves 2.81 mV at 1.3.1. The worst
point of the lane is now at the register-file macros (3.27 mV on VDD),
which read 3.27 mV at C0 as well. At 1.3 no island stood in that row's
east part, and the drop was C0's 0.55%.

The fall to 0.47% is therefore a change in how the solver models one
rail end, not a change of the grid or of the currents. We take C0's
0.55% as the lane's drop in the rail budget. That figure is within the
lane's 1% either way.

Not done
--------

The solver's node rule was read from its output, not from its source.
The clock arrivals that moved the reference register at 1.3 were not
measured. The front end's and the top's D0 layouts are release 1.3's and
were not analyzed here.
