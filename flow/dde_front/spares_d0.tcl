# dde_front spare cells

# 21 islands of 15 cells, about 1.05% of the front end's standard cells
set spare_pitch 33
set spare_plan_distance 25
