# The lane at a lane rate of 2 (the rate-2 derivative), on its own outline
include = "signoff/dde_lane_rate2.limits.toml"
design = "designs/dde_lane_rate2.json"

# The build folder, for a run on another tree (-D build=PATH)
[vars]
build = "build"

# The synthesized netlist is the base layout's; the final layout holds the spares.
[files]
synth = "$build/rate2/base/dde_lane/synth/netlist.v"
def = "$build/rate2/dde_lane/final/dde_lane.def"
gds = "$build/rate2/dde_lane/final/dde_lane.gds"

# Partition port budgets: in functional mode the delay outside the
# partition at each interface, in ns, the same at both clocks (partition
# interfaces document); in scan shift 60% of the period at every port
[[timing.port]]
name = ["core_clk", "rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["in_wdata", "in_wvalid", "in_dvalid", "in_dmin", "in_dwidth", "in_dcount", "in_dstart", "in_dint64", "in_dfirst"]
modes = ["func"]
input_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["in_wcredit", "in_dcredit"]
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["tot_valid", "tot_sum", "tot_first"]
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["tot_credit"]
modes = ["func"]
input_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["base_valid", "base_value"]
modes = ["func"]
input_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["base_credit"]
modes = ["func"]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["drain_ready"]
modes = ["func"]
output_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["drain_valid"]
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["drain_data"]
modes = ["func"]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["drain_grant"]
modes = ["func"]
input_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/dde_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dde_lane_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# used by the top testbench around this partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
