# ---------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with every lane
# ---------------------------------------------------------------

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set folder   $::env(FLAT_DIR)
set lanes    $::env(FLAT_LANES)
set name     $mode.$corner
set failures {}

file mkdir $folder
set summary [open $folder/$name.summary w]

proc note {text} {
    puts $::summary $text
    puts $text
    flush $::summary
}

proc fail {text} {
    lappend ::failures $text
    note "FAIL  $text"
}

# A missing or empty input stops the run
proc require_file {path {quiet 0}} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "missing or empty input $path"
    }
    if {$quiet} {
        return
    }
    note [format "read  %-48s %12d bytes  %s" $path [file size $path] \
        [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1]]
}

proc run {} {
    global mode corner folder lanes

    # ---------------------------------------------------------------
    # Libraries of one corner
    # ---------------------------------------------------------------
    set libs [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)]
    foreach lib $libs {
        require_file $lib 1
        read_liberty $lib
    }
    note [format "read  %d Liberty files at %s, macros: %s" [llength $libs] $corner \
        [lmap lib $::env(MACRO_LIBS) { file tail $lib }]]

    # ---------------------------------------------------------------
    # Netlists and link
    # ---------------------------------------------------------------
    # The lane module comes from the lane's own netlist, read first
    require_file $::env(LANE_NETLIST)
    read_verilog $::env(LANE_NETLIST)
    require_file $::env(TOP_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design -no_black_boxes peu

    set found [lsort [lmap cell [get_cells -filter "ref_name == peu_lane" *] { get_full_name $cell }]]
    if {$found ne [lsort $lanes]} {
        error "lane copies in the top are {$found}, expected {$lanes}"
    }
    note [format "link  peu with %d lane copies, %d leaf cells" [llength $found] \
        [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]]

    # ---------------------------------------------------------------
    # Parasitics, the lane's once per copy
    # ---------------------------------------------------------------
    set spef $::env(TOP_SPEF)
    require_file $spef
    read_spef $spef
    set spef $::env(LANE_SPEF)
    require_file $spef
    foreach lane $lanes {
        read_spef -path $lane $spef
    }

    # ---------------------------------------------------------------
    # Constraints, as after the clock tree
    # ---------------------------------------------------------------
    set ::clock_tree_built 1
    require_file $::env(FLAT_SDC)
    uplevel #0 [list source $::env(FLAT_SDC)]
    if {[info exists ::env(FLAT_PERIOD)] && $::env(FLAT_PERIOD) ne ""} {
        # Failure test only: the core clock is redefined with a cut period
        create_clock -name clk -period $::env(FLAT_PERIOD) [get_ports clk]
        set_propagated_clock [get_clocks clk]
        set_clock_uncertainty -setup 28 [get_clocks clk]
        set_clock_uncertainty -hold  8  [get_clocks clk]
        note "test  clk period cut to $::env(FLAT_PERIOD) ps"
    }
}

