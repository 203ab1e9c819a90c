# Scheat-DDE lane partition at a lane rate of 2 (the rate-2 derivative)
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# IR analysis power of each macro
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_64x64 = 1.5

# Core clock: 1.10 GHz, scan shift at 100 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9091
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# The derivative unpacks two values a cycle in every lane
[[goal]]
figure = "bench_lane_rate"
min = 2
max = 2
