# scheat_dde at a lane rate of 2: the post-route repair keeps within the
# ECO shares, as the rate-1 top's does

set eco_move_share 0.03
set eco_change_share 0.05
