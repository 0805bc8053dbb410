# ---------------------------------------------------------------
# eco_repair.tcl  Repair rounds on the routed top, in laypnr
# ---------------------------------------------------------------
# The top's ECO stage (flow/top/eco.tcl) sources this file through ECO_REPAIR, which
# tools/layout.mk sets. laypnr's repair_routed_timing repairs on extracted wires in
# rounds, routes and extracts each round again, and undoes a round that loses. A flow on
# another router replaces this procedure with its own round of read_spef, repair_timing,
# incremental global route and detailed route.

# repair_extracted_timing ROUNDS SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN RC_RULES
# SLEW_MARGIN is the share of each slew limit, in percent, that repair_design keeps in hand.
proc repair_extracted_timing {rounds setup_margin hold_margin slew_margin rc_rules} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -design_args [list -slew_margin $slew_margin] -extract_args [list -ext_model_file $rc_rules]
}
