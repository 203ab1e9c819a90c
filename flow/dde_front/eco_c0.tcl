# dde_front C0 timing ECO: limits and margins

# at most 3% of B0's standard cells moved and 5% added or resized
set eco_move_share 0.03
set eco_change_share 0.05

# On the first B0 trial sign-off read setup 8.6 ps above the ECO's own
# timing and hold 0.3 ps below it. Setup is repaired to 10 ps, and hold
# keeps the layout's own margin.
set eco_setup_margin 10
set eco_hold_margin $hold_margin

# In the first round four rounds of threshold swaps left the prescan's
# position adder at -5.3 ps with 14 LVT cells on its worst path, and sizing
# then stopped at +0.3 ps. Swaps keep cells in place, so they run until no
# endpoint under the margin has an LVT or RVT cell left on its path.
set eco_swap_rounds 16
