# Scheat-DDE front-end partition at E0, laid out anew from D1's RTL with the
# prescan change, included ahead of the A0 limits, whose other targets hold
# unchanged
kind = "block"
kit = "asap7"

# Core clock: 1.20 GHz, as from C0 on. This entry comes first and binds in
# func.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]