proc report_flat {} {
    global mode corner folder lanes name

    # ---------------------------------------------------------------
    # Annotation and constraint gaps
    # ---------------------------------------------------------------
    # An unannotated driver whose net has no load is an unused output (a macro's spare data bit,
    # a half adder's carry) and cannot change a delay, so it is listed but not counted
    report_parasitic_annotation -report_unannotated > $folder/$name.annotation.rpt
    set unannotated 0
    set floating 0
    set channel [open $folder/$name.annotation.rpt]
    while {[gets $channel line] >= 0} {
        if {![regexp {^ (\S+)$} $line -> driver]} {
            continue
        }
        set pin [get_pins -quiet $driver]
        if {$pin eq ""} {
            set pin [get_ports -quiet $driver]
        }
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
        if {$net ne "" && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            incr loads
        }
        if {$loads == 0} {
            incr floating
        } else {
            incr unannotated
        }
    }
    close $channel
    note "check unannotated nets $unannotated, unused outputs $floating"
    if {$unannotated > 0} {
        fail "$unannotated nets without parasitics, see $name.annotation.rpt"
    }

    # The report also lists unused input ports (reg_addr[1:0]) and endpoints that only a
    # set_max_delay from an unclocked reset pin bounds. Both are listed, and only the rest count.
    check_setup -verbose -unconstrained_endpoints > $folder/$name.unconstrained.rpt
    set gaps 0
    set excused 0
    set channel [open $folder/$name.unconstrained.rpt]
    while {[gets $channel line] >= 0} {
        if {![regexp {^  (\S+)$} $line -> endpoint]} {
            continue
        }
        set port [get_ports -quiet $endpoint]
        if {$port ne "" && [get_property $port direction] eq "input"} {
            set net [get_nets -quiet -of_objects $port]
            if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
                incr excused
                continue
            }
        }
        set bound [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
        if {$bound ne "" && abs([$bound slack]) < 1e-6} {
            incr excused
            continue
        }
        incr gaps
    }
    close $channel
    note "check unconstrained endpoints $gaps, unused inputs or bounded by set_max_delay $excused"
    if {$gaps > 0} {
        fail "$gaps unconstrained endpoints, see $name.unconstrained.rpt"
    }

    # ---------------------------------------------------------------
    # Slack per check
    # ---------------------------------------------------------------
    set boundary [get_pins [lmap lane $lanes { string cat $lane /* }]]
    # Setup is judged at the slow corner alone, hold at every corner
    set checks [list [list hold min]]
    if {$corner eq "SS"} {
        set checks [linsert $checks 0 [list setup max]]
    }

    set report $folder/$name.timing.rpt
    file delete $report
    note [format "%-7s %-6s %-6s %10s %12s %10s %10s" mode check corner "wns (ps)" "tns (ps)" "cross (ps)" "inner (ps)"]
    foreach check $checks {
        lassign $check type side
        set options [list -path_delay $side -format full_clock_expanded -digits 1]
        set wns [worst_slack -$side]
        set tns [total_negative_slack -$side]

        set lane_wns none
        foreach crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1] {
            set slack [sta::time_sta_ui [$crossing slack]]
            if {$lane_wns eq "none" || $slack < $lane_wns} {
                set lane_wns [format %.1f $slack]
            }
        }

        # Worst path inside one lane copy, against the lane's own figure
        set inner none
        foreach end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
            set from [get_full_name [get_property $end startpoint]]
            set to   [get_full_name [get_property $end endpoint]]
            if {[regexp {^(u_lane\d+)/} $from -> lane] && [string match $lane/* $to]} {
                set inner [format %.1f [sta::time_sta_ui [$end slack]]]
                report_checks {*}$options -from [get_property $end startpoint] -to [get_property $end endpoint] >> $report
                break
            }
        }

        report_checks {*}$options -group_path_count 5 -endpoint_path_count 1 \
            -fields {slew capacitance fanout} >> $report
        report_checks {*}$options -group_path_count 5 -endpoint_path_count 1 \
            -through $boundary >> $report
        report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
            -format end -digits 1 >> $report

        note [format "%-7s %-6s %-6s %10.1f %12.1f %10s %10s" $mode $type $corner $wns $tns $lane_wns $inner]
        if {$wns < 0} {
            fail [format "%s at %s: worst slack %.1f ps" $type $corner $wns]
        }
    }
}

# ---------------------------------------------------------------
# Run
# ---------------------------------------------------------------
set start [clock seconds]
note "flat timing, mode $mode, corner $corner"
if {[catch {run; report_flat} message]} {
    fail "error: $message"
}
note [format "time  %d s" [expr {[clock seconds] - $start}]]
if {[llength $failures]} {
    note "FLAT TIMING FAIL $name"
    close $summary
    exit 1
}
note "FLAT TIMING PASS $name"
close $summary
exit 0
