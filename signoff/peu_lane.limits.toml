# peu_lane: one predicate lane, hardened once and placed eight times in peu
kind = "block"
kit = "asap7"
cells = 48000                     # twice the planned 24,000 cells of one lane

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943                 # 1.06 GHz core clock
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0                  # scan shift and capture at 100 MHz
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.75                # the lane's share of the 3% per rail, set from its 0.65%; peu holds 2.25

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

# outline at RTL freeze: 132.624 x 102.6 um, 46% starting utilization of the core less its macros
[[goal]]
figure = "die_area_um2"
max = 13608
