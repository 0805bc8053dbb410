# ---------------------------------------------------------------
# peu_func.sdc  Top constraints, functional mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
set core_period      943
set register_period  10000

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Functional mode holds every scan mux and clock-gate test enable on its functional input
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation, so test-only selects are not timed at speed
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------
# Port budgets (ps, counted from the mean clock arrival)
# ---------------------------------------------------------------
set ingress_input    380
set egress_output    470
set register_input   4500
set register_output  4500
# Scan ports carry no data while scan_en is 0, so they keep the shift budget of half a period each way
set test_share       0.5

# ---------------------------------------------------------------
# Crossing starts
# ---------------------------------------------------------------
set core_crossing_start      [get_clocks clk]
set register_crossing_start  [get_clocks reg_clk]

source [file join [file dirname [info script]] peu_common.sdc]

# ---------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------
# rst_n and reg_rst_n are asynchronous in operation, so in place of a clocked budget they are
# bounded to their synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# A synchronizer's first stage may go metastable on an asynchronous input, so no hold check applies
set_false_path -hold -from $reset_inputs
