include = "signoff/fde_square_b.limits.toml"
name = "fde_square_b"
# Revision B of the square derivative: the square's RTL, testbench (make square-sources) and
# netlist, laid out again with its own placement and repair settings. Another description is read with
# -D design_file=PATH.
design = "$design_file"
# Tool time-outs doubled: this run follows the others on the same machine.
patience = 2

# The revision's own layout by default; another is read with -D layout=PATH, without the
# extension. The pins and outline are judged against the square's placed layout by default, or
# against another with -D pins_from=PATH.
[vars]
design_file = "build/square_b/design.json"
layout = "build/square_b/final"
pins_from = "build/square/placed"

# The revision's netlist is the square's synthesis, and equivalence judges its layout against
# that netlist.
[files]
synth = "build/square/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN
# Revision B drops into the square's slot: its die, core and pins are the square's. Its
# placement, repair and tree are new.
[frozen]
start = "$pins_from.def"
keep = ["pins", "pin_order", "outline"]

# POWER
# In the square slot the chip's M9 straps keep the released pitch and phase: upright every
# 10.8 um from the die's west edge, VDD at 2.43 + 21.6 n um and VSS at 13.23 + 21.6 n um, each
# feeding the block's M8 straps of its rail where they cross them (specification, square
# derivative).
[power]
mode = "func"
sources.VDD = [
  ["M8", 2.43, 6.65], ["M8", 24.03, 6.65], ["M8", 45.63, 6.65], ["M8", 67.23, 6.65], ["M8", 88.83, 6.65], ["M8", 110.43, 6.65], ["M8", 132.03, 6.65], ["M8", 153.63, 6.65], ["M8", 175.23, 6.65], ["M8", 196.83, 6.65],
  ["M8", 2.43, 17.45], ["M8", 24.03, 17.45], ["M8", 45.63, 17.45], ["M8", 67.23, 17.45], ["M8", 88.83, 17.45], ["M8", 110.43, 17.45], ["M8", 132.03, 17.45], ["M8", 153.63, 17.45], ["M8", 175.23, 17.45], ["M8", 196.83, 17.45],
  ["M8", 2.43, 28.25], ["M8", 24.03, 28.25], ["M8", 45.63, 28.25], ["M8", 67.23, 28.25], ["M8", 88.83, 28.25], ["M8", 110.43, 28.25], ["M8", 132.03, 28.25], ["M8", 153.63, 28.25], ["M8", 175.23, 28.25], ["M8", 196.83, 28.25],
  ["M8", 2.43, 39.05], ["M8", 24.03, 39.05], ["M8", 45.63, 39.05], ["M8", 67.23, 39.05], ["M8", 88.83, 39.05], ["M8", 110.43, 39.05], ["M8", 132.03, 39.05], ["M8", 153.63, 39.05], ["M8", 175.23, 39.05], ["M8", 196.83, 39.05],
  ["M8", 2.43, 49.85], ["M8", 24.03, 49.85], ["M8", 45.63, 49.85], ["M8", 67.23, 49.85], ["M8", 88.83, 49.85], ["M8", 110.43, 49.85], ["M8", 132.03, 49.85], ["M8", 153.63, 49.85], ["M8", 175.23, 49.85], ["M8", 196.83, 49.85],
  ["M8", 2.43, 60.65], ["M8", 24.03, 60.65], ["M8", 45.63, 60.65], ["M8", 67.23, 60.65], ["M8", 88.83, 60.65], ["M8", 110.43, 60.65], ["M8", 132.03, 60.65], ["M8", 153.63, 60.65], ["M8", 175.23, 60.65], ["M8", 196.83, 60.65],
  ["M8", 2.43, 71.45], ["M8", 24.03, 71.45], ["M8", 45.63, 71.45], ["M8", 67.23, 71.45], ["M8", 88.83, 71.45], ["M8", 110.43, 71.45], ["M8", 132.03, 71.45], ["M8", 153.63, 71.45], ["M8", 175.23, 71.45], ["M8", 196.83, 71.45],
  ["M8", 2.43, 82.25], ["M8", 24.03, 82.25], ["M8", 45.63, 82.25], ["M8", 67.23, 82.25], ["M8", 88.83, 82.25], ["M8", 110.43, 82.25], ["M8", 132.03, 82.25], ["M8", 153.63, 82.25], ["M8", 175.23, 82.25], ["M8", 196.83, 82.25],
  ["M8", 2.43, 93.05], ["M8", 24.03, 93.05], ["M8", 45.63, 93.05], ["M8", 67.23, 93.05], ["M8", 88.83, 93.05], ["M8", 110.43, 93.05], ["M8", 132.03, 93.05], ["M8", 153.63, 93.05], ["M8", 175.23, 93.05], ["M8", 196.83, 93.05],
  ["M8", 2.43, 103.85], ["M8", 24.03, 103.85], ["M8", 45.63, 103.85], ["M8", 67.23, 103.85], ["M8", 88.83, 103.85], ["M8", 110.43, 103.85], ["M8", 132.03, 103.85], ["M8", 153.63, 103.85], ["M8", 175.23, 103.85], ["M8", 196.83, 103.85],
  ["M8", 2.43, 114.65], ["M8", 24.03, 114.65], ["M8", 45.63, 114.65], ["M8", 67.23, 114.65], ["M8", 88.83, 114.65], ["M8", 110.43, 114.65], ["M8", 132.03, 114.65], ["M8", 153.63, 114.65], ["M8", 175.23, 114.65], ["M8", 196.83, 114.65],
  ["M8", 2.43, 125.45], ["M8", 24.03, 125.45], ["M8", 45.63, 125.45], ["M8", 67.23, 125.45], ["M8", 88.83, 125.45], ["M8", 110.43, 125.45], ["M8", 132.03, 125.45], ["M8", 153.63, 125.45], ["M8", 175.23, 125.45], ["M8", 196.83, 125.45],
  ["M8", 2.43, 136.25], ["M8", 24.03, 136.25], ["M8", 45.63, 136.25], ["M8", 67.23, 136.25], ["M8", 88.83, 136.25], ["M8", 110.43, 136.25], ["M8", 132.03, 136.25], ["M8", 153.63, 136.25], ["M8", 175.23, 136.25], ["M8", 196.83, 136.25],
  ["M8", 2.43, 147.05], ["M8", 24.03, 147.05], ["M8", 45.63, 147.05], ["M8", 67.23, 147.05], ["M8", 88.83, 147.05], ["M8", 110.43, 147.05], ["M8", 132.03, 147.05], ["M8", 153.63, 147.05], ["M8", 175.23, 147.05], ["M8", 196.83, 147.05],
  ["M8", 2.43, 157.85], ["M8", 24.03, 157.85], ["M8", 45.63, 157.85], ["M8", 67.23, 157.85], ["M8", 88.83, 157.85], ["M8", 110.43, 157.85], ["M8", 132.03, 157.85], ["M8", 153.63, 157.85], ["M8", 175.23, 157.85], ["M8", 196.83, 157.85],
  ["M8", 2.43, 168.65], ["M8", 24.03, 168.65], ["M8", 45.63, 168.65], ["M8", 67.23, 168.65], ["M8", 88.83, 168.65], ["M8", 110.43, 168.65], ["M8", 132.03, 168.65], ["M8", 153.63, 168.65], ["M8", 175.23, 168.65], ["M8", 196.83, 168.65],
  ["M8", 2.43, 179.45], ["M8", 24.03, 179.45], ["M8", 45.63, 179.45], ["M8", 67.23, 179.45], ["M8", 88.83, 179.45], ["M8", 110.43, 179.45], ["M8", 132.03, 179.45], ["M8", 153.63, 179.45], ["M8", 175.23, 179.45], ["M8", 196.83, 179.45],
  ["M8", 2.43, 190.25], ["M8", 24.03, 190.25], ["M8", 45.63, 190.25], ["M8", 67.23, 190.25], ["M8", 88.83, 190.25], ["M8", 110.43, 190.25], ["M8", 132.03, 190.25], ["M8", 153.63, 190.25], ["M8", 175.23, 190.25], ["M8", 196.83, 190.25],
]
sources.VSS = [
  ["M8", 13.23, 4.05], ["M8", 34.83, 4.05], ["M8", 56.43, 4.05], ["M8", 78.03, 4.05], ["M8", 99.63, 4.05], ["M8", 121.23, 4.05], ["M8", 142.83, 4.05], ["M8", 164.43, 4.05], ["M8", 186.03, 4.05],
  ["M8", 13.23, 14.85], ["M8", 34.83, 14.85], ["M8", 56.43, 14.85], ["M8", 78.03, 14.85], ["M8", 99.63, 14.85], ["M8", 121.23, 14.85], ["M8", 142.83, 14.85], ["M8", 164.43, 14.85], ["M8", 186.03, 14.85],
  ["M8", 13.23, 25.65], ["M8", 34.83, 25.65], ["M8", 56.43, 25.65], ["M8", 78.03, 25.65], ["M8", 99.63, 25.65], ["M8", 121.23, 25.65], ["M8", 142.83, 25.65], ["M8", 164.43, 25.65], ["M8", 186.03, 25.65],
  ["M8", 13.23, 36.45], ["M8", 34.83, 36.45], ["M8", 56.43, 36.45], ["M8", 78.03, 36.45], ["M8", 99.63, 36.45], ["M8", 121.23, 36.45], ["M8", 142.83, 36.45], ["M8", 164.43, 36.45], ["M8", 186.03, 36.45],
  ["M8", 13.23, 47.25], ["M8", 34.83, 47.25], ["M8", 56.43, 47.25], ["M8", 78.03, 47.25], ["M8", 99.63, 47.25], ["M8", 121.23, 47.25], ["M8", 142.83, 47.25], ["M8", 164.43, 47.25], ["M8", 186.03, 47.25],
  ["M8", 13.23, 58.05], ["M8", 34.83, 58.05], ["M8", 56.43, 58.05], ["M8", 78.03, 58.05], ["M8", 99.63, 58.05], ["M8", 121.23, 58.05], ["M8", 142.83, 58.05], ["M8", 164.43, 58.05], ["M8", 186.03, 58.05],
  ["M8", 13.23, 68.85], ["M8", 34.83, 68.85], ["M8", 56.43, 68.85], ["M8", 78.03, 68.85], ["M8", 99.63, 68.85], ["M8", 121.23, 68.85], ["M8", 142.83, 68.85], ["M8", 164.43, 68.85], ["M8", 186.03, 68.85],
  ["M8", 13.23, 79.65], ["M8", 34.83, 79.65], ["M8", 56.43, 79.65], ["M8", 78.03, 79.65], ["M8", 99.63, 79.65], ["M8", 121.23, 79.65], ["M8", 142.83, 79.65], ["M8", 164.43, 79.65], ["M8", 186.03, 79.65],
  ["M8", 13.23, 90.45], ["M8", 34.83, 90.45], ["M8", 56.43, 90.45], ["M8", 78.03, 90.45], ["M8", 99.63, 90.45], ["M8", 121.23, 90.45], ["M8", 142.83, 90.45], ["M8", 164.43, 90.45], ["M8", 186.03, 90.45],
  ["M8", 13.23, 101.25], ["M8", 34.83, 101.25], ["M8", 56.43, 101.25], ["M8", 78.03, 101.25], ["M8", 99.63, 101.25], ["M8", 121.23, 101.25], ["M8", 142.83, 101.25], ["M8", 164.43, 101.25], ["M8", 186.03, 101.25],
  ["M8", 13.23, 112.05], ["M8", 34.83, 112.05], ["M8", 56.43, 112.05], ["M8", 78.03, 112.05], ["M8", 99.63, 112.05], ["M8", 121.23, 112.05], ["M8", 142.83, 112.05], ["M8", 164.43, 112.05], ["M8", 186.03, 112.05],
  ["M8", 13.23, 122.85], ["M8", 34.83, 122.85], ["M8", 56.43, 122.85], ["M8", 78.03, 122.85], ["M8", 99.63, 122.85], ["M8", 121.23, 122.85], ["M8", 142.83, 122.85], ["M8", 164.43, 122.85], ["M8", 186.03, 122.85],
  ["M8", 13.23, 133.65], ["M8", 34.83, 133.65], ["M8", 56.43, 133.65], ["M8", 78.03, 133.65], ["M8", 99.63, 133.65], ["M8", 121.23, 133.65], ["M8", 142.83, 133.65], ["M8", 164.43, 133.65], ["M8", 186.03, 133.65],
  ["M8", 13.23, 144.45], ["M8", 34.83, 144.45], ["M8", 56.43, 144.45], ["M8", 78.03, 144.45], ["M8", 99.63, 144.45], ["M8", 121.23, 144.45], ["M8", 142.83, 144.45], ["M8", 164.43, 144.45], ["M8", 186.03, 144.45],
  ["M8", 13.23, 155.25], ["M8", 34.83, 155.25], ["M8", 56.43, 155.25], ["M8", 78.03, 155.25], ["M8", 99.63, 155.25], ["M8", 121.23, 155.25], ["M8", 142.83, 155.25], ["M8", 164.43, 155.25], ["M8", 186.03, 155.25],
  ["M8", 13.23, 166.05], ["M8", 34.83, 166.05], ["M8", 56.43, 166.05], ["M8", 78.03, 166.05], ["M8", 99.63, 166.05], ["M8", 121.23, 166.05], ["M8", 142.83, 166.05], ["M8", 164.43, 166.05], ["M8", 186.03, 166.05],
  ["M8", 13.23, 176.85], ["M8", 34.83, 176.85], ["M8", 56.43, 176.85], ["M8", 78.03, 176.85], ["M8", 99.63, 176.85], ["M8", 121.23, 176.85], ["M8", 142.83, 176.85], ["M8", 164.43, 176.85], ["M8", 186.03, 176.85],
  ["M8", 13.23, 187.65], ["M8", 34.83, 187.65], ["M8", 56.43, 187.65], ["M8", 78.03, 187.65], ["M8", 99.63, 187.65], ["M8", 121.23, 187.65], ["M8", 142.83, 187.65], ["M8", 164.43, 187.65], ["M8", 186.03, 187.65],
  ["M8", 13.23, 198.45], ["M8", 34.83, 198.45], ["M8", 56.43, 198.45], ["M8", 78.03, 198.45], ["M8", 99.63, 198.45], ["M8", 121.23, 198.45], ["M8", 142.83, 198.45], ["M8", 164.43, 198.45], ["M8", 186.03, 198.45],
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

# The sequencer's two-entry job queue holds a 2-bit buffer index and a 2-bit job kind per entry.
# Synthesis names their bits go_buffer[0][1], go_buffer[1][1], go_kind[0][1] and go_kind[1][1]
# where the reference reads go_buffer[1], go_buffer[3], go_kind[1] and go_kind[3], so the rtl
# check may find no partner for them, and the layout's repair decides whether it does. equiv
# proves the layout equal to the square's synthesized netlist, eqcheck proves that netlist's
# placement equal to the RTL, and what the bits feed rests on the random runs.
[[retimed]]
registers = ["u_seq.go_buffer*", "u_seq.go_kind*"]
reason = "synthesis names the bits of the job queue's buffer index and job kind differently from the reference; the equivalence proofs pair them"
