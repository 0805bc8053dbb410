# ---------------------------------------------------------------
# stage.tcl  Views, parasitics and saving for every stage
# ---------------------------------------------------------------

proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
        read_lef $lef
    }
}

proc read_slow_views {} {
    set libs [concat $::env(LIBS_SS) $::env(MACRO_LIBS)]
    if {[info exists ::env(BLOCK_LIBS_SS)]} {
        set libs [concat $libs $::env(BLOCK_LIBS_SS)]
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

# One scene a corner. The SRAMs have one typical view, read into every corner; a hardened
# block has a view of its own per corner.
proc read_corner_views {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set libs [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)]
        if {[info exists ::env(BLOCK_LIBS_$corner)]} {
            set libs [concat $libs $::env(BLOCK_LIBS_$corner)]
        }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# The kit's layer values, so that placement estimates match the router's later figures.
# Its clock wire value is that of the thin layers; the trees are routed on M5 and above.
# A level whose settings ask for it (wire_values fitted) then takes the signal layer values
# fitted to extraction of the released layouts; 0 or 1 chooses the kit's or the fitted ones.
proc set_wire_parasitics {{fitted ""}} {
    source $::env(KIT_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    if {$fitted eq ""} {
        set fitted [expr {[info exists ::wire_values] && $::wire_values eq "fitted"}]
    }
    if {$fitted} {
        source flow/common/wire_rc.tcl
    }
}

# Repair leaves the wires of the nets it changed on estimates of its own, which read the top's
# worst paths 20 to 25 ps better than a fresh estimate of the same routes, so every net is
# estimated again after each repair step, for the next step and for the report
proc estimate_again {kind} {
    set_wire_parasitics
    estimate_parasitics -$kind
}

# Extracted parasitics reach the timer through a SPEF file, which is kept with the stage
proc extract_stage {name} {
    set spef $::env(STAGE_DIR)/$name.spef
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc save_stage {name} {
    set folder $::env(STAGE_DIR)
    write_verilog $folder/$name.v
    write_def     $folder/$name.def
    write_db      $folder/$name.odb
}

# Timing reports and summary of a stage
proc report_stage_timing {name} {
    set folder $::env(STAGE_DIR)
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $folder/$name.timing.rpt
    report_checks -path_delay min -group_path_count 2 -digits 1 >> $folder/$name.timing.rpt
    check_setup -verbose > $folder/$name.check_setup.rpt
    set summary [open $folder/$name.summary w]
    puts $summary [format "setup_wns     %.1f" [worst_slack -max]]
    puts $summary [format "setup_tns     %.1f" [total_negative_slack -max]]
    puts $summary [format "hold_wns      %.1f" [worst_slack -min]]
    close $summary
}

# A figure of the stage's own, added to a summary that the timing report wrote
proc add_summary_line {name line} {
    set summary [open $::env(STAGE_DIR)/$name.summary a]
    puts $summary $line
    close $summary
    puts "$name: $line"
}

# Repair and the limit reports leave the nets of ports held by case analysis alone, the scan
# enable and test mode trees among them, which switch all the same. Their holds are lifted
# for both.
proc lift_case_analysis {} {
    set held {}
    foreach port [get_ports *] {
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
            lappend held [list $port $value]
            unset_case_analysis $port
        }
    }
    return $held
}

proc restore_case_analysis {held} {
    foreach entry $held {
        set_case_analysis [lindex $entry 1] [lindex $entry 0]
    }
}

# A delay cell between an input port's own buffer and the tree behind it, so that every path
# from the port gains the same delay. Where the port drives several cells, the cell stands on
# the port's net ahead of all of them. It joins its buffer's group and is kept from repair, so
# that repair buffers behind it rather than resizing it. Returns the new instance.
proc delay_port_tree {port cell} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "delay: no port $port"
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$loads eq {}} {
        error "delay: $port meets no cell"
    }
    set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    if {$buffer ne "NULL" && ![regexp {^(BUF|INV)} [[$buffer getMaster] getName]]} {
        set buffer "NULL"
    }
    set root [$bterm getNet]
    if {$buffer ne "NULL"} {
        set root "NULL"
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                set root [$iterm getNet]
            }
        }
        if {$root eq "NULL"} {
            error "delay: the buffer of $port drives no net"
        }
    }

    set inserted [insert_buffer -buffer_cell $cell -net [$root getName] \
        -buffer_name ${port}_delay -net_name ${port}_delay_net]
    set delay [$block findInst [get_full_name $inserted]]
    if {$buffer ne "NULL" && [$buffer getGroup] ne "NULL"} {
        [$buffer getGroup] addInst $delay
    }
    $delay setDoNotTouch 1
    return $delay
}

proc repair_design_all {} {
    set held [lift_case_analysis]
    repair_design
    restore_case_analysis $held
}

# Fails the stage on any unconstrained endpoint, missing delay, loop or unclocked register
proc require_clean_setup {name} {
    set report $::env(STAGE_DIR)/$name.check_setup.rpt
    if {[file size $report] > 0} {
        error "constraints leave gaps, see $report"
    }
}

