.. written by scripts/eco_counts.py from build/dde_lane/final/dde_lane.def and build/b0/dde_lane/final/dde_lane.def, build/dde_front/final/dde_front.def and build/b0/dde_front/final/dde_front.def, build/scheat_dde/final/scheat_dde.def and build/b0/scheat_dde/final/scheat_dde.def

========== ======== ===== ======= ======== ============= ======= ===== ================ =========== ======== ======== =======
level      A0 cells added resized Vt swaps of them flops removed moved added or resized moved share flops A0 flops B0 SLVT B0
========== ======== ===== ======= ======== ============= ======= ===== ================ =========== ======== ======== =======
dde_lane   24320    0     0       0        0             0       0     0.00%            0.00%       5901     5901     0.68%  
dde_front  29937    0     4       33       9             0       3     0.12%            0.01%       6533     6533     2.49%  
scheat_dde 39036    0     0       0        0             0       0     0.00%            0.00%       8387     8387     0.19%  
========== ======== ===== ======= ======== ============= ======= ===== ================ =========== ======== ======== =======

Limits: 5% of A0's standard cells added, resized or swapped in threshold, 3% moved, no flop added or removed, SLVT at most 25%. Taps and fill are not counted.

PASS
