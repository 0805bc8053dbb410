# ---------------------------------------------------------------
# revision_ties.tcl  Revision ties beside the register file's read logic
# ---------------------------------------------------------------

set revision_ties {
    u_reg_file.u_revision.u_tie_high TIEHIx1_ASAP7_75t_R
    u_reg_file.u_revision.u_tie_low  TIELOx1_ASAP7_75t_R
}

set block  [ord::get_db_block]
set column [$block findGroup west_column_group]
if {$column eq "NULL"} {
    error "revision ties: no group west_column_group"
}
set column_box [lindex [[$column getRegion] getBoundaries] 0]
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]

# Ties by module path
set found [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $revision_ties $name]} {
        dict set found $name $inst
    }
}

foreach {name master} $revision_ties {
    if {![dict exists $found $name]} {
        error "revision ties: no instance $name"
    }
    set inst [dict get $found $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "revision ties: $name is [[$inst getMaster] getName], not $master"
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        error "revision ties: $name drives no net"
    }

    # Centroid of the loads, kept inside the column
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr loads
    }
    if {$loads == 0} {
        error "revision ties: $name has no load"
    }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {$sum_x / $loads - $width / 2}]
    set y [expr {$sum_y / $loads - $height / 2}]
    set x [expr {min(max($x, [$column_box xMin]), [$column_box xMax] - $width)}]
    set y [expr {min(max($y, [$column_box yMin]), [$column_box yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # Kept in the column and from repair, with its net
    set group [$inst getGroup]
    if {$group ne "NULL" && [$group getName] ne "west_column_group"} {
        $group removeInst $inst
    }
    if {[$inst getGroup] eq "NULL"} {
        $column addInst $inst
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    puts [format "revision ties: %s at (%.3f, %.3f) um, %d loads on %s" \
        $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $loads [$net getName]]
}
