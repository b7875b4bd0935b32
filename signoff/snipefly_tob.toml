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
