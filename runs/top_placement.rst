Top-level placement
===================

.. image:: scheat_dde_place.png

The top is placed with the partitions' placed views: an abstract LEF of
each and one Liberty model per corner, each written in its own session with
only that corner loaded and without the SDC's port drivers. In the picture
the scan is red, the output FIFO blue, the pass-through green, the APB
bridge orange and the rest of the merge purple. All runs are
``make place-scheat_dde``, timed at SS with placement parasitics and ideal
clocks.

Runs
----

==== ======================================================== ========== =========== ======= ========
run  change                                                   WNS (ps)   TNS (ns)    hold    SLVT
==== ======================================================== ========== =========== ======= ========
1    first global placement, density 0.5                      -4,451     -1,305      \+26    6.5%
2    regions kept through the scan swap, density 0.7          -1,073     -182.2      -4.0    11.4%
3    crossing bounds split, APB region by clock domain        -1,184     -166.6      -4.5    9.9%
4    register file free, pass-through pins in bit order       -492.9     -111.0      \+28.7  12.9%
5    pass-through flops fixed under their pins, no SLVT       -337.8     -140.6      \+19.3  0.0%
6    chains run out and back from the scan ports' edge        -322.5     -149.9      \+19.2  0.0%
7    lanes at one value a cycle, die 387.1 x 229.5 um         -270.5     -162.1      \+19.1  0.0%
==== ======================================================== ========== =========== ======= ========

Run 1 is global placement alone. Its worst paths ran through the scan's
adders, whose cells lay partly in the spine and partly in the west input
strip, 70 um away, with up to 2.5 ns of slew on unbuffered wires::

    1   49.4 2535.0 1700.0 4742.3 v _42177_/SN (FAx1_ASAP7_75t_R)
    ...
    -4451.4   slack (VIOLATED)

The regions for the pass-through strips and the output FIFO were in the
floorplan, but the scan swap makes each flop anew and the new cells had left
their groups. The swap now keeps group, place and status, and the density
went to 0.7 so that the top's logic stays in the spine.

In run 2 the worst path crossed from the APB clock to the core clock, from
``u_apb.hold_word`` through the read mux into ``u_apb.read_return``
(-1,073 ps against an 800 ps bound). That bound was meant for the
request and acknowledge. The bridge loads its held words a full apb_clk
cycle before the request rises, so they now get 4 ns, and the two
synchronizer inputs keep 800 ps. The APB region now holds only the bridge's
APB-domain flops, found by tracing each flop's clock to its port.

Run 3 showed the register file's counters failing against themselves
(``u_regs.value_count`` -716 ps): the region at the spine's west end held
the flops 280 um from the output FIFO whose beats they count, and the adder
between them stretched over that distance. The register file is now free.
The pass-through also failed (-638 ps from stage to stage), because the
pin placer had put ``nbr_in[k]`` and ``nbr_out[k]`` at unrelated places.
They now sit in bit order, one above the other on M7.

In run 4 the pass-through flops still stood up to 31 um from their pins,
and repair had raised SLVT to 12.9%. The flops are now placed by the
floorplan in six rows under their own pins and fixed, and layout adds no
SLVT at any level.

Run 5 left ``scan_out[14]`` failing by 141 ps: chain 14 ended on
``u_apb.u_request_sync.stage_second`` in the north-west corner, 230 um from
its port on the south edge. Each chain now takes a slice of the flops across
the scan ports' edge and runs out from that edge and back.

Long paths left after run 7
---------------------------

These need the RTL or the plan, not the flow:

=========================================== ========== ========== ===================================================
start, end                                  endpoints  worst      between
=========================================== ========== ========== ===================================================
``m_axis_tready`` to                        2,833      -270 ps    the pop decision (AO21, OR2) selects the 9:1 read
``u_merge.u_fifo.out_data[*]``                                    mux of 512 bits (OA332, AND2, NAND2, AO21) after the
                                                                  350 ps budget at the port
``m_axis_tready`` to ``u_merge.count_*``    9          -124 ps    counter enables and the FIFO's free-space count
and ``u_merge.space``                                             straight from the port
``u_merge.count_values`` to                 5          -105 ps    the 32-bit add of the beat's value count, across
``u_regs.value_count``                                            the die from the output FIFO (page and error
                                                                  counts alike, -59 and -43 ps)
``u_merge.u_fifo`` to ``m_axis_*`` ports    5          -88 ps     output register through the port gating to the
                                                                  350 ps budget
``u_passthru.stage_north`` to               2          -33 ps     220 um of wire, with the inverters that the
``u_passthru.stage_south``                                        QN-only scan flops need
``u_core_reset.stage_second`` to a port     1          -30 ps     the reset gating of ``s_axis_tready`` and
                                                                  ``m_axis_tvalid`` on opposite edges of the die
=========================================== ========== ========== ===================================================

The first row is most of the TNS. A skid register behind the FIFO, so that
``m_axis_tready`` loads only a few flops, would remove it.

Not checked yet: clock tree and hold at FF. The partitions' views are
placement views with ideal clocks.
