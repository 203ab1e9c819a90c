# dde_lane spare cells

# 18 islands of 15 cells, about 1.1% of the lane's standard cells
set spare_pitch 28
set spare_plan_distance 25
