# ---------------------------------------------------------------
# route.tcl  Lane global and detailed routing
# ---------------------------------------------------------------

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/lane/settings.tcl

read_corner_views $corners
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------
# Scan enable in capture
# ---------------------------------------------------------------
# In capture scan_en is a clocked input with no minimum delay into every scan flop's enable and
# every clock gate's test enable, but repair times functional mode alone, where it is a constant.
# Without a delay its hold at FF in capture was +13.6 ps, into the query registers, on the
# layouts of the revision 0x03 sources. One delay cell ahead of its whole tree delays every
# such path alike.
set scan_delay [delay_port_tree scan_en $scan_enable_delay_cell]
detailed_placement
check_placement
puts "route: scan_en tree behind [$scan_delay getName]"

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
estimate_again global_routing
repair_timing -setup -setup_margin $setup_margin
estimate_again global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
# The router's messages are kept, since the overflow left at the end of the incremental
# route is read from them (ROUTE_OVERFLOW)
if {![info exists ::env(ROUTE_OVERFLOW)] || ![file readable $::env(ROUTE_OVERFLOW)]} {
    error "route: no reader of the router's overflow given (ROUTE_OVERFLOW)"
}
source $::env(ROUTE_OVERFLOW)
tee -variable incremental_route [list global_route -end_incremental -verbose \
    -congestion_report_file $::env(STAGE_DIR)/4_route.congestion.rpt]

estimate_again global_routing
report_corner_timing 4_route.repaired $corners

# ---------------------------------------------------------------
# Overflow after repair
# ---------------------------------------------------------------
set overflow [incremental_route_overflow $incremental_route]
add_summary_line 4_route.repaired [format "overflow_repaired %d" $overflow]
if {$overflow > 0} {
    error "route: repair's incremental global route left $overflow tracks of overflow"
}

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
add_summary_line 4_route [format "overflow_repaired %d" $overflow]
