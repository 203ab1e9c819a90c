Runs
====

Every figure is at SS (0.63 V, 100 C) with 5% OCV at 909.1 ps, with 25 ps
of setup and 8 ps of hold uncertainty. Placement rows use placement
parasitics and ideal clocks, and hold is read at SS alone there. Final rows
use extracted wires and the built tree, and their hold is the worse of SS
and FF. Area is the standard-cell area with taps and buffers, macros,
blocks and fill apart. DRC is the router's violation count.

============================================== ============ ============= ========== ========== ======= ========== ======== ===========================
run                                            level        stage         WNS (ps)   TNS (ns)   hold    overflow   DRC      area (um2), die (um)
============================================== ============ ============= ========== ========== ======= ========== ======== ===========================
single macro row (``lane_floorplan.rst``)      dde_lane     placement     +58.2      0          +18.8   not run    not run  4,042, 166.5 x 81.3
two-high register files                        dde_lane     placement     +58.2      0          +18.8   not run    not run  4,029, 138.2 x 95.0
grown RTL, no SLVT from layout                 dde_lane     placement     +69.9      0          +18.8   not run    not run  4,207, 138.2 x 95.0
rate 1, resized core                           dde_lane     placement     +62.9      0          +18.8   not run    not run  3,797, 138.2 x 91.3
to GDS (``dde_lane_signoff.rst``)              dde_lane     final         +57.3      0          +12.5   0          0        3,955, 138.2 x 91.3
first placement (``front_floorplan.rst``)      dde_front    placement     +51.1      0          +18.6   not run    not run  4,735, 68.4 x 234.9
no SLVT from layout                            dde_front    placement     +45.3      0          +18.9   not run    not run  4,773, 68.4 x 234.9
top's new height                               dde_front    placement     +45.7      0          +18.9   not run    not run  4,765, 70.6 x 227.3
to GDS (``dde_front_signoff.rst``)             dde_front    final         +52.4      0          +13.0   0          0        4,931, 70.6 x 227.3
1, first global placement (``top_placement``)  scheat_dde   global place  -4,451     -1,305     \+26    not run    not run  7,474, 384.9 x 237.1
2, regions kept through the scan swap          scheat_dde   placement     -1,073     -182.2     -4.0    not run    not run  8,448, 384.9 x 237.1
3, crossing bounds split                       scheat_dde   placement     -1,184     -166.6     -4.5    not run    not run  8,539, 384.9 x 237.1
4, pass-through pins in bit order              scheat_dde   placement     -492.9     -111.0     \+28.7  not run    not run  8,412, 384.9 x 237.1
5, pass-through flops fixed, no SLVT           scheat_dde   placement     -337.8     -140.6     \+19.3  not run    not run  8,414, 384.9 x 237.1
6, chains out and back from the port edge      scheat_dde   global route  -322.5     -149.9     \+19.2  957,172    not run  8,469, 384.9 x 237.1
7, rate-1 lanes (``top_global_route.rst``)     scheat_dde   global route  -396.1     -428.9     \+19.1  973,083    not run  8,592, 387.1 x 229.5
8, output stage at the spine's east end        scheat_dde   global route  -170.5     -12.1      \+19.0  158,872    not run  not kept, 387.1 x 244.1
9, FIFO logic grouped, rows taken out          scheat_dde   global route  -259.7     -6.1       \+19.6  70,011     not run  not kept, 387.1 x 244.6
10, room beside the placement boxes            scheat_dde   global route  +20.2      0          \+18.7  670        not run  not kept, 387.1 x 244.6
11, pass-through inverters in the keep-out     scheat_dde   global route  +13.2      0          \+19.0  5          not run  not kept, 387.1 x 244.6
12, 51.3 um spine, reset register central      scheat_dde   global route  +36.2      0          \+18.7  613        not run  6,409, 387.1 x 246.8
13, pass-through wires dont_touch              scheat_dde   global route  +39.1      0          \+18.9  776        not run  6,025, 387.1 x 246.8
14, 57.78 um spine (``top_global_route``)      scheat_dde   global route  +11.4      0          \+18.8  80         not run  6,056, 387.1 x 253.3
15, partitions' final views (``top_route``)    scheat_dde   global route  -113.6     -6.2       \+18.7  93         not run  6,062, 387.1 x 253.3
17, boxes settled, exclusive fan-in            scheat_dde   global route  +57.1      0          \+18.8  96         not run  not kept, 387.1 x 253.3
20, lane drains paired by column               scheat_dde   global route  +53.5      0          \+18.8  0          not run  not kept, 387.1 x 253.3
24, M3 straps, lanes placed exactly            scheat_dde   final         n/a        n/a        n/a     0          2,137    not kept, 387.1 x 253.3
27, lane columns 0.198 um apart                scheat_dde   final         +35.2      0          \+7.2   0          0        6,625, 387.1 x 253.3
28, test_mode repaired, no critical nets       scheat_dde   final         +7.5       0          \+13.7  0          0        not kept, 387.1 x 253.3
29, rows in the east strip                     scheat_dde   final         +16.9      0          \+11.9  0          0        not kept, 387.1 x 253.3
30, front end at 17.28 um                      scheat_dde   final         +8.8       0          \+12.7  0          0        not kept, 387.1 x 253.3
31, boxes dissolved after global placement     scheat_dde   final         +45.9      0          \+13.1  0          0        not kept, 387.1 x 253.3
32, INVx11 pass-through drivers                scheat_dde   final         +41.2      0          \+13.2  0          0        not kept, 387.1 x 253.3
33, 10 um mesh (``scheat_dde_signoff``)        scheat_dde   final         +41.6      0          \+13.2  0          0        not kept, 387.1 x 253.3
RAM vias with 0.072 um M4 pads                 dde_front    final         +31.1      0          \+13.5  0          0        4,885, 70.6 x 227.3
34, M7 every 5.4 um on the lanes' centre line  scheat_dde   final         +61.3      0          \+13.1  0          0        not kept, 387.1 x 253.3
35, both lane columns 0.972 um west            scheat_dde   final         +33.6      0          \+14.2  0          0        7,235, 387.1 x 253.3
36, budgets per interface, 200 ps top margin   scheat_dde   final         +122.1     0          \+14.2  0          0        6,656, 387.1 x 253.3
clean build a33fdb1 (``clean_signoff``)        dde_lane     final         +68.1      0          \+13.1  0          0        4,019, 138.2 x 91.3
clean build a33fdb1                            dde_front    final         +32.5      0          \+12.6  0          0        4,975, 70.6 x 227.3
37, clean build a33fdb1                        scheat_dde   final         +94.6      0          \+14.1  0          0        6,237, 387.1 x 253.3
38, clean build 8c95b0c (A0, netlist freeze)   scheat_dde   final         +94.6      0          \+14.1  0          0        6,238, 387.1 x 253.3
B0 ECO on 8c95b0c (``b0_eco``)                 dde_front    final (B0)    +10.9      0          \+12.9  0          0        not kept, 70.6 x 227.3
39, release build 4451380 (``release``)        scheat_dde   final         +94.6      0          \+14.1  0          0        6,238, 387.1 x 253.3
40, release build ebc8d68 (``release_1.1``)    scheat_dde   final         +94.6      0          \+14.1  0          0        6,238, 387.1 x 253.3
C0 ECO on B0, run 4 (``c0_eco``)               dde_lane     final (C0)    +12.8      0          \+12.8  0          0        not kept, 138.2 x 91.3
C0 ECO on B0, run 4                            dde_front    final (C0)    +8.1       0          \+12.9  0          0        not kept, 70.6 x 227.3
41, C0 ECO on B0                               scheat_dde   final (C0)    +18.8      0          \+13.5  0          0        not kept, 387.1 x 253.3
42, release build a38c406 (``release_1.2``)    scheat_dde   final         +94.6      0          \+14.1  0          0        6,238, 387.1 x 253.3
D0 spares on C0 (``d0_d1``)                    dde_lane     final (D0)    +12.8      0          \+12.8  0          0        4,043, 138.2 x 91.3
D0 spares on C0                                dde_front    final (D0)    +8.1       0          \+12.9  0          0        5,004, 70.6 x 227.3
43, D0 spares on C0                            scheat_dde   final (D0)    +18.8      0          \+13.5  0          0        6,299, 387.1 x 253.3
44, D1 change in metal alone on D0             scheat_dde   final (D1)    +18.5      0          \+13.5  0          0        6,299, 387.1 x 253.3
45, release build c4c5e2a (``release_1.3``)    scheat_dde   final (D1)    +18.5      0          \+13.5  0          0        6,299, 387.1 x 253.3
D0 lane spares resized (``d0_lane_spares``)    dde_lane     final (D0)    +12.8      0          \+12.8  0          0        4,037, 138.2 x 91.3
1.3's D0 lane rebuilt (``d0_margins``)         dde_lane     final (D0)    +12.8      0          \+12.8  0          0        4,043, 138.2 x 91.3
46, release build 73b8daa (``release_1.4``)    scheat_dde   final (D1)    +18.5      0          \+13.5  0          0        6,299, 387.1 x 253.3
rate-2 lane, first channels (``rate2_lane``)   dde_lane     global route  +53.6 (pl) 0          \+19.0  8          \-       4,225, 152.9 x 91.3
rate-2 lane, channels 26 / 36 um               dde_lane     global route  +72.7 (pl) 0          \+18.8  1          \-       4,225, 152.9 x 91.3
rate-2 lane, M3 adjustment 0.15                dde_lane     final         +58.0      0          \+12.6  0          0        4,388, 152.9 x 91.3
rate-2 lane with 17 islands (signed off)       dde_lane     final         +58.0      0          \+12.6  0          0        4,411, 152.9 x 91.3
rate-2 top, first placement (``rate2_top``)    scheat_dde   global route  +60.7      0          \+18.6  3          not run  7,790, 418.0 x 253.3
rate-2 top, pin band 2.16 um (taken back)      scheat_dde   global route  -197.2     not kept   \+18.6  2          not run  not kept, 418.0 x 253.3
rate-2 top, M2 reserve 0.20 (taken back)       scheat_dde   global route  +60.7      0          \+18.6  3          not run  7,790, 418.0 x 253.3
E0 front end at 833.3 ps, spares (``e0``)      dde_front    final         +6.0       0          \+12.5  0          0        5,013, 70.6 x 227.3
E0 top at 833.3 ps, islands after routing      scheat_dde   final         +49.3      0          \+12.6  0          0        not kept, 387.1 x 253.3
E0 top, islands at placement, ECO (``e0``)     scheat_dde   final         +37.3      0          \+15.7  0          0        6,593, 387.1 x 253.3
============================================== ============ ============= ========== ========== ======= ========== ======== ===========================

