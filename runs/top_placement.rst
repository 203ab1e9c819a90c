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
8    registered output stage, at the spine's east end         -22.4      -0.027      \+19.0  0.1%
9    FIFO logic grouped, register file at the spine's west    -7.8       -0.008      \+19.8  0.2%
10   room for port buffers beside the boxes                   +56.8      0           \+18.8  0.2%
11   density 0.45, pass-through inverters fixed               +53.0      0           \+19.0  0.1%
12   51.3 um spine, reset register central, INVx6             +50.3      0           \+18.9  0.2%
13   pass-through inverters and wires dont_touch              +49.0      0           \+19.0  0.2%
14   57.78 um spine                                           -11.0      -0.011      \+18.9  0.2%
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

Runs 8 to 14 are recorded with their global routes in
``top_global_route.rst``, which says what each changed and why.

Paths after run 14
------------------

One endpoint misses setup at placement, ``scan_out[13]`` by 11 ps (the
end of a scan chain, timed in func with 40% of the period), and every
endpoint meets it on the global routes (worst +11.4 ps). The paths that
run 7 left have gone as follows:

=========================================== ========== ========== ===================================================
start, end                                  run 7      run 14     what changed
=========================================== ========== ========== ===================================================
``m_axis_tready`` to                        -270 ps    +132 ps    the RTL's skid and port registers
``u_merge.u_fifo.out_data[*]``
``u_merge.count_*`` to ``u_regs.*_count``   -105 ps    +52 ps     the events' own register, and the register file
                                                                  in a box at the spine's west end with its
                                                                  increments
``u_merge.u_fifo`` to ``m_axis_*`` ports    -88 ps     +233 ps    the FIFO at the spine's east end, the ports on
                                                                  the east edge at the spine's height
``u_passthru.stage_north`` to               -33 ps     +464 ps    an INVx6 under each first-stage flop drives the
``u_passthru.stage_south``                                        whole M7 wire, without repair buffers
reset gating to ``s_axis_tready`` and       -30 ps     +133 ps    the RTL's second reset_sync for the result port,
``m_axis_tvalid``                                                 and the first one kept by the page ports
=========================================== ========== ========== ===================================================

Past the scan chain's end, the worst paths are the register file's 32-bit
increments (``u_regs.error_count[31]``, +52.2 ps), which synthesis maps as
a chain of about 25 OR gates, and the scan's 64-bit adders. Both are logic
depth, not wire. TNS in the table above is in ns.

Not checked yet: clock tree and hold at FF. Runs 10 to 14 use the
partitions' views from their routed databases, the earlier runs their
placed views, both with ideal clocks.
