# dde_lane spare cells at a lane rate of 2

# The lane's cells fill 46.8% of its core before the spares, so the
# islands hold the standard kinds and strengths, at a 30 um pitch: about
# 18 islands, 1% of the lane's standard cells, every cell within 25 um of one.
set spare_pitch 30
set spare_plan_distance 25
