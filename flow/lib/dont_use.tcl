# Cells that layout may not add: DFFHQx4 has no scan twin, scan flops and
# clock gates come only from the flow and the RTL, and the thin xp cells
# crowd pin access. Layout adds no SLVT either, so each level keeps the
# share that synthesis gave it, under the 10% that leaves the B0 timing ECO
# its headroom.
set_dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
