include = "signoff/scheat_dde.limits.toml"
design = "designs/scheat_dde.json"
patience = 3

[files]
synth = "build/scheat_dde/synth/netlist.v"
def = "build/scheat_dde/final/scheat_dde.def"
gds = "build/scheat_dde/final/scheat_dde.gds"

[[mode]]
name = "func"
sdc = ["constraints/scheat_dde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scheat_dde_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[macro]]
name = "dde_lane"
lef = "build/dde_lane/views/dde_lane.lef"
lib = { slow = "build/dde_lane/views/dde_lane_slow.lib", typical = "build/dde_lane/views/dde_lane_typical.lib", fast = "build/dde_lane/views/dde_lane_fast.lib" }
gds = "build/dde_lane/final/dde_lane.gds"

[[macro]]
name = "dde_front"
lef = "build/dde_front/views/dde_front.lef"
lib = { slow = "build/dde_front/views/dde_front_slow.lib", typical = "build/dde_front/views/dde_front_typical.lib", fast = "build/dde_front/views/dde_front_fast.lib" }
gds = "build/dde_front/final/dde_front.gds"
