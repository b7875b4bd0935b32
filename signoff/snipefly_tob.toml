include = "signoff/snipefly_tob.limits.toml"
design = "design.json"

[files]
synth = "build/synth/snipefly_tob.v"
def = "build/route/final.def"
gds = "build/final/snipefly_tob.gds"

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
