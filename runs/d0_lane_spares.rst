D0 lane spares within the floorplan's utilization
=================================================

At release 1.3 (commit c4c5e2a) ``make checks-d0`` failed on one check: the
D0 lane's utilization, 0.5006 against the specification's 47% with the 3
points that ``scripts/check_floorplan.py`` allows either way. This record
says why and what changed; the figures come from the development build of
commit b0fd151, with ``make d0 d1`` and a whole sign-off run of the lane's
D0 configuration with ``--record``.

Cause
-----

Utilization is the standard-cell area over the core less the macros
(specification, section *Floorplan*), spares included, since they are
standard cells in the rows. The lane's C0 layout already stood at 0.4977
(4,019.2 um2 of cells in 8,076 um2), so 18.6 um2 was left below 0.500.
Release 1.3's islands held 1.502 um2 each, 18 of them at a 28 um pitch,
24.3 um2 in all.

Attempts weighed
----------------

* Fewer islands of the same cells: the island plan (replayed in Python on
  C0's cells) gives 14 islands at a 32 um pitch and 11 at 36 um, while the
  same cells fit 12 islands at most (a 34 um pitch), 0.74% of the lane's
  cells, against the specification's 1%.
* Counting unused spares apart, as fill and decap are: that would change
  the specification's definition of utilization for D0 alone, so it was
  not done.
* The same kinds in smaller footprints: ASAP7 has NAND2, NOR2, AOI21,
  OAI21 and XOR2 in footprints one or two sites narrower than release
  1.3's strengths (NAND2xp5, NOR2xp33, AOI21xp5, OAI21xp5, XOR2xp5). AND2,
  OR2, the inverter, the AO22 and the ties are already the smallest. An
  island then holds 1.079 um2, and 16 islands fit in 17.3 um2. This was
  done, for the lane alone: the front end (51.1% against 50% with 3
  points) and the top (no target) keep release 1.3's islands and layouts.

The change
----------

``flow/dde_lane/spares_d0.tcl`` now names the lane's island cells and a
30 um pitch; ``flow/lib/run_d0.tcl`` keeps release 1.3's cells for a level
that names none. The specification's section *Spare cells* gives both
columns. Stage log of the lane (``build/d0/dde_lane/eco.log``):

* islands planned: 15 from the grid and 1 for reach, farthest standard
  cell 20.9 um from a planned point;
* 240 spares; the legalizer moved 9 cells, at most 4.4 um
  (``spare_15_tielo``), where no site was free nearer;
* router: 5 violations, then 0; antenna 0 nets, 0 pins;
* timing on the stage's own extraction as C0's: +12.8 ps setup at SS,
  +12.8 ps hold at FF.

Measured from the final DEF (``runs/d0_spares.rst``, by
``scripts/spare_cells.py``): 16 islands, 240 spares, 0.99% of the lane's
24,320 standard cells, farthest standard cell 22.6 um from an island's
centre (limit 30 um). ``scripts/check_floorplan.py`` on the final DEFs:

=================================== =========== ========
layout                              utilization floorplan
                                                check
=================================== =========== ========
C0 lane                             0.4977      PASS
D0 lane, release 1.3 (c4c5e2a)      0.5006      FAIL
D0 lane, 16 smaller islands         0.4998      PASS
=================================== =========== ========

The margin is 0.0002 (1.6 um2): the lane has no room for a further spare
cell of any size without a larger core, which is listed in the README.

What else changed
-----------------

Against release 1.3's sums (``runs/layout_sums_1.3.txt``), in the
development build: the front end's D0 DEF and GDS, the top's D0 DEF and
D1's DEF are equal byte for byte (the front end's stage ran again, since
the shared stage file changed, and wrote the same layout). The lane's D0
DEF, GDS and netlist changed, and so the top's D0 and D1 GDS, which hold
the lane's. The lane's D0 abstract is equal. Its Liberty views differ: the
first differences read were in the numbering of the table templates, and
the rest of the difference was not read, since the old views were not
kept; the top's D0 stage ran again on the new views and wrote the same
DEF.
D1's change (run record *D0 spare cells and the D1 change*) uses two of
the top's islands and is unchanged.

Sign-off
--------

``signoff run signoff/dde_lane_d0.toml --record`` (signoff 1.6d, 14
minutes): ``SIGNOFF PASS dde_lane_d0: 29 passed``. Setup +17.3 ps at SS
(was +17.6 ps), hold +12.0 ps at FF; frozen: 224 cells added (every spare
but the 16 TIEHIs), 0 resized, 0 moved, 21 nets with new wiring; ECO share
0.92%; power 62.0 mW (estimate). The lane's D0 rows of
``runs/signoff.csv`` were written again by this run.

The B0 lane's frozen and goals checks were run again here
(``--only frozen,goals``, signoff 1.6d): the same stop, 'frozen.start is
the final layout itself'.

The lane's static drop at sign-off fell from 0.55% (C0 and release 1.3's
D0, VSS, at ``clkbuf_macro_u_result_u_sram_b_u_macro`` in the top row) to
0.47% (VDD, at a register file). Island 12 now stands beside that clock
buffer, and sign-off's supply network has 337 more segments (270,960
against 270,623 at C0); the cause of the lower figure was not looked into
further. The C0 figure stands for C0.
