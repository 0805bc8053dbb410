# ---------------------------------------------------------------
# procs.tcl  Queries and edits shared by the metal-only ECOs
# ---------------------------------------------------------------

# Every edit is logged, and every net whose pins change is kept for routing
set ::eco_changed_nets {}
set ::eco_moved_pins   {}
set ::eco_used_spares  {}

proc eco_fail {text} {
    error "eco: $text"
}

proc eco_block {} {
    return [ord::get_db_block]
}

# ---------------------------------------------------------------
# Queries
# ---------------------------------------------------------------
# Names are compared as the database holds them, with bus brackets escaped
# (u_combine.word\[0\]$_DFF_P_), by the kept register name at their start

# One instance whose name starts with the prefix, or a stop
proc eco_instance {prefix} {
    set found {}
    foreach inst [[eco_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        eco_fail "[llength $found] instances start with $prefix, one expected"
    }
    return [lindex $found 0]
}

proc eco_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc eco_pin_net {inst pin} {
    set net [[eco_pin $inst $pin] getNet]
    if {$net eq "NULL"} {
        eco_fail "[$inst getName]/$pin is on no net"
    }
    return $net
}

proc eco_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        eco_fail "net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A gate made by synthesis is used only once its cell is the expected one
proc eco_expect {inst pattern what} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        eco_fail "$what: [$inst getName] is $master, not $pattern"
    }
    puts [format "eco: found  %-30s %-26s %s" $what $master [$inst getName]]
}

# The net's driver is the register whose name starts with the prefix, on its output pin
proc eco_expect_register {net prefix pin what} {
    set driver [eco_driver $net]
    if {[string first $prefix [$driver getName]] != 0} {
        eco_fail "$what: [$net getName] is driven by [$driver getName], not $prefix"
    }
    if {[[eco_pin $driver $pin] getNet] ne $net} {
        eco_fail "$what: [$net getName] is not on [$driver getName]/$pin"
    }
    puts [format "eco: found  %-30s %-26s %s/%s" $what [[$driver getMaster] getName] [$driver getName] $pin]
}

