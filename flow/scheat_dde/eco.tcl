# scheat_dde timing ECO limits for B0: at most 3% of the level's standard cells
# moved and 5% added or resized, no flop added or removed

set eco_move_share 0.03
set eco_change_share 0.05
