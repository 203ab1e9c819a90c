# Scheat-DDE top level at D0, which is C0 with spare cells in the base layers,
# included ahead of the A0 limits, whose other targets hold unchanged
kind = "block"
kit = "asap7"

# Core clock: 1.20 GHz, as at C0. This entry comes first and binds in func.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# ECO limits of the specification, as shares of C0's standard cells (taps
# and fill aside). C0's count is D0's placed cells less those that the ECO
# added, plus those that it removed.
[[goal]]
figure = "eco_moved_share"
value = "cells_moved / (placed_cells - cells_added + cells_removed)"
max = 0.03

[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 0.05
