# ---------------------------------------------------------------
# peu_lane_capture.sdc  Lane constraints, scan capture at 100 MHz
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clock
# ---------------------------------------------------------------
set clock_period 10000

create_clock -name clk -period $clock_period [get_ports clk]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Capture holds every scan mux and clock-gate test enable on its functional input, as the
# tester's capture pulse finds them
set_case_analysis 0 [get_ports scan_en]
# Test mode is static and on for every scan test, as at the top
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] peu_lane_common.sdc]
