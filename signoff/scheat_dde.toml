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
report = "build/dde_lane/signoff/report.json"

[[macro]]
name = "dde_front"
lef = "build/dde_front/views/dde_front.lef"
lib = { slow = "build/dde_front/views/dde_front_slow.lib", typical = "build/dde_front/views/dde_front_typical.lib", fast = "build/dde_front/views/dde_front_fast.lib" }
gds = "build/dde_front/final/dde_front.gds"
report = "build/dde_front/signoff/report.json"

# Bump points: where each net's M9 and M8 straps cross, on the 40 um bump
# grid of the top's supply mesh (VDD at 14.28 + 40k um, VSS at 11.08 + 40k)
[power]
sources.VDD = [["M9", 14.28, 14.28], ["M9", 14.28, 54.28], ["M9", 14.28, 94.28], ["M9", 14.28, 134.28],
  ["M9", 14.28, 174.28], ["M9", 14.28, 214.28], ["M9", 54.28, 14.28], ["M9", 54.28, 54.28],
  ["M9", 54.28, 94.28], ["M9", 54.28, 134.28], ["M9", 54.28, 174.28], ["M9", 54.28, 214.28],
  ["M9", 94.28, 14.28], ["M9", 94.28, 54.28], ["M9", 94.28, 94.28], ["M9", 94.28, 134.28],
  ["M9", 94.28, 174.28], ["M9", 94.28, 214.28], ["M9", 134.28, 14.28], ["M9", 134.28, 54.28],
  ["M9", 134.28, 94.28], ["M9", 134.28, 134.28], ["M9", 134.28, 174.28], ["M9", 134.28, 214.28],
  ["M9", 174.28, 14.28], ["M9", 174.28, 54.28], ["M9", 174.28, 94.28], ["M9", 174.28, 134.28],
  ["M9", 174.28, 174.28], ["M9", 174.28, 214.28], ["M9", 214.28, 14.28], ["M9", 214.28, 54.28],
  ["M9", 214.28, 94.28], ["M9", 214.28, 134.28], ["M9", 214.28, 174.28], ["M9", 214.28, 214.28],
  ["M9", 254.28, 14.28], ["M9", 254.28, 54.28], ["M9", 254.28, 94.28], ["M9", 254.28, 134.28],
  ["M9", 254.28, 174.28], ["M9", 254.28, 214.28], ["M9", 294.28, 14.28], ["M9", 294.28, 54.28],
  ["M9", 294.28, 94.28], ["M9", 294.28, 134.28], ["M9", 294.28, 174.28], ["M9", 294.28, 214.28],
  ["M9", 334.28, 14.28], ["M9", 334.28, 54.28], ["M9", 334.28, 94.28], ["M9", 334.28, 134.28],
  ["M9", 334.28, 174.28], ["M9", 334.28, 214.28], ["M9", 374.28, 14.28], ["M9", 374.28, 54.28],
  ["M9", 374.28, 94.28], ["M9", 374.28, 134.28], ["M9", 374.28, 174.28], ["M9", 374.28, 214.28]]
sources.VSS = [["M9", 11.08, 11.08], ["M9", 11.08, 51.08], ["M9", 11.08, 91.08], ["M9", 11.08, 131.08],
  ["M9", 11.08, 171.08], ["M9", 11.08, 211.08], ["M9", 11.08, 251.08], ["M9", 51.08, 11.08],
  ["M9", 51.08, 51.08], ["M9", 51.08, 91.08], ["M9", 51.08, 131.08], ["M9", 51.08, 171.08],
  ["M9", 51.08, 211.08], ["M9", 51.08, 251.08], ["M9", 91.08, 11.08], ["M9", 91.08, 51.08],
  ["M9", 91.08, 91.08], ["M9", 91.08, 131.08], ["M9", 91.08, 171.08], ["M9", 91.08, 211.08],
  ["M9", 91.08, 251.08], ["M9", 131.08, 11.08], ["M9", 131.08, 51.08], ["M9", 131.08, 91.08],
  ["M9", 131.08, 131.08], ["M9", 131.08, 171.08], ["M9", 131.08, 211.08],
  ["M9", 131.08, 251.08], ["M9", 171.08, 11.08], ["M9", 171.08, 51.08], ["M9", 171.08, 91.08],
  ["M9", 171.08, 131.08], ["M9", 171.08, 171.08], ["M9", 171.08, 211.08],
  ["M9", 171.08, 251.08], ["M9", 211.08, 11.08], ["M9", 211.08, 51.08], ["M9", 211.08, 91.08],
  ["M9", 211.08, 131.08], ["M9", 211.08, 171.08], ["M9", 211.08, 211.08],
  ["M9", 211.08, 251.08], ["M9", 251.08, 11.08], ["M9", 251.08, 51.08], ["M9", 251.08, 91.08],
  ["M9", 251.08, 131.08], ["M9", 251.08, 171.08], ["M9", 251.08, 211.08],
  ["M9", 251.08, 251.08], ["M9", 291.08, 11.08], ["M9", 291.08, 51.08], ["M9", 291.08, 91.08],
  ["M9", 291.08, 131.08], ["M9", 291.08, 171.08], ["M9", 291.08, 211.08],
  ["M9", 291.08, 251.08], ["M9", 331.08, 11.08], ["M9", 331.08, 51.08], ["M9", 331.08, 91.08],
  ["M9", 331.08, 131.08], ["M9", 331.08, 171.08], ["M9", 331.08, 211.08],
  ["M9", 331.08, 251.08], ["M9", 371.08, 11.08], ["M9", 371.08, 51.08], ["M9", 371.08, 91.08],
  ["M9", 371.08, 131.08], ["M9", 371.08, 171.08], ["M9", 371.08, 211.08],
  ["M9", 371.08, 251.08]]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte offset is unused; the bridge starts on apb_psel and raises apb_pready no sooner than the third cycle, when apb_penable is high by the protocol"

# Clock-domain crossings, all in the APB bridge and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_ack", "u_apb.request"]
reason = "the bridge's four-phase request and acknowledge, each through a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_first", "u_core_reset.stage_second", "u_output_reset.stage_first", "u_output_reset.stage_second"]
reason = "asserted asynchronously and released through the two core reset_syncs"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage_first", "u_apb_reset.stage_second"]
reason = "asserted asynchronously and released through the APB reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage_second"]
reason = "the core's synchronized reset, which the bridge takes into the APB domain through a sync_2ff, so that an access during a core reset ends with pslverr"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_wdata", "u_apb.hold_word", "u_apb.hold_write"]
reason = "an access's address, data and direction, loaded a cycle before the request rises and held until the acknowledge falls; the core reads them only after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_return"]
to = ["u_apb.prdata"]
reason = "the read value, loaded before the core raises the acknowledge and taken by the APB side only after the acknowledge's synchronizer"
