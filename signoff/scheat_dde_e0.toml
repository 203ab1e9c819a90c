# The supply mesh is A0's, so A0's supply sources serve E0 too.
include = ["signoff/scheat_dde_e0.limits.toml", "signoff/scheat_dde.limits.toml", "signoff/scheat_dde.bumps.toml"]
design = "designs/scheat_dde_e0.json"
patience = 3

# The build folder, for a run on another tree (-D build=PATH)
[vars]
build = "build"

# The E0 layout on E0's front end and D0's lanes, and the netlist
# synthesized from E0's RTL, to which the layout adds only the spares
[files]
synth = "$build/e0/scheat_dde/synth/netlist.v"
def = "$build/e0/scheat_dde/final/scheat_dde.def"
gds = "$build/e0/scheat_dde/final/scheat_dde.gds"

# The bench takes the core clock's period from +period_ns, first match
# first; sign-off adds A0's from the design file after these.
[power]
workload = "test=workload +period_ns=0.8333"

[[mode]]
name = "func"
sdc = ["constraints/scheat_dde_func_e0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scheat_dde_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["$build/e0/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$build/e0/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$build/e0/src/tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[macro]]
name = "dde_lane"
lef = "$build/d0/dde_lane/views/dde_lane.lef"
lib = { slow = "$build/d0/dde_lane/views/dde_lane_slow.lib", typical = "$build/d0/dde_lane/views/dde_lane_typical.lib", fast = "$build/d0/dde_lane/views/dde_lane_fast.lib" }
gds = "$build/d0/dde_lane/final/dde_lane.gds"
report = "$build/d0/dde_lane/signoff/report.json"

[[macro]]
name = "dde_front"
lef = "$build/e0/dde_front/views/dde_front.lef"
lib = { slow = "$build/e0/dde_front/views/dde_front_slow.lib", typical = "$build/e0/dde_front/views/dde_front_typical.lib", fast = "$build/e0/dde_front/views/dde_front_fast.lib" }
gds = "$build/e0/dde_front/final/dde_front.gds"
report = "$build/e0/dde_front/signoff/report.json"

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

# The spares' tied inputs and open outputs need no [[allow]]: the structure
# check finds constant outputs and unread inputs at the ports alone, and an
# entry that names the spares fails as naming no finding (run record
# *D0 spare cells and the D1 change*).
