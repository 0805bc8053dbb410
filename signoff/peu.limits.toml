# peu: the partition top, eight peu_lane blocks around a central band of top logic
kind = "block"
kit = "asap7"
cells = 30000                     # twice the planned 15,000 cells of the top's own logic

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_delay_ns = 0.943              # each clk/reg_clk crossing and asynchronous input: one core period

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943                 # 1.06 GHz
uncertainty_ns = [0.008, 0.028]   # hold, setup

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0                  # register port, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

# clocks, scan shift and capture at the tester's 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ingress and egress on the south edge, functional mode
[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 0.380]           # the decompressor and the result writer abut
output_ns = [0.0, 0.470]

# register port on the west edge, functional mode
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every data port in scan shift and capture: half the 10 ns period each way
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads, every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.25                # the top's share of 3% per rail; each peu_lane holds 0.75

[routing]
top_layer = "M7"                  # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
corner = "SS"

# 8.5 G values/s: eight lanes, one value per cycle each, at 1.06 GHz
[[goal]]
figure = "throughput_gvalues_s"
value = "bench_values_per_kcycle * 0.001 / period_clk_ns"
min = 8.48

# outline at RTL freeze: 578.61 x 260.28 um, eight lanes, 12 um channels and the central band
[[goal]]
figure = "die_area_um2"
max = 150601
