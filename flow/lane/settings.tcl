# ---------------------------------------------------------------
# settings.tcl  Lane layout settings by stage
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
set design              peu_lane
set site                asap7sc7p5t
set die_width           132.624
set core_rows           364
set core_margin_x       0.864
set core_margin_y       2.16
set north_strip_min     14.0
set target_utilization  0.46
set utilization_band    0.02
set placement_growth    0.05

# Macros and keep-outs
set macro_halo          1.08
# The core grid's M2 to M5 stack on the first VSS rail above the upper bank reached into the
# macro grid's halo and was dropped, so that rail's east 22.6 um had no feed and drew 6.25 mV
# (lane sign-off on lane-rev03-1). The macro grid keeps three rows above a macro.
set macro_grid_top_halo 0.81
set bank_column         7.56
set combiner_column     7.02
# Four M4 tracks between the stacked banks, which keeps the upper bank's pins on the tracks
set bank_gap            0.192
set array_column_min    7.0

# Taps
set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25.0

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
set rail_width          0.018
set m5_strap_width      0.12
set m5_strap_spacing    0.072
set m5_strap_pitch      5.4
set m5_strap_offset     0.3
set m5_macro_offset     1.5
set m6_strap_width      0.288
set m6_strap_spacing    0.096
set m6_strap_pitch      5.4
set m6_strap_offset     0.513

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
set pin_layer           M5
set pin_size            {0.024 0.096}
set pin_margin          2.0

# West to east, buses from bit 0; the top's gearbox and merger slices use the same order
set pin_order {
    test_mode scan_en scan_in scan_out rst_n clk
    word_valid word_ready word_type word_last word_data
    query_valid query_ready query_width query_slot query_op query_prior_bank
    query_prior_value query_rows query_groups query_first
    map_valid map_ready map_last map_group map_data
}

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
set scan_chains         4
set scan_chain_limit    1000
set scan_column         2.0

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set signal_layers       M2-M6
set clock_layers        M4-M6
set place_density       0.60

# Wire values of the estimates. Over the lane's worst paths the kit's values read within 5 ps
# of extraction after repair, and the values fitted over both levels 18 ps low in setup and
# 6 ps high in hold (run record "Wire estimate against extraction").
set wire_values         kit

# ---------------------------------------------------------------
# Spares
# ---------------------------------------------------------------
# One group: its gates and their count, a flop, and the ties. Every input is tied to the
# group's tie-low, and the tie-high is left for a later fix.
set spare_group {
    INVx2_ASAP7_75t_R      2
    BUFx2_ASAP7_75t_R      1
    NAND2x1_ASAP7_75t_R    2
    NOR2x1_ASAP7_75t_R     2
    AOI22x1_ASAP7_75t_R    1
    OAI22x1_ASAP7_75t_R    1
    XOR2x1_ASAP7_75t_R     1
}
set spare_flop          DFFHQNx1_ASAP7_75t_R
set spare_tie_low       TIELOx1_ASAP7_75t_R
set spare_tie_high      TIEHIx1_ASAP7_75t_R
set spare_gate_prefix   spare_cell_
set spare_flop_prefix   spare_flop_

# Groups are placed so that each reaches every cell within 20 um (Manhattan, between
# origins), over bins of 2.16 um, which leaves room for the bins and legalization under
# the 30 um limit
set spare_reach         20.0
set spare_bin           2.16
set spare_limit         30.0

# ---------------------------------------------------------------
# Timing corners
# ---------------------------------------------------------------
# Setup is judged at SS, hold at every corner; TT gives the clock slew
set corners             {SS TT FF}

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew      20
set clock_max_slew      45

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------
# The SRAMs need 50 ps of hold at every corner. Sign-off read the lane's hold 4 ps worse
# than the flow did, and flat timing of the top reads it some 5 ps worse again.
set setup_margin        0
set hold_margin         16

# Delay between scan_en's port buffer and its tree, for hold in capture
set scan_enable_delay_cell  HB1xp67_ASAP7_75t_R

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------
# Every gap in the rows is filled, so that each n-well reaches a tap. The placer fills beside
# each cell with the filler of its own threshold implant, so each threshold needs its set.
set fill_cells          {}
foreach threshold {R L SL} {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${base}_ASAP7_75t_$threshold
    }
}
