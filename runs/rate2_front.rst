The front end on the rate-2 workload
====================================

The rate-2 derivative reuses the front end's D0 layout as it is, spares
included, since the front end's RTL does not depend on the lane rate. Its
activity does: at a rate of 2 the input bus and the lane bus carry a word
about twice as often. So the same layout is signed off again as
``dde_front_rate2``, with the locked testbench and the power workload at a
lane rate of 2 and A0's 0.9091 ns, under the front end's locked limits
(design review R13). The figures come from the development build at
commit bc2d66d, whose D0 front-end DEF and GDS equal release 1.4's.

================================ ====================== ======================
``dde_front`` (D0 layout)        D0, rate 1, 833.3 ps   rate 2, 909.1 ps
================================ ====================== ======================
sign-off                         PASS, 30 checks        PASS, 28 checks
setup at SS / hold at FF         +12.8 / +12.6 ps       +88.6 / +12.6 ps
power, TT workload               47.1 mW                48.6 mW
static drop, VDD / VSS           0.79% / 0.87%          0.76% / 0.83%
bench, values a cycle            4.00 (rate 1)          7.9795 (goal 7.9),
                                                        7.7917 at width 32
mutants caught                   28 of 30, 19 of 20     27 of 30, 19 of 20
================================ ====================== ======================

The D0 column is release 1.4's run of ``dde_front_d0``. The worst point is
the same in both, the clock buffer ``clkbuf_4_7__f_core_clk`` at (33.1,
202.5) um on VSS. The drop stays
within the front end's 1%: the rate-2 workload moves twice the words a
cycle, but at 909.1 ps in place of 833.3 ps, and the front end's power
rose by 3%. Its grid therefore stays D0's, and the layout is D0's byte for
byte. The configuration has no ``[frozen]`` table, because the frozen
check stops when its start is the final layout itself (the B0 rows in
``signoff/pending``); the layout sums stand for it.

The first whole run failed only ``record``, since ``runs/signoff.csv`` had
no row for the configuration. The second, with ``--record``, gave ``SIGNOFF
PASS dde_front_rate2: 28 passed`` (frozen, antenna, rebuilt, levels, faults
and record not applicable) with the same figures, and wrote the rows. It
was not run with the release bars.
