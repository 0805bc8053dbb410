# ---------------------------------------------------------------
# eco_repair.tcl  Repair rounds on the routed top, in laypnr
# ---------------------------------------------------------------
# The top's ECO stage (flow/top/eco.tcl) sources this file through ECO_REPAIR, which
# tools/layout.mk sets. laypnr's repair_routed_timing repairs on extracted wires in
# rounds, routes and extracts each round again, and undoes a round that loses. A flow on
# another router replaces this procedure with its own round of read_spef, repair_timing,
# incremental global route and detailed route.

# repair_extracted_timing ROUNDS SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN RC_RULES RECORD
# SLEW_MARGIN is the share of each slew limit, in percent, that repair_design keeps in hand.
# Each round's overflow and markers, as the router reports them, are written to RECORD, and
# a kept round that leaves a router marker stops the stage.
proc repair_extracted_timing {rounds setup_margin hold_margin slew_margin rc_rules record} {
    tee -variable text [list repair_routed_timing -rounds $rounds -setup_margin $setup_margin \
        -hold_margin $hold_margin -design_args [list -slew_margin $slew_margin] \
        -extract_args [list -ext_model_file $rc_rules]]

    set stream [open $record w]
    puts $stream [format "%-6s %-10s %-8s %-11s %-10s %s" round fate carried edges_over congested markers]
    set faults {}
    foreach figures [eco_round_figures $text] {
        dict with figures {
            set line [format "%-6s %-10s %-8s %-11s %-10s %s" $round $fate $carried $edges_over $congested $markers]
            if {$fate eq "kept" && $markers ne "0"} {
                lappend faults "round $round kept with $markers router markers"
            }
        }
        puts $stream $line
        puts "eco: $line"
    }
    close $stream
    if {[llength $faults]} {
        error "eco: [join $faults {, }]"
    }
}

# eco_round_figures TEXT
# repair_routed_timing routes each round globally and in detail within the command. Per
# round it prints the overflow that the global routes in memory carry before the round's
# incremental route (GRT-1276, in tracks), the gcell edges still over after it (GRT-9014),
# or only that it ended with congestion (GRT-0115), the markers after each pass of
# detailed routing (DRT-0199), and the round's fate (RCX-0911 and its kin). A round may
# route more than once, so the largest overflow and the last marker count are kept.
# Returns one dict a round with the keys round, fate, carried, edges_over, congested and
# markers; a figure the router did not print is "-".
proc most {figure value} {
    expr {$figure eq "-" ? $value : max($figure, $value)}
}

proc eco_round_figures {text} {
    set rounds  {}
    set current [dict create carried - edges_over - congested no markers -]
    foreach line [split $text \n] {
        if {[regexp {GRT-1276\].* by (\d+) tracks} $line -> tracks]} {
            dict set current carried [most [dict get $current carried] $tracks]
        } elseif {[regexp {GRT-9014\] (\d+) gcell edges} $line -> edges]} {
            dict set current edges_over [most [dict get $current edges_over] $edges]
        } elseif {[string match {*GRT-0115*} $line]} {
            dict set current congested yes
        } elseif {[regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> markers]} {
            dict set current markers $markers
        } elseif {[regexp {RCX-09\d\d\] Round (\d+) ([a-z ]+?):} $line -> round fate]} {
            dict set current round $round
            dict set current fate $fate
            lappend rounds $current
            set current [dict create carried - edges_over - congested no markers -]
        }
    }
    if {![llength $rounds]} {
        error "eco: no round's fate in the repair's output"
    }
    return $rounds
}

