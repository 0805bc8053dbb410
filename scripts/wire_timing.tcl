# ---------------------------------------------------------------
# wire_timing.tcl  Worst paths on estimated and extracted wires
# ---------------------------------------------------------------

source flow/common/stage.tcl
source $::env(WIRE_SETTINGS)

set out   $::env(WIRE_OUT)
set count 30000
file mkdir $out

read_corner_views {SS FF}
read_db $::env(WIRE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slack of the worst path into every endpoint, setup at SS and hold at FF. The
# constraints are read after the wires, as in the stages, so that the port budgets count from
# the clock arrivals of the wires at hand.
proc write_endpoints {model} {
    global out count
    set ::clock_tree_built 1
    read_sdc $::env(WIRE_SDC)
    foreach {side scene name} {max SS setup min FF hold} {
        set stream [open $out/$model.$name.txt w]
        puts $stream [format "worst %.2f" [worst_slack -$side -corner $scene]]
        foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count $count \
                          -endpoint_path_count 1 -sort_by_slack] {
            puts $stream [format "%s %.2f %s" [get_full_name [get_property $path endpoint]] \
                              [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]]]
        }
        close $stream
    }
}

# ---------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------
read_spef $::env(WIRE_SPEF)
write_endpoints extracted

# ---------------------------------------------------------------
# Global routes, kit and fitted values
# ---------------------------------------------------------------
# Wires off first, since the estimate takes a routed net's own wires where it has them
set block [ord::get_db_block]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy $wire
    }
}
global_route

set_wire_parasitics 0
estimate_parasitics -global_routing
write_endpoints kit

set_wire_parasitics 1
estimate_parasitics -global_routing
write_endpoints fitted
