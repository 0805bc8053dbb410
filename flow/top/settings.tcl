# ---------------------------------------------------------------
# settings.tcl  Top layout settings by stage
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
set design              peu
set site                asap7sc7p5t
set lane_master         peu_lane
set lanes_per_row       4
set lane_channel        12.0
set lane_margin_x       6.048
set lane_margin_y       4.32
set band_height         30.24
# The column is a whole number of M5 pitches (783), and shifts the lane centres against the
# assumed 50 um bump grid: at 35.712 um the lanes farthest from a bump of either rail dropped
# 13.3 mV on VDD and 12.6 mV on VSS (top sign-off run 6), and at 37.584 um the parallel
# distance to the two nearest bumps of each rail is at most that of release 1.0
set column_width        37.584
set lane_halo           1.08
set channel_limit       12.0

# Lower row R0 with pins north, upper row MX with pins south, both facing the band
set lower_row           {u_lane0 u_lane1 u_lane2 u_lane3}
set upper_row           {u_lane4 u_lane5 u_lane6 u_lane7}

# Each lane's slice of the band, named with the lane's number, stands beside its pin span in
# a strip along the band's edge; the middle of the band is left to the common top logic
set slice_modules       {u_gearbox u_dispatch u_merge_slice}
set slice_depth         7.56

# The west column holds the top logic that moves no beat or bitmap word: the register port
# on reg_clk and its crossing, the register file, the reset synchronizers and selects, and
# the reset stage of the register file. The other reset stages stay beside the units they feed.
set column_modules {
    u_reg_front u_reg_file u_core_reset_sync u_front_reset_sync
    u_core_reset_select u_front_reset_select u_reset_register
}
set column_passes       8
set column_net_loads    12

