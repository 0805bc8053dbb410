# ---------------------------------------------------------------
# lane.tcl  Revision 0x02 combine patch on the routed lane
# ---------------------------------------------------------------

source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/lane/settings.tcl
source flow/eco/procs.tcl

read_corner_views $corners
read_db $::env(INPUT)
set_wire_parasitics
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set folder $::env(STAGE_DIR)

# ---------------------------------------------------------------
# Combine bit
# ---------------------------------------------------------------
# The bitmap word registers keep their names. Each one's D gate takes the combine bit
# directly or through one of two buffers, so the combine net is the one net that all 64
# reach that way.
set shared {}
for {set bit 0} {$bit < 64} {incr bit} {
    set word [eco_instance "u_combine.word\\\[$bit\\\]\$"]
    set gate [eco_driver [eco_pin_net $word D]]
    set reached {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net    [$iterm getNet]
        set driver [eco_driver $net]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set net [eco_pin_net $driver A]
        }
        lappend reached [$net getName]
    }
    if {$bit == 0} {
        set shared $reached
        continue
    }
    set kept {}
    foreach name $shared {
        if {$name in $reached} {
            lappend kept $name
        }
    }
    set shared $kept
}
if {[llength $shared] != 1} {
    eco_fail "[llength $shared] nets reach every bitmap word register ($shared), one expected"
}
set combine_net  [[eco_block] findNet [lindex $shared 0]]
set combine_cell [eco_driver $combine_net]
eco_expect $combine_cell AO21x* "combine bit, inverted"
foreach iterm [eco_loads $combine_net] {
    eco_expect [$iterm getInst] BUF* "combine bit buffer"
}

# The AO21's B term is the OA21 of the op select bits and the inverted result:
# (op bit 1 inverted OR op bit 0) AND NOT result, which is NOT result for operation 3
set result_term [eco_pin_net $combine_cell B]
set term_cell   [eco_driver $result_term]
eco_expect $term_cell OA21x* "result term"
if {[llength [eco_loads $result_term]] != 1} {
    eco_fail "result term [$result_term getName] has other loads"
}

set result_buffer [eco_driver [eco_pin_net $term_cell B]]
eco_expect $result_buffer BUF* "result, inverted"
eco_expect_register [eco_pin_net $result_buffer A] "u_reduce.result\$" QN "result register"

set op_bit0 [eco_pin_net $term_cell A2]
set select0 [eco_driver $op_bit0]
eco_expect $select0 OAI22x* "op bit 0 of the row's bank"

set op_bit1_inverter [eco_driver [eco_pin_net $term_cell A1]]
eco_expect $op_bit1_inverter INV* "op bit 1 of the row's bank, inverted"
set op_bit1 [eco_pin_net $op_bit1_inverter A]
set select1 [eco_driver $op_bit1]
eco_expect $select1 OAI22x* "op bit 1 of the row's bank"

# Each select takes both banks' op registers on their inverted outputs
foreach {select bit} [list $select0 0 $select1 1] {
    foreach {pin bank} {A2 1 B2 0} {
        eco_expect_register [eco_pin_net $select $pin] "u_combine.g_bank\\\[$bank\\\].op\\\[$bit\\\]\$" QN \
            "op bit $bit of bank $bank"
    }
}

# ---------------------------------------------------------------
# Release 1.2 timing of the combine bit
# ---------------------------------------------------------------
set through [list [$combine_cell getName]/A1 [$combine_cell getName]/A2 [$combine_cell getName]/B]
eco_report_through $folder/5_eco.before.paths.rpt $through $corners
set before {}
foreach pin $through {
    lappend before [format "before  %-22s setup_SS %7.1f  hold_FF %7.1f" $pin \
        [eco_slack_through $pin max SS] [eco_slack_through $pin min FF]]
}

# ---------------------------------------------------------------
# Patch
# ---------------------------------------------------------------
# Operation 3 inverts the B term: NOT result becomes result, and the AO21 then gives
# NOT (prior AND NOT result), since its A terms carry NOT prior for that operation.
# Other operations see the B term unchanged.
lassign [eco_spare_group $combine_cell {NAND2x1_ASAP7_75t_R INVx2_ASAP7_75t_R XOR2x1_ASAP7_75t_R} \
    $spare_limit] group distance spares
puts [format "eco: spare group %s, farthest cell %.1f um from the combine cell" $group $distance]
set nand     [dict get $spares NAND2x1_ASAP7_75t_R]
set inverter [dict get $spares INVx2_ASAP7_75t_R]
set xor      [dict get $spares XOR2x1_ASAP7_75t_R]

# The patched nets are routed on M2 to M4 alone, so that the layers above keep their masks
set_routing_layers -signal M2-M4 -clock $clock_layers
global_route -start_incremental
set op3_n  [eco_use_spare $nand     [list A $op_bit0 B $op_bit1] rev02_op3_n]
set op3    [eco_use_spare $inverter [list A $op3_n]              rev02_op3]
set term   [eco_use_spare $xor      [list A $result_term B $op3] rev02_combine_term]
eco_take_load $combine_cell B $term
eco_hold_patch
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
write_def     $folder/peu_lane.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $folder/peu_lane.v
eco_write_patch $folder/5_eco.patch $group
eco_write_flags $folder/5_eco.flags

# ---------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------
extract_stage 5_eco
read_sdc $::env(SDC)
report_corner_timing 5_eco $corners
add_summary_line 5_eco [format "route_markers %d" $markers]
eco_report_through $folder/5_eco.after.paths.rpt $through $corners
set after {}
foreach pin $through {
    lappend after [format "after   %-22s setup_SS %7.1f  hold_FF %7.1f" $pin \
        [eco_slack_through $pin max SS] [eco_slack_through $pin min FF]]
}
eco_write_record $folder/5_eco.combine $before
set stream [open $folder/5_eco.combine a]
puts $stream [join $after \n]
close $stream
if {$markers > 0} {
    eco_fail "$markers router markers left"
}
