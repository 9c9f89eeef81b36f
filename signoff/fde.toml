include = "signoff/fde.limits.toml"
design = "design.json"

[files]
synth = "build/fde/synth.v"
def = "build/fde/final.def"
gds = "build/fde/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "preset_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so that the tester drives the resets straight into the logic"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_status_cdc.request", "u_regs.u_status_cdc.acknowledge", "u_regs.u_clear_cdc.request", "u_regs.u_clear_cdc.acknowledge"]
reason = "four-phase handshakes whose request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status_cdc.holding"]
reason = "the status word is held for the whole handshake and loaded in pclk on the rising synchronized request"
