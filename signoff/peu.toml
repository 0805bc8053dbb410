# ---------------------------------------------------------------
# peu.toml  Sign-off configuration of the top level
# ---------------------------------------------------------------

include = ["signoff/peu.limits.toml", "signoff/peu_bumps.toml"]
design  = "designs/peu.json"

# ---------------------------------------------------------------
# Flow outputs
# ---------------------------------------------------------------
[files]
synth = "build/peu/synth/peu.v"
def   = "build/peu/final/peu.def"
gds   = "build/peu/final/peu.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/peu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/peu_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/peu_capture.sdc"]

# ---------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------
# Scan ports carry no data in functional mode, and keep the shift budget of half a period each way
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "peu_lane"
lef   = "build/peu_lane/views/peu_lane.lef"
gds   = "build/peu_lane/final/peu_lane.gds"
lib   = { slow = "build/peu_lane/views/peu_lane_SS.lib", typical = "build/peu_lane/views/peu_lane_TT.lib", fast = "build/peu_lane/views/peu_lane_FF.lib" }
model = ["rtl/*.sv"]

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_front.front_request", "u_reg_front.port_request", "u_reg_file.core_ack"]
reason = "four-phase request and acknowledge, and the registered port request, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_front.front_write", "u_reg_front.front_address", "u_reg_front.front_wdata", "u_reg_file.core_rdata"]
reason = "held while the request is open, and read only after the synchronized request or acknowledge"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "peu_lane/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the nine chains stitched after global placement, through each lane's four chains; the lanes ignore their scan inputs while scan_en is 0, as the lane's own equivalence shows"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "one lockup latch where each top chain enters its lane, so that shift holds across the lane's clock insertion delay"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, and the interface specification has address bits 1:0 ignored"