Runs 24 to 35 detail-route the top with its clock tree; their WNS and hold
are on the final database's extraction, hold at FF. Runs 28 to 30 were made
in a scratch build folder from the committed flow of their time. Run 6's WNS
and TNS are from placement, those of runs 7 to 20 from the global routes (run 7's placement read -270.5 ps and -162.1 ns, run 14's
-11.0 ps and -0.011 ns). Runs 11 and 34 fail the floorplan check (run 34
left the east strip a 15.07 um plain channel). Run 36 was built in a
scratch folder on partitions closed on the first draft of the per-interface
budgets. Runs 37 and 38 come from clean checkouts (``clean_signoff.rst``),
and the partitions of both builds are byte for byte the same. Run 38 is the
frozen A0 layout, and differs from 37 by the ECO stage's six pass-through
buffers. Run 39, the clean build of release 1.0 (``release.rst``), repeats
run 38's layouts at every level byte for byte, and run 40, the clean build
of release 1.1 (``release_1.1.rst``), repeats them again in both revisions.
Run 42, the clean build of release 1.2 (``release_1.2.rst``), repeats them
in A0 and B0 and repeats run 41's C0 layouts at every level. The B0 row is at 869.6 ps,
in the stage's own timing; the lane and the top needed no B0 change. The
C0 rows are at 833.3 ps, in the C0 stage's own timing on its own
extraction, hold the worse of SS and FF, and so are the D0 and D1 rows. Runs 1 to 5 of the top used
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
``dde_lane_signoff.rst``    the lane's clock tree, route, IR drop and sign-off
``dde_front_signoff.rst``   the front end's clock tree, route, IR drop and sign-off
``top_route.rst``           runs 15 to 27: the top from 80 tracks over to a clean route
``scheat_dde_signoff.rst``  the top's sign-off runs, the pass-through's slew, IR drop
``clean_signoff.rst``       the clean-checkout runs of A0, the pass-through slew fix
``b0_eco.rst``              the B0 timing ECO and its change counts
``release.rst``             release 1.0: make signoff from a clean checkout, make release
``release_1.1.rst``         release 1.1: the clean rebuild equals 1.0, the hand-off check
``c0_eco.rst``              the C0 timing ECO's runs, C0 sign-off, own checks and counts
``release_1.2.rst``         release 1.2: make signoff with the release bars from a clean
                            checkout, all three revisions
