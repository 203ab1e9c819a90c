# The front end's E0 layout, unchanged, signed off again for the rate-2
# derivative: its bench and power workload run at a lane rate of 2, at A0's
# 0.9091 ns.
include = "signoff/dde_front.limits.toml"
design = "designs/dde_front_rate2.json"

# The build folder, for a run on another tree (-D build=PATH)
[vars]
build = "build"

# The E0 layout, and the netlist synthesized from E0's RTL, to which the
# layout adds only the spares
[files]
synth = "$build/e0/front_base/dde_front/synth/netlist.v"
def = "$build/e0/dde_front/final/dde_front.def"
gds = "$build/e0/dde_front/final/dde_front.gds"

# Partition port budgets: in functional mode the delay outside the
# partition at each interface, in ns, the same at both clocks (partition
# interfaces document); in scan shift 60% of the period at every port
[[timing.port]]
name = ["core_clk", "rst_n"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["lane_wdata", "lane_wvalid", "lane_dvalid", "lane_dmin", "lane_dwidth", "lane_dcount", "lane_dstart", "lane_dint64", "lane_dfirst"]
modes = ["func"]
output_ns = [0.0, 0.58]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["lane_wcredit", "lane_dcredit"]
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["pg_valid", "pg_end", "pg_first", "pg_count", "pg_err", "pg_good"]
modes = ["func"]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["fv_valid"]
modes = ["func"]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["pg_credit", "fv_credit"]
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["s_axis_tdata", "s_axis_tkeep", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid"]
modes = ["func"]
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 0.52]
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
sdc = ["constraints/dde_front_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dde_front_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# used by the top testbench around this partition
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# used by the top testbench around this partition
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "tkeep is contiguous from byte 0 and every beat carries byte 0, so the kept-byte count needs only the highest set bit"

# The spares' tied inputs and open outputs need no [[allow]]: the structure
# check finds constant outputs and unread inputs at the ports alone, and an
# entry that names the spares fails as naming no finding (run record
# *D0 spare cells and the D1 change*).