# Fails the stage on any line of its constraint report but the known ones, each given as
# {heading item reason}. A heading is compared without its count and plural endings, and a
# line that is neither a heading nor an item under one fails too.
proc require_known_setup {name known} {
    set report $::env(STAGE_DIR)/$name.check_setup.rpt
    if {![file readable $report]} {
        error "constraints: no report $report"
    }
    set reasons [dict create]
    foreach entry $known {
        if {[llength $entry] != 3} {
            error "constraints: a known line needs a heading, an item and a reason: $entry"
        }
        lassign $entry heading item reason
        dict set reasons [list [setup_heading $heading] $item] $reason
    }

    set stream [open $report]
    set lines  [split [read $stream] \n]
    close $stream
    set heading ""
    set expected 0
    set listed   0
    set unknown  {}
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count text]} {
            if {$heading ne "" && $listed != $expected} {
                lappend unknown "$heading: $expected announced, $listed listed"
            }
            set heading  [setup_heading $text]
            set expected $count
            set listed   0
            continue
        }
        if {$heading ne "" && [regexp {^  (\S+)$} $line -> item]} {
            incr listed
            if {[dict exists $reasons [list $heading $item]]} {
                puts "constraints: known  $heading  $item  ([dict get $reasons [list $heading $item]])"
            } else {
                lappend unknown "$heading: $item"
            }
            continue
        }
        lappend unknown "unread line: $line"
    }
    if {$heading ne "" && $listed != $expected} {
        lappend unknown "$heading: $expected announced, $listed listed"
    }

    foreach line $unknown {
        puts "constraints: NEW    $line"
    }
    if {[llength $unknown]} {
        error "constraints: lines beyond the known ones [llength $unknown], see $report"
    }
}

proc setup_heading {text} {
    regsub -all {(\w\w)s\M} $text {\1}
}

# Setup at the slow corner and hold at every corner, with the clock figures of a built tree
proc report_corner_timing {name corners {clocked 1}} {
    set folder $::env(STAGE_DIR)
    report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $folder/$name.timing.rpt
    foreach corner $corners {
        report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded \
            -digits 1 >> $folder/$name.timing.rpt
    }
    check_setup -verbose > $folder/$name.check_setup.rpt
    set held [lift_case_analysis]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $folder/$name.limits.rpt
    set slew_misses [sta::max_slew_violation_count]
    restore_case_analysis $held

    set lines {}
    lappend lines [format "setup_wns_SS  %.1f" [worst_slack -max -corner SS]]
    lappend lines [format "setup_tns_SS  %.1f" [total_negative_slack -max -corner SS]]
    foreach corner $corners {
        lappend lines [format "hold_wns_%s   %.1f" $corner [worst_slack -min -corner $corner]]
        lappend lines [format "hold_tns_%s   %.1f" $corner [total_negative_slack -min -corner $corner]]
    }
    lappend lines [format "slew_misses   %d" $slew_misses]
    if {$clocked} {
        set lines [concat $lines [report_clock_figures $name $corners]]
    }
    lappend lines [format "cell_area     %.1f" [cell_area]]
    lappend lines [format "row_use       %.3f" [row_use]]

    set summary [open $folder/$name.summary w]
    foreach line $lines {
        puts $summary $line
        puts "$name: $line"
    }
    close $summary
}

# Standard cells and taps, fill left out
proc cell_area {} {
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    return $area
}

# Standard cells and taps over the rows
proc row_use {} {
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    set rows 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set rows [expr {$rows + [$box dx] * double([$box dy]) / $dbu / $dbu}]
    }
    return [expr {[cell_area] / $rows}]
}

# Router markers left in a stage's report, counted by rule type
proc report_route_markers {file} {
    if {![file exists $file]} {
        error "route: the router wrote no report $file"
    }
    set counts [dict create]
    set total  0
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> kind]} {
            dict incr counts $kind
            incr total
        }
    }
    close $stream
    dict for {kind count} $counts {
        puts [format "route: %5d %s" $count $kind]
    }
    puts "route: $total markers"
    return $total
}

# Fails on any row with a gap left between its cells
proc check_fill {} {
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set spans  [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set gaps 0
    foreach row [[ord::get_db_block] getRows] {
        set box  [$row getBBox]
        set edge [$box xMin]
        set cells {}
        if {[dict exists $spans [$box yMin]]} {
            set cells [lsort -integer -index 0 [dict get $spans [$box yMin]]]
        }
        foreach cell $cells {
            if {[lindex $cell 1] <= [$box xMin] || [lindex $cell 0] >= [$box xMax]} {
                continue
            }
            if {[lindex $cell 0] > $edge} {
                incr gaps
            }
            set edge [expr {max($edge, [lindex $cell 1])}]
        }
        if {$edge < [$box xMax]} {
            incr gaps
        }
    }
    puts "fill: $gaps gaps in [llength [[ord::get_db_block] getRows]] rows"
    if {$gaps > 0} {
        error "fill: $gaps gaps are left in the rows"
    }
}
