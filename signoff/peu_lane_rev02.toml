# ---------------------------------------------------------------
# peu_lane_rev02.toml  Sign-off configuration of the lane, revision 0x02
# ---------------------------------------------------------------

include = "signoff/peu_lane.limits.toml"

# The lane's RTL list is written from the patched copy's module hierarchy by 'make rev02-designs'
design  = "build/designs/peu_lane_rev02.json"

# ---------------------------------------------------------------
# Flow outputs
# ---------------------------------------------------------------
[files]
synth = "build/rev02/peu_lane/synth/peu_lane.v"
def   = "build/rev02/peu_lane/final/peu_lane.def"
gds   = "build/rev02/peu_lane/final/peu_lane.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/peu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/peu_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/peu_lane_capture.sdc"]

# ---------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------
# Every port meets a band register of the top about 40 um away: a quarter of the period in, a fifth
# out. The output minimum of -60 ps (hold and clock offset) is a larger share of the functional
# period than of the 10 ns test period, hence an entry for the functional mode and one for the
# two test modes.
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [-6.3, 20.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 25.0]
output_pct = [-0.5, 20.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains stitched after global placement"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the lane's port list carries test_mode for the top's test control, and the lane has no logic of its own that test mode changes"

# ---------------------------------------------------------------
# Metal-only change
# ---------------------------------------------------------------
[frozen]
start  = "build/peu_lane/final/peu_lane.def"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6"]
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
