Floorplan sizes from the first synthesis
========================================

The first synthesis of each level gave the counts below (``make synth-all``,
then ``python3 scripts/cell_report.py build/LEVEL/synth``). Areas are the
placement sites of the standard cells, macros apart. The top is synthesized
with the partitions as black boxes.

============= ======== ========== =========== ======= =========================
level         cells    registers  area (um2)  SLVT    estimate in the plan
============= ======== ========== =========== ======= =========================
dde_lane      19,697   5,901      3,126       6.7%    20,000 cells, 3,000 um2
dde_front     24,479   6,533      3,912       8.8%    19,000 cells, 2,800 um2
scheat_dde    35,712   9,940      5,226       1.6%    17,000 cells, 4,200 um2
============= ======== ========== =========== ======= =========================

The lane's row is at one value a cycle, the package's value since the
comparison below.

Synthesis keeps every register by name (about 5% more cells), which the
estimates did not count. The top is more than twice its planned cell count.
Its registers match the plan's flop budget (9,940 against about 9,200), but
the output FIFO's read and write muxes and the scan adders bring the rest.
The top's synthesized netlist is 1.49 times the 24,000 cells of its limits
file, just under the 1.5 ratio that sign-off allows.

Lane rate
---------

The lane was synthesized at both unpack rates from a copy of ``dde_pkg``
(``make lane-rates``), with the RTL of the same checkout:

========== ======== ========== ===========
LANE_RATE  cells    registers  area (um2)
========== ======== ========== ===========
1          19,811   5,901      3,132
2          22,095   6,299      3,456
========== ======== ========== ===========

Rate 1 lies 189 cells from the 20,000 estimated and rate 2 lies 2,095 above
it, so the plan's rule picks 1, and ``dde_pkg`` now sets it. The earlier
layout runs in these records were built at rate 2, the last ones at rate 1.

Sizes
-----

Utilization is standard-cell area (taps and buffers in, fill and decap out)
over the core less the macros. From floorplan to placement the lane's cell
area grew by 14% in all: scan flops (SDFH for DFFHQN, +0.073 um2 a flop,
+460 um2), taps (about 1,700 cells) and repair buffers. We sized each core
from the placed area so that it lands on the target:

* Lane: at rate 1, 3,800 um2 placed / 0.47 = 8,085 um2, plus the macros
  (4,048 um2), is a core of 12,130 um2. The macro row sets the width (see
  ``lane_floorplan.rst``), 136.08 um, so the core is 89.10 um tall and the
  die 138.24 x 91.26 um. At rate 2 the same sum gave 95.04 um.
* Front end: about 4,800 um2 placed / 0.50 plus four RAMs (5,618 um2) is
  15,420 um2. It spans the top's core height, 225.18 um inside its margin,
  so its core is 68.47 um wide and its die 70.632 x 227.34 um.
* Top: from south to north, margin 1.08, south strip 5.4, lane row 91.26,
  spine 34.02, lane row 91.26, north strip 5.4 and margin 1.08 give 229.5 um.
  From west to east, margin, west input strip 16.2, front end 70.632,
  routing channel 4.32, two lane columns of 138.24, east output strip 17.28
  and margin give 387.072 um, a ratio of 1.69. The top's own logic then has
  about 21,000 um2 of rows for 8,600 um2 of placed cells.

The plan's 344 x 210 um die grows to 387.1 x 229.5 um, mainly because each
level's cells need about 40% more area than estimated. The lanes' width is
set by their macro row, so the ratio ends above 1.6. The global route of
``top_global_route.rst`` says the output strip must grow too.
