include = "signoff/fde_eco.limits.toml"
name = "fde_eco"
# The production revision's RTL and testbench: the frozen ones with the patches of eco/ applied
# (make production-sources).
design = "build/production/design.json"
# Tool time-outs doubled: this run follows the base's on the same machine, and under that load the
# rtl check's netlist reader was seen to time out at the single limit.
patience = 2

# The production revision by default: the layout of the functional ECO. The margin of the base
# under the production constraints is read with -D layout=build/fde/final.
[vars]
layout = "build/production/fde_production"

# After the functional change, equivalence compares the layout with the patched RTL synthesized
# as the base is.
[files]
synth = "build/production/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN
# Against the production layout of release 1.0, the timing ECO of the routed base. The
# functional ECO changes logic, so logic is not kept; the rest is.
[frozen]
start = "build/eco/fde_eco.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]

# POWER
# The chip's M9 straps cross the block every 10.8 um, VDD and VSS in turn, and feed its M8
# straps where they cross them (specification, power grid).
[power]
mode = "func"
sources.VDD = [
  ["M8", 2.43, 6.65], ["M8", 24.03, 6.65], ["M8", 45.63, 6.65], ["M8", 67.23, 6.65], ["M8", 88.83, 6.65], ["M8", 110.43, 6.65], ["M8", 132.03, 6.65], ["M8", 153.63, 6.65], ["M8", 175.23, 6.65], ["M8", 196.83, 6.65], ["M8", 218.43, 6.65], ["M8", 240.03, 6.65], ["M8", 261.63, 6.65], ["M8", 283.23, 6.65],
  ["M8", 2.43, 17.45], ["M8", 24.03, 17.45], ["M8", 45.63, 17.45], ["M8", 67.23, 17.45], ["M8", 88.83, 17.45], ["M8", 110.43, 17.45], ["M8", 132.03, 17.45], ["M8", 153.63, 17.45], ["M8", 175.23, 17.45], ["M8", 196.83, 17.45], ["M8", 218.43, 17.45], ["M8", 240.03, 17.45], ["M8", 261.63, 17.45], ["M8", 283.23, 17.45],
  ["M8", 2.43, 28.25], ["M8", 24.03, 28.25], ["M8", 45.63, 28.25], ["M8", 67.23, 28.25], ["M8", 88.83, 28.25], ["M8", 110.43, 28.25], ["M8", 132.03, 28.25], ["M8", 153.63, 28.25], ["M8", 175.23, 28.25], ["M8", 196.83, 28.25], ["M8", 218.43, 28.25], ["M8", 240.03, 28.25], ["M8", 261.63, 28.25], ["M8", 283.23, 28.25],
  ["M8", 2.43, 39.05], ["M8", 24.03, 39.05], ["M8", 45.63, 39.05], ["M8", 67.23, 39.05], ["M8", 88.83, 39.05], ["M8", 110.43, 39.05], ["M8", 132.03, 39.05], ["M8", 153.63, 39.05], ["M8", 175.23, 39.05], ["M8", 196.83, 39.05], ["M8", 218.43, 39.05], ["M8", 240.03, 39.05], ["M8", 261.63, 39.05], ["M8", 283.23, 39.05],
  ["M8", 2.43, 49.85], ["M8", 24.03, 49.85], ["M8", 45.63, 49.85], ["M8", 67.23, 49.85], ["M8", 88.83, 49.85], ["M8", 110.43, 49.85], ["M8", 132.03, 49.85], ["M8", 153.63, 49.85], ["M8", 175.23, 49.85], ["M8", 196.83, 49.85], ["M8", 218.43, 49.85], ["M8", 240.03, 49.85], ["M8", 261.63, 49.85], ["M8", 283.23, 49.85],
  ["M8", 2.43, 60.65], ["M8", 24.03, 60.65], ["M8", 45.63, 60.65], ["M8", 67.23, 60.65], ["M8", 88.83, 60.65], ["M8", 110.43, 60.65], ["M8", 132.03, 60.65], ["M8", 153.63, 60.65], ["M8", 175.23, 60.65], ["M8", 196.83, 60.65], ["M8", 218.43, 60.65], ["M8", 240.03, 60.65], ["M8", 261.63, 60.65], ["M8", 283.23, 60.65],
  ["M8", 2.43, 71.45], ["M8", 24.03, 71.45], ["M8", 45.63, 71.45], ["M8", 67.23, 71.45], ["M8", 88.83, 71.45], ["M8", 110.43, 71.45], ["M8", 132.03, 71.45], ["M8", 153.63, 71.45], ["M8", 175.23, 71.45], ["M8", 196.83, 71.45], ["M8", 218.43, 71.45], ["M8", 240.03, 71.45], ["M8", 261.63, 71.45], ["M8", 283.23, 71.45],
  ["M8", 2.43, 82.25], ["M8", 24.03, 82.25], ["M8", 45.63, 82.25], ["M8", 67.23, 82.25], ["M8", 88.83, 82.25], ["M8", 110.43, 82.25], ["M8", 132.03, 82.25], ["M8", 153.63, 82.25], ["M8", 175.23, 82.25], ["M8", 196.83, 82.25], ["M8", 218.43, 82.25], ["M8", 240.03, 82.25], ["M8", 261.63, 82.25], ["M8", 283.23, 82.25],
  ["M8", 2.43, 93.05], ["M8", 24.03, 93.05], ["M8", 45.63, 93.05], ["M8", 67.23, 93.05], ["M8", 88.83, 93.05], ["M8", 110.43, 93.05], ["M8", 132.03, 93.05], ["M8", 153.63, 93.05], ["M8", 175.23, 93.05], ["M8", 196.83, 93.05], ["M8", 218.43, 93.05], ["M8", 240.03, 93.05], ["M8", 261.63, 93.05], ["M8", 283.23, 93.05],
  ["M8", 2.43, 103.85], ["M8", 24.03, 103.85], ["M8", 45.63, 103.85], ["M8", 67.23, 103.85], ["M8", 88.83, 103.85], ["M8", 110.43, 103.85], ["M8", 132.03, 103.85], ["M8", 153.63, 103.85], ["M8", 175.23, 103.85], ["M8", 196.83, 103.85], ["M8", 218.43, 103.85], ["M8", 240.03, 103.85], ["M8", 261.63, 103.85], ["M8", 283.23, 103.85],
  ["M8", 2.43, 114.65], ["M8", 24.03, 114.65], ["M8", 45.63, 114.65], ["M8", 67.23, 114.65], ["M8", 88.83, 114.65], ["M8", 110.43, 114.65], ["M8", 132.03, 114.65], ["M8", 153.63, 114.65], ["M8", 175.23, 114.65], ["M8", 196.83, 114.65], ["M8", 218.43, 114.65], ["M8", 240.03, 114.65], ["M8", 261.63, 114.65], ["M8", 283.23, 114.65],
  ["M8", 2.43, 125.45], ["M8", 24.03, 125.45], ["M8", 45.63, 125.45], ["M8", 67.23, 125.45], ["M8", 88.83, 125.45], ["M8", 110.43, 125.45], ["M8", 132.03, 125.45], ["M8", 153.63, 125.45], ["M8", 175.23, 125.45], ["M8", 196.83, 125.45], ["M8", 218.43, 125.45], ["M8", 240.03, 125.45], ["M8", 261.63, 125.45], ["M8", 283.23, 125.45],
  ["M8", 2.43, 136.25], ["M8", 24.03, 136.25], ["M8", 45.63, 136.25], ["M8", 67.23, 136.25], ["M8", 88.83, 136.25], ["M8", 110.43, 136.25], ["M8", 132.03, 136.25], ["M8", 153.63, 136.25], ["M8", 175.23, 136.25], ["M8", 196.83, 136.25], ["M8", 218.43, 136.25], ["M8", 240.03, 136.25], ["M8", 261.63, 136.25], ["M8", 283.23, 136.25],
]
sources.VSS = [
  ["M8", 13.23, 4.05], ["M8", 34.83, 4.05], ["M8", 56.43, 4.05], ["M8", 78.03, 4.05], ["M8", 99.63, 4.05], ["M8", 121.23, 4.05], ["M8", 142.83, 4.05], ["M8", 164.43, 4.05], ["M8", 186.03, 4.05], ["M8", 207.63, 4.05], ["M8", 229.23, 4.05], ["M8", 250.83, 4.05], ["M8", 272.43, 4.05],
  ["M8", 13.23, 14.85], ["M8", 34.83, 14.85], ["M8", 56.43, 14.85], ["M8", 78.03, 14.85], ["M8", 99.63, 14.85], ["M8", 121.23, 14.85], ["M8", 142.83, 14.85], ["M8", 164.43, 14.85], ["M8", 186.03, 14.85], ["M8", 207.63, 14.85], ["M8", 229.23, 14.85], ["M8", 250.83, 14.85], ["M8", 272.43, 14.85],
  ["M8", 13.23, 25.65], ["M8", 34.83, 25.65], ["M8", 56.43, 25.65], ["M8", 78.03, 25.65], ["M8", 99.63, 25.65], ["M8", 121.23, 25.65], ["M8", 142.83, 25.65], ["M8", 164.43, 25.65], ["M8", 186.03, 25.65], ["M8", 207.63, 25.65], ["M8", 229.23, 25.65], ["M8", 250.83, 25.65], ["M8", 272.43, 25.65],
  ["M8", 13.23, 36.45], ["M8", 34.83, 36.45], ["M8", 56.43, 36.45], ["M8", 78.03, 36.45], ["M8", 99.63, 36.45], ["M8", 121.23, 36.45], ["M8", 142.83, 36.45], ["M8", 164.43, 36.45], ["M8", 186.03, 36.45], ["M8", 207.63, 36.45], ["M8", 229.23, 36.45], ["M8", 250.83, 36.45], ["M8", 272.43, 36.45],
  ["M8", 13.23, 47.25], ["M8", 34.83, 47.25], ["M8", 56.43, 47.25], ["M8", 78.03, 47.25], ["M8", 99.63, 47.25], ["M8", 121.23, 47.25], ["M8", 142.83, 47.25], ["M8", 164.43, 47.25], ["M8", 186.03, 47.25], ["M8", 207.63, 47.25], ["M8", 229.23, 47.25], ["M8", 250.83, 47.25], ["M8", 272.43, 47.25],
  ["M8", 13.23, 58.05], ["M8", 34.83, 58.05], ["M8", 56.43, 58.05], ["M8", 78.03, 58.05], ["M8", 99.63, 58.05], ["M8", 121.23, 58.05], ["M8", 142.83, 58.05], ["M8", 164.43, 58.05], ["M8", 186.03, 58.05], ["M8", 207.63, 58.05], ["M8", 229.23, 58.05], ["M8", 250.83, 58.05], ["M8", 272.43, 58.05],
  ["M8", 13.23, 68.85], ["M8", 34.83, 68.85], ["M8", 56.43, 68.85], ["M8", 78.03, 68.85], ["M8", 99.63, 68.85], ["M8", 121.23, 68.85], ["M8", 142.83, 68.85], ["M8", 164.43, 68.85], ["M8", 186.03, 68.85], ["M8", 207.63, 68.85], ["M8", 229.23, 68.85], ["M8", 250.83, 68.85], ["M8", 272.43, 68.85],
  ["M8", 13.23, 79.65], ["M8", 34.83, 79.65], ["M8", 56.43, 79.65], ["M8", 78.03, 79.65], ["M8", 99.63, 79.65], ["M8", 121.23, 79.65], ["M8", 142.83, 79.65], ["M8", 164.43, 79.65], ["M8", 186.03, 79.65], ["M8", 207.63, 79.65], ["M8", 229.23, 79.65], ["M8", 250.83, 79.65], ["M8", 272.43, 79.65],
  ["M8", 13.23, 90.45], ["M8", 34.83, 90.45], ["M8", 56.43, 90.45], ["M8", 78.03, 90.45], ["M8", 99.63, 90.45], ["M8", 121.23, 90.45], ["M8", 142.83, 90.45], ["M8", 164.43, 90.45], ["M8", 186.03, 90.45], ["M8", 207.63, 90.45], ["M8", 229.23, 90.45], ["M8", 250.83, 90.45], ["M8", 272.43, 90.45],
  ["M8", 13.23, 101.25], ["M8", 34.83, 101.25], ["M8", 56.43, 101.25], ["M8", 78.03, 101.25], ["M8", 99.63, 101.25], ["M8", 121.23, 101.25], ["M8", 142.83, 101.25], ["M8", 164.43, 101.25], ["M8", 186.03, 101.25], ["M8", 207.63, 101.25], ["M8", 229.23, 101.25], ["M8", 250.83, 101.25], ["M8", 272.43, 101.25],
  ["M8", 13.23, 112.05], ["M8", 34.83, 112.05], ["M8", 56.43, 112.05], ["M8", 78.03, 112.05], ["M8", 99.63, 112.05], ["M8", 121.23, 112.05], ["M8", 142.83, 112.05], ["M8", 164.43, 112.05], ["M8", 186.03, 112.05], ["M8", 207.63, 112.05], ["M8", 229.23, 112.05], ["M8", 250.83, 112.05], ["M8", 272.43, 112.05],
  ["M8", 13.23, 122.85], ["M8", 34.83, 122.85], ["M8", 56.43, 122.85], ["M8", 78.03, 122.85], ["M8", 99.63, 122.85], ["M8", 121.23, 122.85], ["M8", 142.83, 122.85], ["M8", 164.43, 122.85], ["M8", 186.03, 122.85], ["M8", 207.63, 122.85], ["M8", 229.23, 122.85], ["M8", 250.83, 122.85], ["M8", 272.43, 122.85],
  ["M8", 13.23, 133.65], ["M8", 34.83, 133.65], ["M8", 56.43, 133.65], ["M8", 78.03, 133.65], ["M8", 99.63, 133.65], ["M8", 121.23, 133.65], ["M8", 142.83, 133.65], ["M8", 164.43, 133.65], ["M8", 186.03, 133.65], ["M8", 207.63, 133.65], ["M8", 229.23, 133.65], ["M8", 250.83, 133.65], ["M8", 272.43, 133.65],
]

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
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_prot", "apb_strb[1]", "apb_strb[2]", "apb_strb[3]", "apb_wdata[1]", "apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "APB4 inputs that this slave ignores by its register map: word addresses, no protection checks, and CONTROL has one writable bit in byte 0"

# The sequencer's two-entry job queue holds a 2-bit buffer index per entry. Synthesis names the
# bits go_buffer[0][1] and go_buffer[1][1] where the reference reads go_buffer[1] and
# go_buffer[3], so the rtl check finds no partner for them; the equivalence proof of the placed
# netlist against the RTL pairs them, and what they feed rests on the random runs.
[[retimed]]
registers = ["u_seq.go_buffer*"]
reason = "synthesis names the bits of the job queue's buffer index differently from the reference; the equivalence proof pairs them"