``d0_d1.rst``               D0's spare-cell islands, the D1 change in metal alone, their
                            sign-off runs
``release_1.3.rst``         release 1.3: D0 and D1 signed off with the release bars from a
                            clean checkout, A0 to C0 equal to release 1.2
``d0_lane_spares.rst``      the D0 lane's spares in smaller footprints, within its utilization
``release_1.3.1.rst``       release 1.3.1: D0 and D1 signed off again with the release bars
                            from a clean checkout, with the D0 lane's new spares
``release_1.4.rst``         release 1.4: D1 as patches on a copy, signed off again with the
                            release bars from a clean checkout, every layout equal to 1.3.1
``rate2_lane.rst``          the rate-2 derivative's lane: the define, first synthesis, placed
                            paths, the two global routes that overflowed, the layout
``rate2_front.rst``         the front end's D0 layout signed off again on the rate-2 workload
``rate2_top.rst``           the rate-2 top's first synthesis, floorplan, placement and global
                            route
``d0_margins.rst``          the D0 lane's port margin and drop between 1.3 and 1.3.1: a
                            new reference register and the drop solver's rail nodes
``d0_spare_timing.rst``     the nets that the lane's spare stages rerouted and their slack
                            (generated by ``scripts/spare_timing.py``)
``e0.rst``                  E0: the prescan change, its tests and review, the front end and
                            top laid out anew, the top's islands at placement, its ECO
``reset_assertion.rst``     the reset pins' paths to the handshake ports, untimed before
                            E0, their bounds and the flat timing check's new section
=========================== ==========================================================
