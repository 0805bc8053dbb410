# ---------------------------------------------------------------
# route.tcl  Top global and detailed routing
# ---------------------------------------------------------------

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/top/settings.tcl

read_corner_views $corners
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------
# Repair buffers the ports whose wires are long, but the register port's and the resets' pins
# stand beside the column's logic, and 41 of them met it with no buffer between (top sign-off
# run 6). Each west port that still meets logic gets a buffer beside its pin, in the column's
# group, which holds the rows there. The south ports cross a lane row to the band, where repair
# buffers every one of them.
set block     [ord::get_db_block]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set core      [$block getCoreArea]
set column    [$block findGroup west_column_group]
set buffered  0
proc is_buffer_master {master inverters} {
    set name [$master getName]
    expr {[string match BUF* $name] || [string match HB* $name] || ($inverters && [string match INV* $name])}
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set box [$bterm getBBox]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $port_clocks
            || [$box xMax] > [$core xMin]} {
        continue
    }
    set input  [expr {[$bterm getIoType] eq "INPUT"}]
    set logic  0
    foreach iterm [$net getITerms] {
        if {$input || [$iterm isOutputSignal]} {
            if {![is_buffer_master [[$iterm getInst] getMaster] [expr {!$input}]]} {
                set logic 1
            }
        }
    }
    if {!$logic} {
        continue
    }
    set x   [expr {max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin] + $dbu) / $dbu}]
    set y   [expr {max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin] + $dbu) / $dbu}]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net
    incr buffered
}
foreach inst [$block getInsts] {
    if {[string match port_buffer* [$inst getName]] && [$inst getGroup] eq "NULL"} {
        $column addInst $inst
    }
}
detailed_placement
check_placement
puts "route: $buffered ports buffered"

# ---------------------------------------------------------------
# Reset pins in capture
# ---------------------------------------------------------------
# In capture the reset pins are clocked inputs with no minimum delay, into the first stages of
# their synchronizers and, through the reset selects, the reset stages and the register front
# end. Repair times functional mode only, where these pins have a bound and no hold check.
# Behind the port buffer alone the core's synchronizer missed hold at FF by 24 ps in capture
# (release 1.1 layout) and a reset stage by 2.6 ps (top-spares-6, flat). A delay cell is put
# ahead of each of these pins, and it and the net it drives are kept from repair.
set delayed 0
foreach pattern $reset_delay_pins {
    set load [get_pins $pattern]
    if {[llength $load] != 1} {
        error "route: no pin $pattern for a reset delay cell"
    }
    set inserted [insert_buffer -buffer_cell $reset_delay_cell -load_pins $load \
        -buffer_name reset_delay -net_name reset_delay_net]
    set delay [$block findInst [get_full_name $inserted]]
    $column addInst $delay
    foreach iterm [$delay getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
    $delay setDoNotTouch 1
    incr delayed
}
detailed_placement
check_placement
puts "route: $delayed reset pin loads behind a delay cell"

# ---------------------------------------------------------------
# Scan enable in capture
# ---------------------------------------------------------------
# In capture scan_en is a clocked input with no minimum delay into every scan flop's enable and
# every clock gate's test enable, but repair times functional mode alone, where it is a constant.
# Without a delay its hold at FF in capture was +6.8 ps, into the register front end, on the
# layouts of the revision 0x03 sources. One delay cell ahead of its whole tree delays every
# such path alike.
set scan_delay [delay_port_tree scan_en $scan_enable_delay_cell]
detailed_placement
check_placement
puts "route: scan_en tree behind [$scan_delay getName]"

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------
global_route -congestion_report_file $::env(STAGE_DIR)/4_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_timing 4_route.global $corners

# ---------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------
# The registers and the tree's cells stay where the tree was built for them, so that the
# legalizer makes room for repair's buffers around them and the clock routes keep their shape.
# Left free, they moved and the port registers' offset from the mean clock grew from 20 to
# 49 ps during this repair (top-column-6).
set held_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ([$master isSequential] || [string match clkbuf_* [$inst getName]]
                                || [string match ICG* [$master getName]])} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr held_cells
        }
    }
}
puts "route: $held_cells registers, clock gates and clock buffers held in place"

global_route -start_incremental

# The control inputs reach the band past lane 0, and their buffers stand in the narrow strip
# between the column and the slice regions. Rebuilt by design repair on global routes, the
# buffers of in_valid and in_lane[2] were pushed out of the regions as far as the channel
# east of lane 0, and those nets became chains of some 35 buffers (-1560 ps, top-spares-5).
# Their nets keep the tree stage's buffering through design repair, and timing repair is
# free to change them. in_ready crosses lane 0 the other way, and design repair sent its
# wire round the lane through the column in a chain of 14 buffers (-383.6 ps after design
# repair, -283.0 ps final, top-rev03-6), so its chain back to the register is held too.
set held_inputs {}
foreach port [get_ports $held_control_ports] {
    set nets [list [$block findNet [get_full_name $port]]]
    while {[llength $nets] > 0} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [$net isDoNotTouch]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held_inputs $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![is_buffer_master [$inst getMaster] 0]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [$other getNet] eq $net} {
                    continue
                }
                if {([$iterm isInputSignal] && [$other isOutputSignal])
                        || ([$iterm isOutputSignal] && [$other isInputSignal])} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
}
puts "route: [llength $held_inputs] control port nets held through design repair"
repair_design_all
foreach net $held_inputs {
    $net setDoNotTouch 0
}
estimate_again global_routing
repair_timing -setup -setup_margin $route_setup_margin
estimate_again global_routing
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
# The router's messages are kept, since the overflow left at the end of the incremental
# route is read from them (ROUTE_OVERFLOW)
if {![info exists ::env(ROUTE_OVERFLOW)] || ![file readable $::env(ROUTE_OVERFLOW)]} {
    error "route: no reader of the router's overflow given (ROUTE_OVERFLOW)"
}
source $::env(ROUTE_OVERFLOW)
tee -variable incremental_route [list global_route -end_incremental -verbose \
    -congestion_report_file $::env(STAGE_DIR)/4_route.congestion.rpt]

estimate_again global_routing
report_corner_timing 4_route.repaired $corners

# ---------------------------------------------------------------
# Overflow after repair
# ---------------------------------------------------------------
set overflow [incremental_route_overflow $incremental_route]
add_summary_line 4_route.repaired [format "overflow_repaired %d" $overflow]
if {$overflow > 0} {
    error "route: repair's incremental global route left $overflow tracks of overflow"
}

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------
file delete -force $::env(STAGE_DIR)/4_route.drc.rpt
detailed_route -output_drc $::env(STAGE_DIR)/4_route.drc.rpt -verbose 1
report_route_markers $::env(STAGE_DIR)/4_route.drc.rpt

# The database is written before extraction, which drops the router's patches
save_stage 4_route

# The port budgets' reference register is chosen again on the extracted wires
extract_stage 4_route
read_sdc $::env(SDC)
report_corner_timing 4_route $corners
add_summary_line 4_route [format "overflow_repaired %d" $overflow]
require_known_setup 4_route $known_setup_lines
