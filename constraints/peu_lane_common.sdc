# ---------------------------------------------------------------
# peu_lane_common.sdc  Lane constraints shared by every mode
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
# Each port meets a band register of the top about 40 um away, whose wire is 6.9 fF
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_inputs]
set_load 8 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The SRAM macros have a typical view only, so their delays carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ---------------------------------------------------------------
# Port budgets (shares of the period, counted from the mean clock arrival)
# ---------------------------------------------------------------
# Every port meets a band register of the top about 40 um away. Inputs: the band's scan flop
# switches 131 ps after its clock, the wire takes 6 ps and the band and lane registers may be
# clocked 47 ps apart, 184 ps in all, rounded up to a quarter. Outputs: 6 ps of wire, 52 ps of
# enable mux, 48 ps of setup and the same 47 ps, 153 ps in all, rounded up to a fifth.
set input_share   0.25
set output_share  0.20

# Hold: a band register switches 54 ps after its clock at the earliest and needs 12 ps of hold, both less 47 ps
set input_min     0
set output_min    -60

set input_max     [expr {$input_share * $clock_period}]
set output_max    [expr {$output_share * $clock_period}]

set gearbox_inputs   [get_ports {word_valid word_data[*] word_type[*] word_last}]
set gearbox_outputs  [get_ports {word_ready[*]}]
set dispatch_inputs  [get_ports {query_valid query_width[*] query_slot[*] query_op[*] query_prior_bank query_prior_value query_rows[*] query_groups[*] query_first[*]}]
set dispatch_outputs [get_ports {query_ready}]
set merger_inputs    [get_ports {map_ready}]
set merger_outputs   [get_ports {map_valid map_data[*] map_last map_group[*]}]
set reset_inputs     [get_ports {rst_n}]
set test_inputs      [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs     [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------
# clk: gearbox, dispatch, merger, reset and scan chains
# ---------------------------------------------------------------
set reference [at_mean_arrival clk]

set_input_delay  {*}$reference -max $input_max  $gearbox_inputs
set_input_delay  {*}$reference -min $input_min  $gearbox_inputs
set_output_delay {*}$reference -max $output_max $gearbox_outputs
set_output_delay {*}$reference -min $output_min $gearbox_outputs

set_input_delay  {*}$reference -max $input_max  $dispatch_inputs
set_input_delay  {*}$reference -min $input_min  $dispatch_inputs
set_output_delay {*}$reference -max $output_max $dispatch_outputs
set_output_delay {*}$reference -min $output_min $dispatch_outputs

set_input_delay  {*}$reference -max $input_max  $merger_inputs
set_input_delay  {*}$reference -min $input_min  $merger_inputs
set_output_delay {*}$reference -max $output_max $merger_outputs
set_output_delay {*}$reference -min $output_min $merger_outputs

set_input_delay  {*}$reference -max $input_max  $reset_inputs
set_input_delay  {*}$reference -min $input_min  $reset_inputs

set_input_delay  {*}$reference -max $input_max  $test_inputs
set_input_delay  {*}$reference -min $input_min  $test_inputs
set_output_delay {*}$reference -max $output_max $test_outputs
set_output_delay {*}$reference -min $output_min $test_outputs
