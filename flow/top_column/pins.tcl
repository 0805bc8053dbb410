# ---------------------------------------------------------------
# pins.tcl  Top pins: buses on the south edge, control on the west
# ---------------------------------------------------------------

# Supply straps on a layer, as intervals across the pins' direction, widened by a track
proc strap_spans {block layer vertical} {
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
                    continue
                }
                set pitch [[$wire getTechLayer] getPitch]
                if {$vertical} {
                    lappend spans [list [expr {[$wire xMin] - $pitch}] [expr {[$wire xMax] + $pitch}]]
                } else {
                    lappend spans [list [expr {[$wire yMin] - $pitch}] [expr {[$wire yMax] + $pitch}]]
                }
            }
        }
    }
    return $spans
}

# Pins spread evenly over the free tracks of a layer between two coordinates
proc spread_pins {names layer low high vertical blocked size edge} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set free  {}
    foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        if {$track < $low * $dbu || $track > $high * $dbu} {
            continue
        }
        set clear 1
        foreach span $blocked {
            if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    if {[llength $free] < [llength $names]} {
        error "pins: [llength $names] pins on $layer need more than the [llength $free] free tracks"
    }
    set stride [expr {double([llength $free] - 1) / max(1, [llength $names] - 1)}]
    set index  0
    foreach name $names {
        set track [expr {[lindex $free [expr {round($index * $stride)}]] / double($dbu)}]
        if {$vertical} {
            set location [list $track [expr {$edge + ($edge > 0 ? -1 : 1) * [lindex $size 1] / 2}]]
        } else {
            set location [list [expr {$edge + ($edge > 0 ? -1 : 1) * [lindex $size 0] / 2}] $track]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

proc lanes_span {block names} {
    set low  {}
    set high {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend low  [$box xMin]
        lappend high [$box xMax]
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# ---------------------------------------------------------------
# Order
# ---------------------------------------------------------------
# The pin order file is written by the same script from the same port list and pin lists,
# so the file and the layout cannot disagree on the order
set pin_order [exec python3 scripts/pin_order.py order --rtl rtl/peu.sv --settings flow/top_column/settings.tcl]

# ---------------------------------------------------------------
# South edge
# ---------------------------------------------------------------
# M7 tracks under the M9 straps carry the via stacks onto the lanes' supply pins
set stacks [strap_spans $block M9 1]

set span [lanes_span $block $ingress_lanes]
spread_pins [dict get $pin_order ingress] $south_layer \
    [expr {[lindex $span 0] / double($dbu) + $pin_margin}] [expr {[lindex $span 1] / double($dbu) - $pin_margin}] \
    1 $stacks $pin_size_south 0

set span [lanes_span $block $egress_lanes]
spread_pins [dict get $pin_order egress] $south_layer \
    [expr {[lindex $span 0] / double($dbu) + $pin_margin}] [expr {[lindex $span 1] / double($dbu) - $pin_margin}] \
    1 $stacks $pin_size_south 0

# ---------------------------------------------------------------
# West edge, at the band
# ---------------------------------------------------------------
spread_pins [dict get $pin_order west] $west_layer \
    [expr {$band_ly + $pin_margin}] [expr {$band_uy - $pin_margin}] 0 {} $pin_size_west 0

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "pins: [expr {[llength [$block getBTerms]] - $placed}] ports have no place"
}
puts "pins: $placed pins placed"
