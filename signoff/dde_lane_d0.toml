include = ["signoff/dde_lane_d0.limits.toml", "signoff/dde_lane.limits.toml"]
design = "designs/dde_lane.json"

# The build folder, for a run on another tree (-D build=PATH)
[vars]
build = "build"

# The D0 layout, and A0's synthesized netlist, which the ECOs and the spare cells leave as
# it is
[files]
synth = "$build/dde_lane/synth/netlist.v"
def = "$build/d0/dde_lane/final/dde_lane.def"
gds = "$build/d0/dde_lane/final/dde_lane.gds"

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

# The bench takes the core clock's period from +period_ns, first match
# first; sign-off adds A0's from the design file after these.
[power]
workload = "test=workload +period_ns=0.8333"

[[mode]]
name = "func"
sdc = ["constraints/dde_lane_func_c0.sdc"]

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

# The spares' tied inputs and open outputs need no [[allow]]: the structure
# check finds constant outputs and unread inputs at the ports alone, and an
# entry that names the spares fails as naming no finding (run record
# *D0 spare cells and the D1 change*).

# The spare cells are added to C0's routed database. Nothing of C0 may
# change but its fill and the wires that make room for the spares' ties.
[frozen]
start = "$build/c0/dde_lane/final/dde_lane.def"
keep = ["placement", "logic", "netlist", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are new at D0, inputs tied and outputs open, for a later change in metal alone"
