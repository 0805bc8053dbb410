# ---------------------------------------------------------------
# cts.tcl  Top clock trees and timing repair behind them
# ---------------------------------------------------------------

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/top/settings.tcl

read_corner_views $corners
read_db $::env(INPUT)
read_sdc $::env(SDC)
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $::env(STAGE_DIR)/3_cts.tree.rpt

# ---------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which exists only now
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------
repair_design_all
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_timing 3_cts $corners
require_known_setup 3_cts $known_setup_lines
save_stage 3_cts
