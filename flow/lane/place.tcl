# ---------------------------------------------------------------
# place.tcl  Lane global placement, scan stitching and abstract
# ---------------------------------------------------------------

source flow/common/stage.tcl
source flow/lane/settings.tcl

read_slow_views
read_db $::env(INPUT)
read_sdc $::env(SDC)
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------
# First placement, for the scan order
# ---------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
source scripts/scan_stitch.tcl

# ---------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------
# Every port that switches meets a buffer of its own, so its load and drive are the lane's
# own and not those of whatever logic the netlist hangs on it
buffer_ports

# ---------------------------------------------------------------
# Timing-driven placement with the chains
# ---------------------------------------------------------------
global_placement -timing_driven -incremental -density $place_density

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
source flow/common/spares.tcl
insert_spares

# Slew, load and fanout limits, the scan enable tree among them
estimate_parasitics -placement
repair_design_all

# Legal places, so that keep-outs, taps and the early checks read the real rows
detailed_placement
check_placement

estimate_parasitics -placement
report_stage_timing 2_place
require_clean_setup 2_place
save_stage 2_place

# ---------------------------------------------------------------
# Abstract for the top
# ---------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef

# Congestion estimate only; the routes are not kept
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/2_place.congestion.rpt
