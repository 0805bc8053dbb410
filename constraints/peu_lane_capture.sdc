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
# scan_en is left free in capture, because it falls after the last shift pulse and rises
# again after the capture pulse. Its paths to the scan-enable pins and clock-gate test
# enables are timed with the test inputs' budget of peu_lane_common.sdc.

# Test mode is static and on for every scan test, as at the top
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] peu_lane_common.sdc]
