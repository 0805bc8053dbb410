# ---------------------------------------------------------------
# finish.tcl  Top fill, final database, netlist and parasitics
# ---------------------------------------------------------------

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/top/settings.tcl

read_corner_views $corners
read_db $::env(INPUT)
set_wire_parasitics

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
check_fill

file delete -force $::env(STAGE_DIR)/5_finish.drc.rpt
drt::check_drc -output_file $::env(STAGE_DIR)/5_finish.drc.rpt
report_route_markers $::env(STAGE_DIR)/5_finish.drc.rpt

# ---------------------------------------------------------------
# Hand-off files
# ---------------------------------------------------------------
save_stage 5_finish
write_def     $::env(STAGE_DIR)/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(STAGE_DIR)/$design.v

# ---------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------
extract_stage 5_finish
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_corner_timing 5_finish $corners
require_known_setup 5_finish $known_setup_lines
