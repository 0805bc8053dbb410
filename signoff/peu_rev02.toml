# ---------------------------------------------------------------
# peu_rev02.toml  Sign-off configuration of the top, revision 0x02
# ---------------------------------------------------------------

include = ["signoff/peu.limits.toml", "signoff/peu_bumps.toml"]
design  = "designs/peu_rev02.json"

# ---------------------------------------------------------------
# Flow outputs
# ---------------------------------------------------------------
[files]
synth = "build/rev02/peu/synth/peu.v"
def   = "build/rev02/peu/final/peu.def"
gds   = "build/rev02/peu/final/peu.gds"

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
lef   = "build/rev02/peu_lane/views/peu_lane.lef"
gds   = "build/rev02/peu_lane/final/peu_lane.gds"
lib   = { slow = "build/rev02/peu_lane/views/peu_lane_SS.lib", typical = "build/rev02/peu_lane/views/peu_lane_TT.lib", fast = "build/rev02/peu_lane/views/peu_lane_FF.lib" }
model = ["build/rev02/source/rtl/*.sv"]
# The lane's own revision 0x02 run, which the levels check reads
report = "build/signoff/peu_lane_rev02/report.json"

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

# ---------------------------------------------------------------
# Metal-only change
# ---------------------------------------------------------------
[frozen]
start  = "build/peu/final/peu.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision 0x02 is a metal-only change of release 1.2's final layout: only spare cells' pins and the input pins of the loads that the patch takes over change nets, and only wires and vias change"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
