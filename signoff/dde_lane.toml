include = "signoff/dde_lane.limits.toml"
design = "designs/dde_lane.json"

[files]
synth = "build/dde_lane/synth/netlist.v"
def = "build/dde_lane/final/dde_lane.def"
gds = "build/dde_lane/final/dde_lane.gds"

# Partition port budgets: every port is registered on both sides, and the
# top's wire between the two registers gets 60% of the period
[[timing.port]]
name = ["core_clk", "rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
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
