Runs
====

Every figure is at SS (0.63 V, 100 C) with 5% OCV, placement parasitics
(global-route ones for the last row) and ideal clocks, at 909.1 ps with
25 ps of setup and 8 ps of hold uncertainty. Hold is read at SS alone. Area
is the standard-cell area with taps and buffers, macros and blocks apart.
No run has reached detailed routing, so there is no DRC count yet.

============================================== ============ ============= ========== ========== ======= ========== ======== ===========================
run                                            level        stage         WNS (ps)   TNS (ns)   hold    overflow   DRC      area (um2), die (um)
============================================== ============ ============= ========== ========== ======= ========== ======== ===========================
single macro row (``lane_floorplan.rst``)      dde_lane     placement     +58.2      0          +18.8   not run    not run  4,042, 166.5 x 81.3
two-high register files                        dde_lane     placement     +58.2      0          +18.8   not run    not run  4,029, 138.2 x 95.0
grown RTL, no SLVT from layout                 dde_lane     placement     +69.9      0          +18.8   not run    not run  4,207, 138.2 x 95.0
rate 1, resized core                           dde_lane     placement     +62.9      0          +18.8   not run    not run  3,797, 138.2 x 91.3
first placement (``front_floorplan.rst``)      dde_front    placement     +51.1      0          +18.6   not run    not run  4,735, 68.4 x 234.9
no SLVT from layout                            dde_front    placement     +45.3      0          +18.9   not run    not run  4,773, 68.4 x 234.9
top's new height                               dde_front    placement     +45.7      0          +18.9   not run    not run  4,765, 70.6 x 227.3
1, first global placement (``top_placement``)  scheat_dde   global place  -4,451     -1,305     \+26    not run    not run  7,474, 384.9 x 237.1
2, regions kept through the scan swap          scheat_dde   placement     -1,073     -182.2     -4.0    not run    not run  8,448, 384.9 x 237.1
3, crossing bounds split                       scheat_dde   placement     -1,184     -166.6     -4.5    not run    not run  8,539, 384.9 x 237.1
4, pass-through pins in bit order              scheat_dde   placement     -492.9     -111.0     \+28.7  not run    not run  8,412, 384.9 x 237.1
5, pass-through flops fixed, no SLVT           scheat_dde   placement     -337.8     -140.6     \+19.3  not run    not run  8,414, 384.9 x 237.1
6, chains out and back from the port edge      scheat_dde   global route  -322.5     -149.9     \+19.2  957,172    not run  8,469, 384.9 x 237.1
7, rate-1 lanes (``top_global_route.rst``)     scheat_dde   global route  -396.1     -428.9     \+19.1  973,083    not run  8,592, 387.1 x 229.5
============================================== ============ ============= ========== ========== ======= ========== ======== ===========================

Run 6's WNS and TNS are from placement, run 7's from the global routes
(its placement read -270.5 ps and -162.1 ns). Runs 1 to 5 of the top used
partition views from the partition runs of their time.

Records
-------

=========================== ==========================================================
record                      decided
=========================== ==========================================================
``floorplan_sizing.rst``    cell counts, the lane rate, and every outline from them
``lane_floorplan.rst``      the lane's macro arrangement and size
``front_floorplan.rst``     the front end's RAM array and the macro snapping fix
``top_placement.rst``       the top's regions, crossing bounds, pass-through and chains
``top_global_route.rst``    the spine and the output strip against the route
``ci_flow.rst``             the CI flow's checks, each seen to fail once
=========================== ==========================================================
