# ---------------------------------------------------------------
# place.tcl  Top global placement around the lane rows
# ---------------------------------------------------------------

source flow/common/stage.tcl
source flow/top/settings.tcl

read_slow_views
read_db $::env(INPUT)
read_sdc $::env(SDC)
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------
# First placement, for the scan order
# ---------------------------------------------------------------
# Timing-driven placement chains small buffers onto every wide select before its tree can be
# built, and the gearboxes' word selects then reach their 64 registers in about 250 ps. Those
# selects are held from placement's buffering until the trees below are built.
source flow/top/fanout_trees.tcl
set block        [ord::get_db_block]
set word_selects [select_nets_of $block $select_tree_min_loads $select_registers $select_cone_depth]
if {$word_selects eq {}} {
    error "place: no wide select into $select_registers"
}
foreach net $word_selects {
    $net setDoNotTouch 1
}
puts "place: [llength $word_selects] word selects held for their trees"

# The word registers' D pins are where the select's late path and the queues' early data
# meet, so a hold buffer there costs setup. Their nets are kept from repair, and hold is
# padded on the early data's own nets. The merger's credit counter is alike (top-column-13).
# They are held before the first placement, whose timing-driven buffering put delay cells
# on 11 of gearbox 0's word_data D pins in top-rev03-8.
set held 0
foreach inst [$block getInsts] {
    foreach pattern $hold_clean_registers {
        if {[string match $pattern [$inst getName]]} {
            set net [[$inst findITerm D] getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 1
                incr held
            }
            break
        }
    }
}
if {$held == 0} {
    error "place: no register matches $hold_clean_registers"
}
puts "place: D nets of $held registers kept from repair"

global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
source scripts/scan_stitch_top.tcl

# ---------------------------------------------------------------
# Timing-driven placement with the chains
# ---------------------------------------------------------------
global_placement -timing_driven -incremental -density $place_density

# ---------------------------------------------------------------
# Select trees
# ---------------------------------------------------------------
# Repair would drive a wide select through a chain of small buffers, which cost the
# gearboxes' word select about 250 ps; the tree's nets are kept from repair
set tree_master [[ord::get_db] findMaster $select_tree_buffer]
set tree_nets   {}
set tree_index  0
foreach net [wide_logic_nets $block $select_tree_min_loads] {
    $net setDoNotTouch 0
    lappend tree_nets {*}[build_fanout_tree $block $net $tree_master $select_tree_group select_tree_$tree_index]
    incr tree_index
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
global_connect
puts "place: $tree_index select trees, [expr {[llength $tree_nets] - $tree_index}] leaf buffers"

# The credit counter's own loop reaches its D logic one gate earlier, through the adder's sum
# that out_ready's late path shares, and hold repair padded that sum with 87 ps of delay
# (top-spares-8). The nets into the gate that drives each such D pin are kept as well, so
# hold is padded on the nets before the adder, which the late path does not cross.
set held_cone 0
foreach inst [$block getInsts] {
    foreach pattern $hold_clean_cones {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm D] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            foreach input [[$iterm getInst] getITerms] {
                set cone_net [$input getNet]
                if {[$input isInputSignal] && $cone_net ne "NULL" && [$cone_net getSigType] eq "SIGNAL"
                        && ![$cone_net isDoNotTouch]} {
                    $cone_net setDoNotTouch 1
                    incr held_cone
                }
            }
        }
        break
    }
}
if {$held_cone == 0} {
    error "place: no net before the D logic of $hold_clean_cones"
}
puts "place: $held_cone nets before the D logic of $hold_clean_cones kept from repair"

# Revision ties beside the read logic, kept from repair
source flow/top/revision_ties.tcl

# Slew, load and fanout limits, the scan enable tree among them
estimate_parasitics -placement
repair_design_all

detailed_placement
check_placement

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# Placed among the legalized logic, after repair. Put in before the select trees, their own
# legalization moved the band's cells and cost the ingress paths their order (top-spares-3).
source flow/common/spares.tcl
insert_spares
check_placement

estimate_parasitics -placement
report_stage_timing 2_place
require_known_setup 2_place $known_setup_lines
save_stage 2_place

# Congestion estimate only; the routes are not kept
global_route -allow_congestion -verbose -congestion_report_file $::env(STAGE_DIR)/2_place.congestion.rpt