# Registers that drive or sample all eight dispatch slices stand at the band's middle, found
# by name and taken out of the column: the register file's push bus and its clock gate, its
# status samplers, and the merger's group_done (top-column-16's worst paths ran from the push
# bus in the column to dispatch 7, 540 um east)
set middle_registers {
    u_reg_file.push[[]* u_reg_file.push_control* u_reg_file.push_rows* u_reg_file.push_groups*
    u_reg_file.u_push_gate.* u_reg_file.holding_seen* u_reg_file.active_seen* u_merge.group_done*
}
set middle_width        24.0
set middle_height       4.32

# Ingress control registers, all of the ingress but the beat data, in the middle of the band
# at its west end, straight above the ingress pins
set ingress_control         u_ingress
set ingress_data            u_ingress.beat_data
set ingress_control_width   30.0
set ingress_control_height  6.48
set ingress_pins            in_data*
set beat_rows               6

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

# M8 and M9 straps at the kit's widest, with its wide-metal space between them
set mesh_strap_width    2.0
set mesh_strap_space    1.0

# Over the lanes and in their rows, M8 fills each gap between the lanes' M6 pin pairs with
# narrow straps of alternating nets. Under 0.5 um wide they may stand 0.04 um apart, where
# straps of 1 um and more need 1 um.
set lane_m8_width       0.49
set lane_m8_straps      8

# M9 pairs in one lane pitch, so every lane has a strap of each net either side of its centre
set m9_pairs_per_lane   24

# An M6 or M7 pad may be at most 0.64 um wide across the layer's direction. The stacks onto
# the lanes' pins land V6 and V7 as single cuts on pads of their own, and the band's stacks
# from M5 keep to four rows, since single cuts there break the minimum cut rule under M8.
set cut_pitch           {0.114 0.114}
set split_cut_pitch     0.128
set band_stack_rows     4

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
set south_layer         M7
set west_layer          M4
set pin_size_south      {0.032 0.128}
set pin_size_west       {0.096 0.024}
set pin_margin          4.0

# Ingress crosses the two western lanes of the lower row on M7, egress the two eastern ones
set ingress_lanes       {u_lane0 u_lane1}
set egress_lanes        {u_lane2 u_lane3}

# The neighbours' order, west to east; buses from bit 0
set ingress_order       {in_valid in_ready in_lane in_type in_last in_data}
set egress_order        {out_valid out_ready out_lane out_group out_last out_data}

# South to north on the west edge, inside the band
set west_order {
    clk rst_n reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata
    test_mode scan_en scan_in scan_out
}

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
# Chain k threads lane k; the chain after the lanes' holds the reg_clk flops. The limit
# holds a chain's own top flops, which come on top of its lane's four chains.
set scan_lanes          {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
set scan_lane_chains    4
set scan_clock          clk
set scan_reg_clock      reg_clk
set scan_chain_limit    1500
set scan_column         2.0
set lockup_cell         DLLx1_ASAP7_75t_R

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set signal_layers       M2-M7
set clock_layers        M4-M7
set place_density       0.50

# Wire values of the estimates. The values fitted to extraction bring repair's estimate of the
# top's worst paths within 13 ps of extraction in setup and 10 in hold, against 20 and 18 with
# the kit's (run record "Wire estimate against extraction").
set wire_values         fitted

# Logic nets of this many loads or more get a tree of one leaf buffer per group
set select_tree_min_loads   24
set select_tree_group       16
set select_tree_buffer      BUFx4f_ASAP7_75t_L
# A leaf buffer whose loads all stand in one of these groups joins that group
set select_tree_join_groups {west_column_group}

# Wide selects within this many gates of the word registers' D pins are held from placement's
# buffering
set select_registers        u_gearbox*.word_data*
set select_cone_depth       4

# Registers whose D pins meet a late select and early data: no hold buffer on those pins
set hold_clean_registers    {u_gearbox*.word_data* u_merge.credit*}
set hold_clean_cones        {u_merge.credit*}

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
set corners             {SS TT FF}

# ---------------------------------------------------------------
# Constraint report
# ---------------------------------------------------------------
# Lines that every stage's functional constraint report may hold, each with its reason. Any
# other line stops the stage.
set known_setup_lines {
    {"input ports missing set_input_delay" rst_n
        "asynchronous in functional mode, bounded to its synchronizer by a maximum delay"}
    {"input ports missing set_input_delay" reg_rst_n
        "asynchronous in functional mode, bounded to its synchronizer by a maximum delay"}
    {"unconstrained endpoints" reg_addr[0]
        "unread: registers are 32-bit words, so address bits 1:0 are ignored"}
    {"unconstrained endpoints" reg_addr[1]
        "unread: registers are 32-bit words, so address bits 1:0 are ignored"}
    {"unconstrained endpoints" u_core_reset_sync.capture$_DFF_P_/D
        "first stage of the rst_n synchronizer, bounded by the reset's maximum delay alone"}
    {"unconstrained endpoints" u_front_reset_sync.capture$_DFF_P_/D
        "first stage of the reg_rst_n synchronizer, bounded by the reset's maximum delay alone"}
}

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
# The tree balances the lanes' clock pins against the top's registers by the insertion delay
# of the lanes' timing views
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew      20
set clock_max_slew      45

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------
# Extraction and the port budgets' reference pins, chosen again on extracted wires, took
# 2 ps of setup and 3 ps of hold from what repair on global routes had left
set setup_margin        15
set hold_margin         14

# On the reworked grid (top-finish-8) the worst path, a lane's ready output into its
# gearbox's word select, lost 14.6 ps from global routes (+19.1) to extracted wires (+4.5),
# so repair on global routes aims that much higher
set route_setup_margin  30

# At the lower band hold at FF lost up to 13 ps from global routes to extracted wires, on
# scan paths between registers in the column (top-column-6), so repair aims 25 ps higher
set route_hold_margin   25

# ---------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------
set eco_rounds          3
set eco_setup_margin    30
set eco_hold_margin     10

# Sign-off's extraction read one in_data input 0.5 ps over its 320 ps slew limit where the
# flow's read it within (top sign-off run 6), so the ECO's repair of limits keeps 5% in hand
set eco_slew_margin     5

# ---------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------
# Every port that switches meets a buffer (an output also an inverter) of its own
set port_buffer_cell    BUFx2_ASAP7_75t_R
set port_clocks         {clk reg_clk}

# Delay ahead of the reset pins' loads, for hold in capture: the synchronizers' first stages
# and the reset selects' pin inputs
set reset_delay_pins    {u_core_reset_sync.capture*/D u_front_reset_sync.capture*/D
                         u_core_reset_select.u_cell_pin/B u_front_reset_select.u_cell_pin/B}
set reset_delay_cell    HB4xp67_ASAP7_75t_R

# Delay between scan_en's port buffer and its tree, for hold in capture
set scan_enable_delay_cell  HB1xp67_ASAP7_75t_R

# Control ports whose buffer chains keep their tree-stage form through design repair on
# global routes
set held_control_ports {in_valid in_lane[*] in_type[*] in_last out_ready in_ready}

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------
# Every gap in the band's rows is filled, so that each n-well reaches a tap. The placer fills
# beside each cell with the filler of its own threshold implant, so each threshold needs its set.
set fill_cells          {}
foreach threshold {R L SL} {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${base}_ASAP7_75t_$threshold
    }
}
