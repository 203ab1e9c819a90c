# Scheat-DDE top level
kind = "block"
kit = "asap7"
cells = 24000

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

# Port budgets, the same in both revisions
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

# Block throughput is four times the lane rate
[[goal]]
figure = "throughput_share"
value = "bench_values_per_cycle / (4.0 * bench_lane_rate)"
min = 0.9875

[[goal]]
figure = "throughput_share_w32"
value = "bench_values_per_cycle_w32 / (4.0 * bench_lane_rate)"
min = 0.96

# Outline, fixed at RTL freeze: 387.072 x 253.26 um, about 1.6 times as wide as tall
[[goal]]
figure = "die_area_um2"
max = 98030

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.5
max = 1.7
