# scheat_dde C0 timing ECO: limits and margins

# at most 3% of B0's standard cells moved and 5% added or resized
set eco_move_share 0.03
set eco_change_share 0.05

# On the first B0 trial, on the partitions' B0 views, sign-off read setup
# 5.0 ps above the ECO's own timing and hold 0.4 ps below it. Setup is
# repaired to 10 ps, and hold keeps the layout's own margin.
set eco_setup_margin 10
set eco_hold_margin $hold_margin
set eco_swap_rounds 16

# Page input into the front end
source flow/scheat_dde/page_input.tcl
proc level_edits {} { slow_page_input }
