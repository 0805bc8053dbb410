# ---------------------------------------------------------------
# spares.tcl  Spare cell groups over the placed logic
# ---------------------------------------------------------------

# Origins of the placed cells of the function, in database units: no macro, block, tap,
# fill or spare
proc spare_function_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$inst getName]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}
            || [string match $::spare_gate_prefix* $name] || [string match $::spare_flop_prefix* $name]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "spares: [$inst getName] is not placed"
        }
        lappend cells [list $inst {*}[$inst getLocation]]
    }
    return $cells
}

# The clock port that a register's clock pin is reached from, through clock gates and buffers
proc spare_root_clock {block inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        if {[$net getBTermCount] > 0} {
            return $net
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "spares: no clock port found behind [$inst getName]"
}

# Group places, chosen over bins of the function cells: the westmost bin that no group
# reaches yet gets a group at the bin within reach of it that reaches the most bins not
# yet reached. Every bin is then within the reach of a group.
proc spare_places {cells bin reach} {
    set bins [dict create]
    foreach cell $cells {
        lassign $cell inst x y
        dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
    }
    set points [dict create]
    dict for {key origins} $bins {
        set sum_x 0
        set sum_y 0
        foreach origin $origins {
            incr sum_x [lindex $origin 0]
            incr sum_y [lindex $origin 1]
        }
        dict set points $key [list [expr {$sum_x / [llength $origins]}] [expr {$sum_y / [llength $origins]}]]
    }

    # Bins within reach of each bin
    set span [expr {$reach / $bin + 2}]
    set near [dict create]
    dict for {key point} $points {
        lassign $key i j
        lassign $point x y
        set list {}
        for {set di -$span} {$di <= $span} {incr di} {
            for {set dj -$span} {$dj <= $span} {incr dj} {
                set other "[expr {$i + $di}] [expr {$j + $dj}]"
                if {[dict exists $points $other]} {
                    lassign [dict get $points $other] ox oy
                    if {abs($ox - $x) + abs($oy - $y) <= $reach} {
                        lappend list $other
                    }
                }
            }
        }
        dict set near $key $list
    }

    set open [dict create]
    foreach key [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $points]]] {
        dict set open $key 1
    }
    set places {}
    while {[dict size $open] > 0} {
        set first [lindex [dict keys $open] 0]
        set best {}
        set best_gain -1
        foreach candidate [dict get $near $first] {
            set gain 0
            foreach key [dict get $near $candidate] {
                if {[dict exists $open $key]} {
                    incr gain
                }
            }
            if {$gain > $best_gain} {
                set best $candidate
                set best_gain $gain
            }
        }
        foreach key [dict get $near $best] {
            dict unset open $key
        }
        lappend places [dict get $points $best]
    }
    return $places
}

# The region whose box holds a point, so that a group there joins the region's members
proc spare_region_group {block x y} {
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return {}
}

