# ---------------------------------------------------------------
# route.tcl  Top global and detailed routing
# ---------------------------------------------------------------

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/top/settings.tcl

read_corner_views $corners
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------
global_route -congestion_report_file $::env(STAGE_DIR)/4_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_timing 4_route.global $corners

# ---------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------
global_route -start_incremental
repair_design_all
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/4_route.congestion.rpt

estimate_parasitics -global_routing
report_corner_timing 4_route.repaired $corners

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------
file delete -force $::env(STAGE_DIR)/4_route.drc.rpt
detailed_route -output_drc $::env(STAGE_DIR)/4_route.drc.rpt -verbose 1
report_route_markers $::env(STAGE_DIR)/4_route.drc.rpt

# The database is written before extraction, which drops the router's patches
save_stage 4_route

# The port budgets' reference register is chosen again on the extracted wires
extract_stage 4_route
read_sdc $::env(SDC)
report_corner_timing 4_route $corners