proc eco_location_um {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ---------------------------------------------------------------
# Spares
# ---------------------------------------------------------------
# A spare is free while every input is on its group's tie net and its output is on none
proc eco_spare_free {inst tie_net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {[$iterm getNet] ne $tie_net} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# The group nearest the instance that holds a free spare of each master asked for,
# within the limit; returns {group distance_um {master spare ...}}
proc eco_spare_group {near masters limit_um} {
    lassign [eco_location_um $near] x y
    set groups [dict create]
    foreach inst [[eco_block] getInsts] {
        if {[regexp "^${::spare_gate_prefix}(\\d+)_(\\d+)\$" [$inst getName] -> group index]} {
            dict lappend groups $group $inst
        }
    }
    set choices {}
    dict for {group members} $groups {
        set tie_net [[eco_block] findNet spare_tie_$group]
        if {$tie_net eq "NULL"} {
            eco_fail "spare group $group has no tie net spare_tie_$group"
        }
        set farthest 0.0
        foreach inst $members {
            lassign [eco_location_um $inst] sx sy
            set farthest [expr {max($farthest, abs($sx - $x) + abs($sy - $y))}]
        }
        set picked {}
        set taken  {}
        foreach master $masters {
            set spare {}
            foreach inst [lsort -command eco_by_name $members] {
                if {[[$inst getMaster] getName] eq $master && $inst ni $taken && [eco_spare_free $inst $tie_net]} {
                    set spare $inst
                    break
                }
            }
            if {$spare eq {}} {
                break
            }
            lappend taken $spare
            lappend picked $master $spare
        }
        if {[llength $taken] == [llength $masters] && $farthest <= $limit_um} {
            lappend choices [list $group $farthest $picked]
        }
    }
    if {![llength $choices]} {
        eco_fail "no spare group within $limit_um um of [$near getName] holds $masters"
    }
    return [lindex [lsort -real -index 1 $choices] 0]
}

proc eco_by_name {a b} {
    string compare [$a getName] [$b getName]
}

# ---------------------------------------------------------------
# Edits
# ---------------------------------------------------------------
# The spare gates, their tie nets and the revision ties carry dont_touch, which refuses
# every connection, so each edit clears it on the cell and both nets and sets it again.
proc eco_touch_nets {args} {
    foreach net $args {
        if {$net ne "NULL" && $net ni $::eco_changed_nets} {
            lappend ::eco_changed_nets $net
        }
    }
}

proc eco_move_pin {inst pin net} {
    set iterm  [eco_pin $inst $pin]
    set before [$iterm getNet]
    set held {}
    foreach object [list $inst $before $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend held $object
            $object setDoNotTouch 0
        }
    }
    if {$before ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    eco_touch_nets $before $net
    set from [expr {$before eq "NULL" ? "none" : [$before getName]}]
    puts [format "eco: pin    %-40s %-24s -> %s" [$inst getName]/$pin $from [$net getName]]
    return $before
}

proc eco_new_net {name} {
    if {[[eco_block] findNet $name] ne "NULL"} {
        eco_fail "net $name exists already"
    }
    return [odb::dbNet_create [eco_block] $name]
}

# A spare takes its inputs from the nets given, pin by pin, and drives a new net
proc eco_use_spare {inst inputs output} {
    foreach {pin net} $inputs {
        eco_move_pin $inst $pin $net
    }
    set out_pin {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_pin [[$iterm getMTerm] getName]
        }
    }
    set net [eco_new_net $output]
    eco_move_pin $inst $out_pin $net
    lappend ::eco_used_spares $inst
    return $net
}

# A load pin of a function cell moves to the patch's net
proc eco_take_load {inst pin net} {
    set before [eco_move_pin $inst $pin $net]
    lappend ::eco_moved_pins [list [$inst getName]/$pin [$before getName] [$net getName]]
}

# The patch's new nets and used spares keep dont_touch, as the spares had it
proc eco_hold_patch {} {
    foreach inst $::eco_used_spares {
        $inst setDoNotTouch 1
    }
    foreach net $::eco_changed_nets {
        if {[string match rev02_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

# ---------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------
# Wires of the changed nets are removed, and the incremental global route and the detailed
# route connect them again; every other wire is loaded as it is.
proc eco_clear_wires {} {
    foreach net $::eco_changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco: rerouted [$net getName] ([llength [$net getITerms]] pins)"
    }
}

# ---------------------------------------------------------------
# Records
# ---------------------------------------------------------------
proc eco_write_record {file lines} {
    set stream [open $file w]
    foreach line $lines {
        puts $stream $line
    }
    close $stream
}

# Spares used, load pins moved and nets rerouted, for the spare map check and the records
proc eco_write_patch {file group} {
    set lines [list "# spare group $group"]
    foreach inst $::eco_used_spares {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set net [$iterm getNet]
                lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
            }
        }
        lappend lines [format "spare  %-22s %-20s %s" [$inst getName] [[$inst getMaster] getName] [join $pins " "]]
    }
    foreach moved $::eco_moved_pins {
        lassign $moved pin from to
        lappend lines [format "load   %-40s %-20s %s" $pin $from $to]
    }
    foreach net $::eco_changed_nets {
        lappend lines [format "net    %s" [$net getName]]
    }
    eco_write_record $file $lines
}

# Paths through a pin, setup at SS and hold at every corner
proc eco_report_through {file pins corners} {
    set stream [open $file w]
    close $stream
    foreach pin $pins {
        report_checks -path_delay max -scenes SS -through $pin -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 >> $file
        foreach corner $corners {
            report_checks -path_delay min -scenes $corner -through $pin -digits 1 >> $file
        }
    }
}

proc eco_slack_through {pin kind corner} {
    set path [find_timing_paths -path_delay $kind -scenes $corner -through $pin]
    if {![llength $path]} {
        eco_fail "no $kind path through $pin at $corner"
    }
    return [expr {[[lindex $path 0] slack] * 1e12}]
}

# dont_touch of every spare gate, tie net and patch net, which a DEF does not carry
proc eco_write_flags {file} {
    set lines [list "# kind name dont_touch"]
    foreach inst [lsort -command eco_by_name [[eco_block] getInsts]] {
        set name [$inst getName]
        if {[string match ${::spare_gate_prefix}* $name] || [string match u_reg_file.u_revision.* $name]} {
            lappend lines [format "cell  %-40s %d" $name [$inst isDoNotTouch]]
        }
    }
    foreach net [lsort -command eco_by_name [[eco_block] getNets]] {
        set name [$net getName]
        if {[string match spare_tie_* $name] || [string match rev02_* $name] || $net in $::eco_changed_nets} {
            lappend lines [format "net   %-40s %d" $name [$net isDoNotTouch]]
        }
    }
    eco_write_record $file $lines
}
