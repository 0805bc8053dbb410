# ---------------------------------------------------------------
# fanout_trees.tcl  Buffer trees for wide data selects
# ---------------------------------------------------------------

# Nets driven by logic, not by a register, a clock gate or a port
proc wide_logic_nets {block min_loads} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver {}
        set loads  0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq {} || $loads < $min_loads} {
            continue
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

# One leaf buffer for each group of loads, taken west to east, placed at the group's centre
proc build_fanout_tree {block net master group_size prefix} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend sinks [list $x $y $iterm]
        }
    }
    set sinks  [lsort -integer -index 0 $sinks]
    set count  [llength $sinks]
    set groups [expr {($count + $group_size - 1) / $group_size}]
    set width  [$master getWidth]
    set height [$master getHeight]
    set nets   [list $net]

    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * $count / $groups}]
        set last  [expr {($group + 1) * $count / $groups - 1}]
        set members [lrange $sinks $first $last]

        set sum_x 0
        set sum_y 0
        foreach sink $members {
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        set x [expr {$sum_x / [llength $members] - $width / 2}]
        set y [expr {$sum_y / [llength $members] - $height / 2}]

        set buffer [odb::dbInst_create $block $master ${prefix}_$group]
        set leaf   [odb::dbNet_create $block ${prefix}_net_$group]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        foreach sink $members {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $leaf
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        # A leaf whose loads all stand in one of the listed groups joins it, so that the
        # legalizer does not move it out of their region (top-column-21: a tree of the
        # register file's staging data stood 17 to 43 um east of the column, and its root
        # net broke the slew limit)
        set owners [dict create]
        foreach sink $members {
            dict set owners [[[lindex $sink 2] getInst] getGroup] 1
        }
        if {[dict size $owners] == 1} {
            set owner [lindex [dict keys $owners] 0]
            if {$owner ne "NULL" && [$owner getName] in $::select_tree_join_groups} {
                $owner addInst $buffer
            }
        }
        lappend nets $leaf
    }
    return $nets
}

# Wide logic nets whose loads mostly lie in the last few gates before registers that match
# a pattern, found from the registers' D pins backwards
proc select_nets_of {block min_loads pattern depth} {
    set cone [dict create]
    set front {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set net [[$inst findITerm D] getNet]
            if {$net ne "NULL"} {
                lappend front $net
            }
        }
    }
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $cone [$inst getName]] || [[$inst getMaster] isSequential]} {
                    continue
                }
                dict set cone [$inst getName] 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    set found {}
    foreach net [wide_logic_nets $block $min_loads] {
        set loads 0
        set inside 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[dict exists $cone [[$iterm getInst] getName]]} {
                    incr inside
                }
            }
        }
        if {2 * $inside >= $loads} {
            lappend found $net
        }
    }
    return $found
}
