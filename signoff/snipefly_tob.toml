include = "signoff/snipefly_tob.limits.toml"
design = "design.json"

[files]
synth = "build/synth/snipefly_tob.v"
def = "build/recover/snipefly_tob.def"
gds = "build/final/snipefly_tob.gds"

# FANOUT
# The SDC of both modes limits fanout to 40 loads (specification, Electrical limits).
[timing]
max_fanout = 40

# PORT BUDGETS BEYOND THE LOCKED ONES
# Scan ports carry 40% of their own clock's period in both modes. In shift mode every port is timed
# against the 10 ns shift clocks with the same 40% share.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# POWER GOAL
# At least 15% under the power of release 1.1 at TT on the same workload (specification, Power).
[[goal]]
figure = "power_mw"
max = 54.2

# Static IR drop under release 1.1's 2.776%.
[[goal]]
figure = "ir_drop_pct"
max = 2.77

# RESERVED FIELDS
[[allow]]
what = "constant_output"
names = ["mc_release_data[0]", "mc_release_data[1]", "mc_release_data[2]", "mc_release_data[3]", "mc_release_data[4]", "mc_release_data[5]", "mc_release_data[6]", "mc_release_data[7]", "mc_release_data[8]", "mc_release_data[9]", "mc_release_data[10]", "mc_release_data[11]", "mc_release_data[12]", "mc_release_data[13]", "mc_release_data[14]", "mc_release_data[15]", "mc_release_data[16]", "mc_release_data[17]", "mc_release_data[18]", "mc_release_data[19]"]
reason = "bits 19 to 0 of a release are reserved and sent as zero (interface, release fields)"

[[allow]]
what = "unread_input"
names = ["gw_order_data[0]", "gw_order_data[1]", "gw_order_data[2]", "gw_order_data[3]", "gw_order_data[4]", "gw_order_data[5]", "gw_order_data[6]", "gw_order_data[7]", "gw_order_data[8]", "gw_order_data[9]", "md_print_data[39]", "md_print_data[40]", "md_print_data[41]", "md_print_data[42]", "md_print_data[43]", "md_print_data[44]", "md_print_data[45]", "md_print_data[46]", "md_print_data[47]", "md_print_data[48]", "md_print_data[49]", "md_print_data[50]", "md_print_data[51]", "md_print_data[52]", "md_print_data[53]", "md_print_data[54]", "md_print_data[55]", "md_print_data[56]", "md_print_data[57]", "md_print_data[58]", "md_print_data[59]", "md_print_data[60]", "md_print_data[61]", "md_print_data[62]", "md_print_data[63]", "md_state_data[64]", "md_state_data[65]", "md_state_data[66]", "md_state_data[67]", "md_state_data[68]", "md_state_data[69]", "md_state_data[70]", "md_state_data[71]", "md_state_data[72]", "md_state_data[73]", "md_state_data[74]", "md_state_data[75]", "md_state_data[76]", "md_state_data[77]", "md_state_data[78]", "md_state_data[79]", "md_state_data[80]", "md_state_data[81]", "md_state_data[82]", "md_state_data[83]", "md_state_data[84]", "md_state_data[85]", "md_state_data[86]"]
reason = "reserved fields of the order, print and state formats, which the block ignores (interface, port fields)"

# MACROS
# Our own models overwrite on a write; the kit's models OR the data into the stored word.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized by u_core_rst_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous register-port reset pin, synchronized by u_cfg_rst_sync"

# REGISTER PORT
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.cfg_request*"]
reason = "four-phase request from cfg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_ack*"]
reason = "four-phase acknowledge from clk into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.cfg_we*", "u_regport.cfg_addr*", "u_regport.cfg_wdata*"]
gated_by = ["u_regport.u_request_sync.stage2*"]
reason = "operands are held from the request's rise until the acknowledge falls, and clk samples them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_rdata*"]
gated_by = ["u_regport.u_ack_sync.stage2*"]
reason = "read data is held while the acknowledge is high, and cfg_clk captures it when the synchronized acknowledge rises"

# POWER
# Bumps sit on a 40 um checkerboard over the core, VDD and VSS alternating, the first row and column 20 um in
# from the core edges. Each bump lands on the M9 strap of its own rail and feeds it over the pad, here three
# points 6 um apart.
[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2 }
sources.VDD = [
  ["M9", 23.46, 16.16], ["M9", 23.46, 22.16], ["M9", 23.46, 28.16],
  ["M9", 23.46, 96.16], ["M9", 23.46, 102.16], ["M9", 23.46, 108.16],
  ["M9", 23.46, 176.16], ["M9", 23.46, 182.16], ["M9", 23.46, 188.16],
  ["M9", 63.46, 56.16], ["M9", 63.46, 62.16], ["M9", 63.46, 68.16],
  ["M9", 63.46, 136.16], ["M9", 63.46, 142.16], ["M9", 63.46, 148.16],
  ["M9", 103.46, 16.16], ["M9", 103.46, 22.16], ["M9", 103.46, 28.16],
  ["M9", 103.46, 96.16], ["M9", 103.46, 102.16], ["M9", 103.46, 108.16],
  ["M9", 103.46, 176.16], ["M9", 103.46, 182.16], ["M9", 103.46, 188.16],
  ["M9", 143.46, 56.16], ["M9", 143.46, 62.16], ["M9", 143.46, 68.16],
  ["M9", 143.46, 136.16], ["M9", 143.46, 142.16], ["M9", 143.46, 148.16],
  ["M9", 183.46, 16.16], ["M9", 183.46, 22.16], ["M9", 183.46, 28.16],
  ["M9", 183.46, 96.16], ["M9", 183.46, 102.16], ["M9", 183.46, 108.16],
  ["M9", 183.46, 176.16], ["M9", 183.46, 182.16], ["M9", 183.46, 188.16],
]
sources.VSS = [
  ["M9", 20.86, 56.16], ["M9", 20.86, 62.16], ["M9", 20.86, 68.16],
  ["M9", 20.86, 136.16], ["M9", 20.86, 142.16], ["M9", 20.86, 148.16],
  ["M9", 60.86, 16.16], ["M9", 60.86, 22.16], ["M9", 60.86, 28.16],
  ["M9", 60.86, 96.16], ["M9", 60.86, 102.16], ["M9", 60.86, 108.16],
  ["M9", 60.86, 176.16], ["M9", 60.86, 182.16], ["M9", 60.86, 188.16],
  ["M9", 100.86, 56.16], ["M9", 100.86, 62.16], ["M9", 100.86, 68.16],
  ["M9", 100.86, 136.16], ["M9", 100.86, 142.16], ["M9", 100.86, 148.16],
  ["M9", 140.86, 16.16], ["M9", 140.86, 22.16], ["M9", 140.86, 28.16],
  ["M9", 140.86, 96.16], ["M9", 140.86, 102.16], ["M9", 140.86, 108.16],
  ["M9", 140.86, 176.16], ["M9", 140.86, 182.16], ["M9", 140.86, 188.16],
  ["M9", 180.86, 56.16], ["M9", 180.86, 62.16], ["M9", 180.86, 68.16],
  ["M9", 180.86, 136.16], ["M9", 180.86, 142.16], ["M9", 180.86, 148.16],
]
