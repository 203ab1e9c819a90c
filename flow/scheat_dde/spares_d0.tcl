# scheat_dde spare cells

# The top's logic lies in long channels between the partitions, so reach
# sets the count here: 40 um squares give about 40 islands, 1.5% of the
# top's standard cells.
set spare_pitch 40
set spare_plan_distance 25
