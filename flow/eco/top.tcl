# ---------------------------------------------------------------
# top.tcl  Revision 0x02 ties on the routed top
# ---------------------------------------------------------------

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/top/settings.tcl
source flow/eco/procs.tcl

read_corner_views $corners
read_db $::env(INPUT)
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set folder $::env(STAGE_DIR)

# ---------------------------------------------------------------
# Revision ties
# ---------------------------------------------------------------
set tie_high [eco_instance u_reg_file.u_revision.u_tie_high]
set tie_low  [eco_instance u_reg_file.u_revision.u_tie_low]
eco_expect $tie_high TIEHI* "revision tie high"
eco_expect $tie_low  TIELO* "revision tie low"
set high_net [eco_pin_net $tie_high H]
set low_net  [eco_pin_net $tie_low L]

# Each tie load belongs to the ID bit whose read data register it reaches
proc rdata_bits {iterm} {
    set bits  {}
    set nets  {}
    foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
        }
    }
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [eco_loads $net] {
                set inst [$load getInst]
                if {[regexp {^u_reg_file\.core_rdata\\\[(\d+)\\\]\$} [$inst getName] -> bit]} {
                    if {$bit ni $bits} {
                        lappend bits $bit
                    }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$inst getMaster] ne "NULL"
                        && ![[$inst getMaster] isSequential]} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $bits
}

set loads [dict create]
foreach {net level} [list $high_net 1 $low_net 0] {
    foreach iterm [eco_loads $net] {
        set bits [rdata_bits $iterm]
        if {[llength $bits] != 1} {
            eco_fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches read data bits {$bits}, one expected"
        }
        set bit [lindex $bits 0]
        if {[dict exists $loads $bit]} {
            eco_fail "ID bit $bit has more than one tie load"
        }
        dict set loads $bit [list $iterm $level]
        puts [format "eco: found  ID bit %-2s %-10s %s/%s" $bit [expr {$level ? "high" : "low"}] \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $loads $bit]} {
        eco_fail "ID bit $bit has no tie load"
    }
}

# ---------------------------------------------------------------
# Patch
# ---------------------------------------------------------------
# Revision 0x02: bit 0 goes low and bit 1 high, the other bits stay low
set revision 0x02
# The patched nets are routed on M2 to M4 alone, so that the layers above keep their masks
set_routing_layers -signal M2-M4 -clock $clock_layers
global_route -start_incremental
for {set bit 0} {$bit < 8} {incr bit} {
    lassign [dict get $loads $bit] iterm level
    set wanted [expr {($revision >> $bit) & 1}]
    if {$wanted != $level} {
        eco_take_load [$iterm getInst] [[$iterm getMTerm] getName] [expr {$wanted ? $high_net : $low_net}]
    }
}
eco_clear_wires
global_route -end_incremental -verbose

# ---------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------
file delete -force $folder/5_eco.drc.rpt
detailed_route -output_drc $folder/5_eco.drc.rpt -verbose 1
set markers [report_route_markers $folder/5_eco.drc.rpt]
check_placement

save_stage 5_eco
write_def     $folder/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $folder/$design.v
eco_write_patch $folder/5_eco.patch none
eco_write_flags $folder/5_eco.flags

# ---------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------
extract_stage 5_eco
read_sdc $::env(SDC)
report_corner_timing 5_eco $corners
require_known_setup 5_eco $known_setup_lines
add_summary_line 5_eco [format "route_markers %d" $markers]
if {$markers > 0} {
    eco_fail "$markers router markers left"
}