proc insert_spares {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round($::spare_reach * $dbu)}]
    set bin   [expr {round($::spare_bin * $dbu)}]

    # Legalization first: at the top it moves cells that global placement left off the rows
    # by up to 120 um, and the groups must stand by the cells where they end
    detailed_placement
    set cells     [spare_function_cells $block]
    set registers {}
    foreach cell $cells {
        set inst [lindex $cell 0]
        if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"
            && [[$inst findITerm CLK] getNet] ne "NULL"} {
            lappend registers $cell
        }
    }
    set places [spare_places $cells $bin $reach]

    # ---------------------------------------------------------------
    # Groups
    # ---------------------------------------------------------------
    set tie_nets {}
    set map [open $::env(STAGE_DIR)/spares.txt w]
    puts $map "# group instance master x_um y_um clock_net"
    set index 0
    foreach place $places {
        lassign $place x y
        set tie_net [odb::dbNet_create $block spare_tie_$index]

        # Gates, ties first, laid out in two rows about the place
        set members {}
        lappend members [list $::spare_tie_low  ${::spare_gate_prefix}${index}_tie_low]
        lappend members [list $::spare_tie_high ${::spare_gate_prefix}${index}_tie_high]
        set number 0
        foreach {cell count} $::spare_group {
            for {set k 0} {$k < $count} {incr k} {
                lappend members [list $cell ${::spare_gate_prefix}${index}_$number]
                incr number
            }
        }
        lappend members [list $::spare_flop ${::spare_flop_prefix}${index}]

        # Clock of the registers about the place, by majority of the nearest eight
        set nearest {}
        foreach register $registers {
            lassign $register inst rx ry
            lappend nearest [list [expr {abs($rx - $x) + abs($ry - $y)}] $inst]
        }
        set votes [dict create]
        foreach entry [lrange [lsort -integer -index 0 $nearest] 0 7] {
            dict incr votes [[spare_root_clock $block [lindex $entry 1]] getName]
        }
        set clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        set clock_net  [$block findNet $clock_name]

        set width 0
        foreach member $members {
            incr width [[$db findMaster [lindex $member 0]] getWidth]
        }
        set row_height [[$db findMaster $::spare_flop] getHeight]
        set left  [expr {$x - $width / 4}]
        set cx    $left
        set cy    $y
        set group [spare_region_group $block $x $y]
        foreach member $members {
            lassign $member cell name
            set master [$db findMaster $cell]
            if {$master eq "NULL"} {
                error "spares: no cell $cell"
            }
            set inst [odb::dbInst_create $block $master $name]
            if {$cx - $left > $width / 2} {
                set cx $left
                set cy [expr {$y + $row_height}]
            }
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            incr cx [$master getWidth]
            if {$group ne {}} {
                $group addInst $inst
            }

            # Inputs on the tie-low, the flop's clock on the clock net, outputs free
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    if {[[$iterm getMTerm] getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $tie_net
                    }
                } elseif {[$iterm isOutputSignal] && $cell eq $::spare_tie_low} {
                    $iterm connect $tie_net
                }
            }
        }
        lappend tie_nets $tie_net
        incr index
    }
    global_connect

    # ---------------------------------------------------------------
    # Spares legalized, then fixed
    # ---------------------------------------------------------------
    # Only the spare gates are kept from repair and removal. A kept flop stops the clock
    # tree builder, so the spare flops are held by their fixed places alone.
    detailed_placement
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    set spares 0
    set flops  0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $::spare_gate_prefix* $name]} {
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            incr spares
        } elseif {[string match $::spare_flop_prefix* $name]} {
            $inst setPlacementStatus FIRM
            incr flops
        } else {
            continue
        }
        regexp "^(?:$::spare_gate_prefix|$::spare_flop_prefix)(\\d+)" $name -> index
        lassign [$inst getLocation] sx sy
        set clock {}
        if {[$inst findITerm CLK] ne "NULL"} {
            set clock [[[$inst findITerm CLK] getNet] getName]
        }
        puts $map [format "%-5d %-28s %-22s %10.3f %10.3f %s" $index $name [[$inst getMaster] getName] \
            [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] $clock]
        lappend origins($index) [list $sx $sy]
    }
    close $map

    # ---------------------------------------------------------------
    # Reach of the placed groups
    # ---------------------------------------------------------------
    # The farthest cell of a group counts, so that a fix can take any of its cells
    set boxes {}
    foreach index [array names origins] {
        set xs {}
        set ys {}
        foreach origin $origins($index) {
            lappend xs [lindex $origin 0]
            lappend ys [lindex $origin 1]
        }
        lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
                           [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
    set worst 0
    set worst_cell {}
    foreach cell $cells {
        lassign $cell inst x y
        set best {}
        foreach box $boxes {
            lassign $box lx ux ly uy
            set distance [expr {max(abs($x - $lx), abs($x - $ux)) + max(abs($y - $ly), abs($y - $uy))}]
            if {$best eq {} || $distance < $best} {
                set best $distance
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell [$inst getName]
        }
    }
    set worst_um [expr {$worst / double($dbu)}]
    puts [format "spares: %d groups, %d spare gates and %d spare flops; farthest cell %.1f um from a group (%s)" \
              [llength $places] $spares $flops $worst_um $worst_cell]
    if {$worst_um > $::spare_limit} {
        error "spares: $worst_cell is [format %.1f $worst_um] um from every group, over $::spare_limit um"
    }
}
