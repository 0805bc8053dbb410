# ---------------------------------------------------------------
# peu_common.sdc  Top constraints shared by every mode
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clock tree and uncertainty
# ---------------------------------------------------------------
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The SRAM macros have a typical view only, so their delays carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ---------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------
set ingress_inputs  [get_ports {in_valid in_data[*] in_lane[*] in_type[*] in_last out_ready}]
set egress_outputs  [get_ports {in_ready out_valid out_data[*] out_lane[*] out_group[*] out_last}]

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set core_test_inputs  [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set register_test_inputs  [get_ports {scan_in[8]}]
set register_test_outputs [get_ports {scan_out[8]}]

set reset_inputs [get_ports {rst_n reg_rst_n}]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------
# clk: ingress, egress and scan chains 0 to 7
# ---------------------------------------------------------------
set core_reference  [at_mean_arrival clk]
set core_test_delay [expr {$test_share * $core_period}]

set_input_delay  {*}$core_reference -max $ingress_input $ingress_inputs
set_input_delay  {*}$core_reference -min 0              $ingress_inputs
set_output_delay {*}$core_reference -max $egress_output $egress_outputs
set_output_delay {*}$core_reference -min 0              $egress_outputs

set_input_delay  {*}$core_reference -max $core_test_delay $core_test_inputs
set_input_delay  {*}$core_reference -min 0                $core_test_inputs
set_output_delay {*}$core_reference -max $core_test_delay $core_test_outputs
set_output_delay {*}$core_reference -min 0                $core_test_outputs

# ---------------------------------------------------------------
# reg_clk: register port and scan chain 8
# ---------------------------------------------------------------
set register_reference  [at_mean_arrival reg_clk]
set register_test_delay [expr {$test_share * $register_period}]

set_input_delay  {*}$register_reference -max $register_input  $register_inputs
set_input_delay  {*}$register_reference -min 0                $register_inputs
set_output_delay {*}$register_reference -max $register_output $register_outputs
set_output_delay {*}$register_reference -min 0                $register_outputs

set_input_delay  {*}$register_reference -max $register_test_delay $register_test_inputs
set_input_delay  {*}$register_reference -min 0                    $register_test_inputs
set_output_delay {*}$register_reference -max $register_test_delay $register_test_outputs
set_output_delay {*}$register_reference -min 0                    $register_test_outputs

# ---------------------------------------------------------------
# clk and reg_clk crossings
# ---------------------------------------------------------------
# The specification's longest maximum delay, one core period in every mode
set crossing_bound 943

# The clocks are asynchronous and every path between them ends in a synchronizer or in data held
# while a request is open, so each path is bounded in place of a clocked check. Each mode sets
# where the bound starts.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_crossing_start -to [get_clocks reg_clk]
# The same bound from the register port to the core
set_max_delay $crossing_bound -ignore_clock_latency -from $register_crossing_start -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, and the synchronizers absorb any early change
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The same for the register port to the core
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
