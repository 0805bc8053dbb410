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
# scan_en is left free in capture, because it falls after the last shift pulse and rises
# again after the capture pulse. Its paths to the scan-enable pins and clock-gate test
# enables are timed with the test inputs' budget, against each clock below.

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

# ---------------------------------------------------------------
# Crossing starts
# ---------------------------------------------------------------
# The crossing bounds start at the registers rather than at the clocks, so that they leave out
# scan_en, which is timed against each clock below
set core_crossing_start      [all_registers -clock clk]
set register_crossing_start  [all_registers -clock reg_clk]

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

# ---------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------
# scan_en also reaches the reg_clk flops of chain 8, so it takes a second budget of half the
# reg_clk period, beside the one against clk in peu_common.sdc. The tester changes it in step
# with both clocks and the crossing bound starts at registers, so each budget is also timed for
# setup into the other clock's flops. Hold there is cut with the crossings', because a capture
# pulses one clock at a time.
set_input_delay  {*}$register_reference -max $register_test_delay -add_delay [get_ports scan_en]
set_input_delay  {*}$register_reference -min 0                    -add_delay [get_ports scan_en]
