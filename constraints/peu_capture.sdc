# ---------------------------------------------------------------
# peu_capture.sdc  Top constraints, scan capture at 100 MHz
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
# Capture holds every scan mux and clock-gate test enable on its functional input, as the
# tester's capture pulse finds them
set_case_analysis 0 [get_ports scan_en]
# Test mode is static and on for every scan test, so the reset selects pass both reset pins
# past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------
# Port budgets (ps, counted from the mean clock arrival)
# ---------------------------------------------------------------
set ingress_input    5000
set egress_output    5000
set register_input   5000
set register_output  5000
set test_share       0.5

source [file join [file dirname [info script]] peu_common.sdc]

# ---------------------------------------------------------------
# Resets
# ---------------------------------------------------------------
# The tester drives each reset pin in step with its own clock, so both are clocked inputs with
# setup and hold into the reset stages, the synchronizers and the register front end
set core_reset_delay     [expr {$test_share * $core_period}]
set register_reset_delay [expr {$test_share * $register_period}]

set_input_delay  {*}$core_reference     -max $core_reset_delay     [get_ports rst_n]
set_input_delay  {*}$core_reference     -min 0                     [get_ports rst_n]
set_input_delay  {*}$register_reference -max $register_reset_delay [get_ports reg_rst_n]
set_input_delay  {*}$register_reference -min 0                     [get_ports reg_rst_n]
