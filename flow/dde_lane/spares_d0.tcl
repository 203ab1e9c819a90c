# dde_lane spare cells

# The lane's C0 cells fill 49.8% of its core against the specification's
# 47% with 3 points allowed, which leaves about 18 um2 for spares. Its
# islands therefore hold the same kinds in the smallest ASAP7 footprint of
# each (1.079 um2 an island against 1.502 um2), and 30 um squares give
# about 16 islands, 1% of the lane's standard cells.
set spare_pitch 30
set spare_plan_distance 25
set island_cells {
  nand2_0 NAND2xp5 nand2_1 NAND2xp5 nor2_0 NOR2xp33 nor2_1 NOR2xp33
  and2_0 AND2x2 and2_1 AND2x2 or2_0 OR2x2 inv_0 INVx1 inv_1 INVx1
  aoi21_0 AOI21xp5 oai21_0 OAI21xp5 mux_0 AO22x1 xor2_0 XOR2xp5
  tiehi TIEHIx1 tielo TIELOx1
}
