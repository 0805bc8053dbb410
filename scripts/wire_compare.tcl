# ---------------------------------------------------------------
# wire_compare.tcl  Global-route wire estimates of a routed database
# ---------------------------------------------------------------

source flow/common/stage.tcl
source $::env(WIRE_SETTINGS)

set out $::env(WIRE_OUT)
file mkdir $out

read_corner_views SS
read_db $::env(WIRE_DB)
set ::clock_tree_built 1
read_sdc $::env(WIRE_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_parasitics 0

# ---------------------------------------------------------------
# Routed lengths and clock nets
# ---------------------------------------------------------------
report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/detailed.txt

set block  [ord::get_db_block]
set stream [open $out/clock_nets.txt w]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $stream [$net getName]
    }
}
close $stream

# ---------------------------------------------------------------
# Global route of the netlist and placement
# ---------------------------------------------------------------
# The wires are taken off first, since an estimate takes a routed net's wires where it has
# them, and the comparison wants the estimate that repair sees before detailed routing
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy $wire
    }
}
global_route
report_wire_length -net [get_nets *] -global_route -verbose -file $out/global.txt

# ---------------------------------------------------------------
# Estimates
# ---------------------------------------------------------------
# The estimate with the kit's values, then one estimate for each routing layer with that
# layer at 1 kOhm/um and 1 fF/um and every other layer and via at 0, which gives the length
# that the estimate prices on the layer, and one with the vias alone
proc write_estimate {file} {
    estimate_parasitics -global_routing -spef_file $file
    if {![file exists $file]} {
        error "wire compare: the estimate wrote no $file"
    }
}

proc zero_layers {layers vias} {
    foreach layer $layers {
        set_layer_rc -layer $layer -resistance 0 -capacitance 0
    }
    foreach via $vias {
        set_layer_rc -via $via -resistance 0
    }
}

write_estimate $out/estimate.spef

set tech   [ord::get_db_tech]
set layers {}
set vias   {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    } elseif {[$layer getType] eq "CUT"} {
        lappend vias [$layer getName]
    }
}
lassign [split $signal_layers -] lowest highest
set signal [lrange $layers [lsearch $layers $lowest] [lsearch $layers $highest]]

foreach layer $signal {
    zero_layers $layers $vias
    set_layer_rc -layer $layer -resistance 1 -capacitance 1
    write_estimate $out/basis_$layer.spef
}

set_wire_parasitics 0
zero_layers $layers {}
write_estimate $out/basis_vias.spef

set stream [open $out/layers.txt w]
puts $stream $signal
close $stream
