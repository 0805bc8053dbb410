# ---------------------------------------------------------------
# timing_gap.tcl  One top setup path under a chosen timing model
# ---------------------------------------------------------------

set corner   $::env(GAP_CORNER)
set endpoint $::env(GAP_ENDPOINT)
set lane     $::env(GAP_LANE)
set report   $::env(GAP_REPORT)
set flat     [expr {$::env(GAP_LANE_VIEW) eq ""}]
set lanes    {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}

# ---------------------------------------------------------------
# Views and netlists
# ---------------------------------------------------------------
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {$flat} {
    read_verilog $::env(GAP_LANE_NETLIST)
} else {
    read_liberty $::env(GAP_LANE_VIEW)
}
read_verilog $::env(GAP_TOP_NETLIST)
link_design peu

# ---------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------
read_spef $::env(GAP_TOP_SPEF)
if {$flat} {
    foreach copy $lanes {
        read_spef -path $copy $::env(GAP_LANE_SPEF)
    }
}

set ::clock_tree_built 1
source constraints/peu_func.sdc

# Derates off only to show how much of a difference they scale
if {[info exists ::env(GAP_NO_DERATE)] && $::env(GAP_NO_DERATE)} {
    unset_timing_derate
}

# ---------------------------------------------------------------
# Figures of the path
# ---------------------------------------------------------------
sta::redirect_string_begin
report_checks -path_delay max -to $endpoint -format full_clock_expanded \
    -fields {slew capacitance fanout input_pins} -digits 2
set text [sta::redirect_string_end]

# On the lanes' views the launch is read at the lane's clock pin. Flat, that pin is
# hierarchical, so it is read at the first clock buffer behind it.
set capture_pin [regsub {/[^/]+$} $endpoint /CLK]
set edges {}
set figures {}
foreach line [split $text \n] {
    set time [lindex [regexp -inline {(-?[0-9.]+) [v^] } $line] 1]
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock clk \(rise edge\)} $line -> delay edge]} {
        lappend edges $edge
    } elseif {[string first " $lane/clk " $line] >= 0 || [string first " $lane/clkbuf_0_clk/A " $line] >= 0} {
        dict set figures launch $time
    } elseif {[regexp {(-?[0-9.]+)\s+data arrival time} $line -> time] && ![dict exists $figures data]} {
        dict set figures data $time
    } elseif {[string first " $capture_pin " $line] >= 0} {
        dict set figures capture [expr {$time - [lindex $edges end]}]
    } elseif {[regexp {(-?[0-9.]+)\s+\S+\s+(clock uncertainty|clock reconvergence pessimism|library setup time)} $line -> delay what]} {
        dict set figures [dict get {{clock uncertainty} uncertainty {clock reconvergence pessimism} crpr {library setup time} setup} $what] $delay
    } elseif {[regexp {(-?[0-9.]+)\s+slack} $line -> slack]} {
        dict set figures slack $slack
    }
}

set channel [open $report w]
puts $channel "model $::env(GAP_MODEL)"
set missing {}
foreach key {launch data capture uncertainty crpr setup slack} {
    if {[dict exists $figures $key]} {
        puts $channel [format "%-12s %9.2f" $key [dict get $figures $key]]
    } else {
        lappend missing $key
    }
}
puts $channel [format "%-12s %9.2f" worst [worst_slack -max]]
puts $channel $text
close $channel
if {[llength $missing]} {
    error "no [join $missing {, }] figure in the path report"
}
