.. written by scripts/eco_counts.py from build/b0/dde_lane/final/dde_lane.def and build/c0/dde_lane/final/dde_lane.def, build/b0/dde_front/final/dde_front.def and build/c0/dde_front/final/dde_front.def, build/b0/scheat_dde/final/scheat_dde.def and build/c0/scheat_dde/final/scheat_dde.def

========== ======== ===== ======= ======== ============= ======= ===== ================ =========== ======== ======== =======
level      B0 cells added resized Vt swaps of them flops removed moved added or resized moved share flops B0 flops C0 SLVT C0
========== ======== ===== ======= ======== ============= ======= ===== ================ =========== ======== ======== =======
dde_lane   24320    0     0       262      0             0       0     1.08%            0.00%       5901     5901     1.76%  
dde_front  29937    0     12      979      3             0       3     3.31%            0.01%       6533     6533     5.77%  
scheat_dde 39036    0     0       286      0             0       0     0.73%            0.00%       8387     8387     0.19%  
========== ======== ===== ======= ======== ============= ======= ===== ================ =========== ======== ======== =======

Limits: 5% of B0's standard cells added, resized or swapped in threshold, 3% moved, no flop added or removed, SLVT at most 25%. Taps and fill are not counted.

PASS
