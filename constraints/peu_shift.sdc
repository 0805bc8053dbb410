# ---------------------------------------------------------------
# peu_shift.sdc  Top constraints, scan shift at 100 MHz
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
set core_period      10000
set register_period  10000

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# ---------------------------------------------------------------
# Mode
# ---------------------------------------------------------------
# Shift mode holds every scan mux on its scan input and every clock gate open, as a tester does while shifting
set_case_analysis 1 [get_ports scan_en]
# Test mode is static and on for every scan test, so the tester drives the resets past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------
# Port budgets (ps, counted from the mean clock arrival)
# ---------------------------------------------------------------
set ingress_input    5000
set egress_output    5000
set register_input   5000
set register_output  5000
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
# rst_n and reg_rst_n are not clocked while the chains shift, so in place of a clocked budget they
# are bounded to their synchronizers and, past the reset selects, to the reset stages and the
# register front end
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# A synchronizer's first stage may go metastable on an asynchronous input, so no hold check applies
set_false_path -hold -from $reset_inputs
