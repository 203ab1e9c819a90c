# Scheat-DDE top level at D1, D0 with the register change made in metal
# alone, included ahead of the A0 limits, whose other targets hold unchanged
kind = "block"
kit = "asap7"

# Core clock: 1.20 GHz, as at C0. This entry comes first and binds in func.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# ECO limits of the specification, as shares of D0's standard cells (taps
# and fill aside). A metal-only change adds, removes, moves and resizes
# nothing, so both shares are zero.
[[goal]]
figure = "eco_moved_share"
value = "cells_moved / (placed_cells - cells_added + cells_removed)"
max = 0.03

[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 0.05
