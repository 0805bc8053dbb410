# ---------------------------------------------------------------
# eco.tcl  Top timing ECO on the routed database
# ---------------------------------------------------------------

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/top/settings.tcl

# The repair rounds are the router's own command, kept with the tools (ECO_REPAIR)
if {![info exists ::env(ECO_REPAIR)] || ![file readable $::env(ECO_REPAIR)]} {
    error "eco: no repair rounds given (ECO_REPAIR)"
}
source $::env(ECO_REPAIR)

read_corner_views $corners
read_db $::env(INPUT)
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------
# Repair on global routes cannot see what extraction takes from the scan and register paths
# whose clocks the router moved, so the last misses are mended here, each round routed and
# extracted again, and a round that loses is taken back.
extract_stage 4_eco.before
read_sdc $::env(SDC)
report_corner_timing 4_eco.before $corners

repair_extracted_timing $eco_rounds $eco_setup_margin $eco_hold_margin $eco_slew_margin \
    $::env(KIT_DIR)/rcx_patterns.rules $::env(STAGE_DIR)/4_eco.rounds

save_stage 4_eco

extract_stage 4_eco
read_sdc $::env(SDC)
report_corner_timing 4_eco $corners
require_known_setup 4_eco $known_setup_lines
