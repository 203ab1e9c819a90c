# Scheat-DDE top level at a lane rate of 2 (the rate-2 derivative)
kind = "block"
kit = "asap7"
# twice the top's corrected estimate of 17,000 cells, which was derived for a rate of 2
cells = 34000

[limits]
# 2% of the 3% static drop; each partition has 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets, as in every revision
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["nbr_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["core_clk", "apb_clk", "core_rst_n", "apb_rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# Test ports, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Eight values a cycle: four lanes at two values a cycle
[[goal]]
figure = "bench_lane_rate"
min = 2
max = 2

[[goal]]
figure = "bench_values_per_cycle"
min = 7.9

[[goal]]
figure = "bench_values_per_cycle_w32"
min = 7.68

# Outline about 1.6 times as wide as tall; its area joins at RTL freeze
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.5
max = 1.7
