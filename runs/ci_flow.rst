CI flow on the lane
===================

``make ci-flow`` takes the lane through synthesis, floorplan, global
placement with the chains stitched, repair and detailed placement. Each
layout step stops on a constraint that matches nothing, an endpoint that
check_setup finds unconstrained, an illegal macro or an open supply pin.
Then ``scripts/check_floorplan.py`` holds the placed DEF to the floorplan
and scan targets, and the equivalence check proves the placed netlist,
with ``scan_en`` held at 0 and the scan outputs left out, equal to the RTL.

Each check was seen to fail once on a bad input, in a scratch session on
the placed lane (``flow/lib/checks.tcl`` procedures, the checker script
and the equivalence script unchanged):

==================================== =====================================================
bad input                            result
==================================== =====================================================
SDC naming ``no_such_port``          ``1 constraint targets match nothing``
SDC with the clock alone             ``check_setup is not clean`` (the SE pins and ports
                                     listed)
one register file moved onto another ``macro g_buffer\[1\].u_rf.u_macro overlaps
                                     g_buffer\[0\].u_rf.u_macro``
one cell's VDD pin disconnected      ``unconnected supply: _23122_/VDD``
floorplan DEF, before stitching      ``chain 0: not stitched from scan_in[0] to
                                     scan_out[0] (0 flops followed)``
lane DEF held to the front end's     ``base_value[20] on the bottom edge, not right`` and
pin sides                            984 more
placed netlist with one AND2 made    not equivalent (exit 1), suspect ``drain_data[10]``
an OR2
==================================== =====================================================

On the unchanged lane the equivalence check passed in 8 s, with ``scan_en``
held at 0 and registers matched freely. The checker's own lines are quoted in
the tools' notes.

The floorplan check also found two faults of its own first version: it
missed buffers and inverters that repair puts into the chains and into the
``scan_en`` tree, and it now follows both, with the tree's polarity.
