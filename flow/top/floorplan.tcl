# ---------------------------------------------------------------
# floorplan.tcl  Top outline, lane rows, taps, grid and pins
# ---------------------------------------------------------------

source flow/common/stage.tcl
source flow/top/settings.tcl

read_physical_views
read_slow_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
set lane        [[ord::get_db] findMaster $lane_master]
set lane_width  [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set row_site [$lib findSite $site]
    }
}
set site_width  [expr {[$row_site getWidth] / double($dbu)}]
set row_height  [expr {[$row_site getHeight] / double($dbu)}]

# The core spans the west column and the lane rows, the rows rounded up to whole sites and rows.
# The column is a whole number of M5 pitches, so the lanes' pins stay on the top's tracks.
set span_x      [expr {$lanes_per_row * $lane_width + ($lanes_per_row - 1) * $lane_channel}]
set span_y      [expr {2 * $lane_height + $band_height}]
set die_width   [expr {2 * $lane_margin_x + $column_width + ceil($span_x / $site_width - 1e-6) * $site_width}]
set die_height  [expr {2 * $lane_margin_y + ceil($span_y / $row_height - 1e-6) * $row_height}]
set core_lx     $lane_margin_x
set core_ly     $lane_margin_y
set core_ux     [expr {$die_width - $lane_margin_x}]
set core_uy     [expr {$die_height - $lane_margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------
set band_ly  [expr {$lane_margin_y + $lane_height}]
set band_uy  [expr {$band_ly + $band_height}]
set lanes_lx [expr {$lane_margin_x + $column_width}]
set column   0
foreach lower $lower_row upper $upper_row {
    set x [expr {$lanes_lx + $column * ($lane_width + $lane_channel)}]
    foreach {name y orientation} [list $lower $lane_margin_y R0 $upper $band_uy MX] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getMaster] ne $lane} {
            error "floorplan: no $lane_master instance $name"
        }
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
    incr column
}
puts [format "floorplan: die %.3f x %.3f um, %.3f to 1, band %.3f um high, column %.3f um wide" \
    $die_width $die_height [expr {$die_width / $die_height}] $band_height $column_width]

# ---------------------------------------------------------------
# Rows, keep-outs and taps
# ---------------------------------------------------------------
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $lane_halo -halo_width_y $lane_halo

# Top logic stands in the band and the west column alone, so ingress and egress are registered
# at the band's edges; the channels carry the grid and routes only
set band_low    [expr {round(($band_ly + $lane_halo) * $dbu)}]
set band_high   [expr {round(($band_uy - $lane_halo) * $dbu)}]
set column_east [expr {round(($lanes_lx - $lane_halo) * $dbu)}]
proc outside_band_and_column {box} {
    expr {([$box yMin] < $::band_low || [$box yMax] > $::band_high) && [$box xMax] > $::column_east}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [outside_band_and_column [$inst getBBox]]} {
        odb::dbInst_destroy $inst
    }
}
set column_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[outside_band_and_column $box]} {
        odb::dbRow_destroy $row
    } elseif {[$box xMax] <= $column_east} {
        incr column_rows
    }
}
puts "floorplan: [llength [$block getRows]] rows, $column_rows of them in the west column alone"

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 pitch and offset from the lane pitch
set lane_pitch  [expr {$lane_width + $lane_channel}]
set lane_centre [expr {$lanes_lx + $lane_width / 2}]
set m9_pitch    [expr {$lane_pitch / $m9_pairs_per_lane}]
set m9_offset   [expr {fmod($lane_centre - $m9_pitch / 4 - $core_lx, $m9_pitch)}]

# Lowest pair of the lane's M6 supply pins in each orientation, and the gap above it
set pin_spans {}
foreach mterm [$lane getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend pin_spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}
set pin_spans   [lsort -real -index 0 $pin_spans]
set pair_pitch  [expr {[lindex $pin_spans 2 0] - [lindex $pin_spans 0 0]}]
set pair_height [expr {[lindex $pin_spans 1 1] - [lindex $pin_spans 0 0]}]
set lane_gaps   [expr {[llength $pin_spans] / 2 - 1}]
set pair_low(R0) [lindex $pin_spans 0 0]
set pair_low(MX) [expr {$lane_height - [lindex $pin_spans end 1]}]
set lane_m8_space [expr {($pair_pitch - $pair_height - $lane_m8_straps * $lane_m8_width) / ($lane_m8_straps + 1)}]
foreach orientation {R0 MX} {
    set gap_low($orientation) [expr {$pair_low($orientation) + $pair_height + $lane_m8_space + $lane_m8_width / 2}]
}

# M8 straps of a lane row from its lowest gap between pin pairs
proc lane_row_m8 {grid first} {
    for {set k 0} {$k < $::lane_m8_straps / 2} {incr k} {
        add_pdn_stripe -grid $grid -layer M8 -width $::lane_m8_width -spacing $::lane_m8_space \
            -pitch $::pair_pitch -offset [expr {$first + 2 * $k * ($::lane_m8_width + $::lane_m8_space)}] \
            -number_of_straps $::lane_gaps -starts_with POWER
    }
}

# Band M8 between the lanes' halos
set mesh_low    [expr {$band_ly + $lane_halo}]
set mesh_high   [expr {$band_uy - $lane_halo}]
set band_pitch  [expr {2 * ($mesh_strap_width + $mesh_strap_space)}]
set band_pairs  [expr {int(($mesh_high - $mesh_low + $mesh_strap_space) / $band_pitch)}]
set band_used   [expr {$band_pairs * $band_pitch - $mesh_strap_space}]
set band_offset [expr {$mesh_low + ($mesh_high - $mesh_low - $band_used + $mesh_strap_width) / 2 - $core_ly}]

# Rails and M5 straps feed the band; M8 and M9 form the mesh over all
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_strap_width -spacing $mesh_strap_space \
    -pitch $band_pitch -offset $band_offset -number_of_straps $band_pairs -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_strap_width \
    -spacing [expr {$m9_pitch / 2 - $mesh_strap_width}] -pitch $m9_pitch -offset $m9_offset -starts_with POWER

# The lane rows' M8 straps go on through the channels
lane_row_m8 core [expr {$lane_margin_y - $core_ly + $gap_low(R0)}]
lane_row_m8 core [expr {$band_uy - $core_ly + $gap_low(MX)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch -max_rows $band_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# Over each lane the M8 straps keep clear of its M6 pin pairs, so that every pin meets
# every M9 strap of its net through a via stack. The kit's wide V6 bar would leave each
# split M7 pad below the layer's least height, so the square cut is used.
foreach orientation {R0 MX} {
    define_pdn_grid -name lanes_$orientation -macro -cells $lane_master -orient $orientation \
        -voltage_domains CORE -halo [list $lane_halo $lane_halo $lane_halo $lane_halo]
    lane_row_m8 lanes_$orientation $gap_low($orientation)
    add_pdn_connect -grid lanes_$orientation -layers {M6 M9} -cut_pitch $cut_pitch \
        -split_cuts [list M7 $split_cut_pitch] -dont_use_vias M7_M6widePWR.*
    add_pdn_connect -grid lanes_$orientation -layers {M8 M9} -cut_pitch $cut_pitch
}

pdngen

# The grid builder keeps its core straps a space away from a block's grid, so the lane
# rows' M8 straps are joined across the channels here
set m8 [$tech findLayer M8]
foreach net_name {VDD VSS} {
    set net    [$block findNet $net_name]
    set swire  [lindex [$net getSWires] 0]
    set pieces [dict create]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8 && [$box getDY] == round($lane_m8_width * $dbu)} {
                dict lappend pieces "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
            }
        }
    }
    set joins 0
    dict for {span row} $pieces {
        set row   [lsort -integer -index 0 $row]
        set reach [lindex $row 0 1]
        foreach piece [lrange $row 1 end] {
            lassign $piece low high
            if {$low > $reach && $low - $reach < round($lane_channel * $dbu)} {
                odb::dbSBox_create $swire $m8 $reach [lindex $span 0] $low [lindex $span 1] STRIPE
                incr joins
            }
            set reach [expr {max($reach, $high)}]
        }
    }
    puts "floorplan: $joins M8 joins on $net_name"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
source flow/top/pins.tcl

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------
source scripts/scan_swap.tcl

# ---------------------------------------------------------------
# Lane slices of the band
# ---------------------------------------------------------------
# Only registers and clock gates keep their hierarchical names in the netlist; the logic
# between them follows them. The placer keeps other cells out of these strips.
foreach lane [concat $lower_row $upper_row] {
    regexp {(\d+)$} $lane -> number
    set box [[$block findInst $lane] getBBox]
    if {$lane in $lower_row} {
        set low [expr {$band_ly + $lane_halo}]
    } else {
        set low [expr {$band_uy - $lane_halo - $slice_depth}]
    }
    set region [odb::dbRegion_create $block slice_$lane]
    odb::dbBox_create $region [$box xMin] [expr {round($low * $dbu)}] \
        [$box xMax] [expr {round(($low + $slice_depth) * $dbu)}]
    set group [odb::dbGroup_create $region slice_group_$lane]
    set members 0
    foreach inst [$block getInsts] {
        foreach module $slice_modules {
            if {[string match "$module$number\[./\]*" [$inst getName]]} {
                $group addInst $inst
                incr members
            }
        }
    }
    if {$members == 0} {
        error "floorplan: no cell of $slice_modules for $lane"
    }
    puts "floorplan: $members cells in the band slice of $lane"
}

# ---------------------------------------------------------------
# Band middle
# ---------------------------------------------------------------
# Registers that drive or sample all eight dispatch slices stand at the middle of the band,
# where the longest wire to a slice is about 283 um, and not with the rest of their modules
# in the west column: the push bus and its clock gate, the status samplers and the merger's
# group_done. One cycle carries the selected descriptor from the column to the middle, and
# the next carries it to the dispatch slice.
proc is_middle_register {name} {
    # The database keeps the netlist's escapes in the names
    set name [string map {\\ {}} $name]
    foreach pattern $::middle_registers {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set lanes_ux  [expr {$lanes_lx + $span_x}]
set middle_x  [expr {($lanes_lx + $lanes_ux) / 2.0}]
set middle_y  [expr {($band_ly + $band_uy) / 2.0}]
set region [odb::dbRegion_create $block band_middle]
odb::dbBox_create $region [expr {round(($middle_x - $middle_width / 2.0) * $dbu)}] \
    [expr {round(($middle_y - $middle_height / 2.0) * $dbu)}] \
    [expr {round(($middle_x + $middle_width / 2.0) * $dbu)}] \
    [expr {round(($middle_y + $middle_height / 2.0) * $dbu)}]
set group   [odb::dbGroup_create $region band_middle_group]
set members 0
foreach inst [$block getInsts] {
    if {[is_middle_register [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
set middle_found [dict create]
foreach inst [$group getInsts] {
    foreach pattern $middle_registers {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            dict set middle_found $pattern 1
        }
    }
}
foreach pattern $middle_registers {
    if {![dict exists $middle_found $pattern]} {
        error "floorplan: no cell matches $pattern for the band's middle"
    }
}
puts [format "floorplan: %d registers and gates at the band's middle, x %.3f um" $members $middle_x]

# ---------------------------------------------------------------
# West column
# ---------------------------------------------------------------
set region [odb::dbRegion_create $block west_column]
odb::dbBox_create $region [expr {round($core_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
    $column_east [expr {round($core_uy * $dbu)}]
set group   [odb::dbGroup_create $region west_column_group]
set members 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
        continue
    }
    foreach module $column_modules {
        if {[string match "$module\[./\]*" [$inst getName]]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
if {$members == 0} {
    error "floorplan: no cell of $column_modules for the west column"
}

# The column's own logic has lost its module names, and the placer keeps every cell outside a
# group out of the column, so that logic piled up at the first free rows east of the fenced
# band end (225 tracks of overflow there). A cell joins the column when at least half of the
# cells it meets on nets of few loads are column members already.
set named $members
set in_column [dict create]
foreach inst [$group getInsts] {
    dict set in_column [$inst getName] 1
}
for {set pass 0} {$pass < $column_passes} {incr pass} {
    set joined {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set neighbours [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $column_net_loads} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell ne $inst && ![$cell isBlock]} {
                    dict set neighbours [$cell getName] 1
                }
            }
        }
        set inside 0
        foreach name [dict keys $neighbours] {
            if {[dict exists $in_column $name]} {
                incr inside
            }
        }
        if {[dict size $neighbours] > 0 && 2 * $inside >= [dict size $neighbours]} {
            lappend joined $inst
        }
    }
    foreach inst $joined {
        $group addInst $inst
        dict set in_column [$inst getName] 1
    }
    incr members [llength $joined]
    if {$joined eq {}} {
        break
    }
}
puts "floorplan: $members cells in the west column, $named of them by module name"

# ---------------------------------------------------------------
# Beat registers
# ---------------------------------------------------------------
# Left free, the beat registers drifted towards the gearboxes they feed, up to 68 um east of
# their pins, and their input paths missed the ingress budget by up to 84 ps. They stand in
# a thin strip on the lower slices, over the span of their own pins.
set pin_low  {}
set pin_high {}
foreach bterm [$block getBTerms] {
    if {[string match $ingress_pins [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend pin_low  [$box xMin]
        lappend pin_high [$box xMax]
    }
}
if {$pin_low eq {}} {
    error "floorplan: no pin matches $ingress_pins"
}
set low    [expr {$band_ly + $lane_halo + $slice_depth}]
set high   [expr {$low + $beat_rows * $row_height}]
set region [odb::dbRegion_create $block ingress_beat]
odb::dbBox_create $region [tcl::mathfunc::min {*}$pin_low] [expr {round($low * $dbu)}] \
    [tcl::mathfunc::max {*}$pin_high] [expr {round($high * $dbu)}]
set group   [odb::dbGroup_create $region ingress_beat_group]
set members 0
foreach inst [$block getInsts] {
    if {[string match "$ingress_data*" [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "floorplan: no beat register of $ingress_data"
}
puts "floorplan: $members beat registers over their pins"

# Each ingress data pin gets its buffer in the strip, straight above the pin. Left to repair,
# the first buffer of in_data[80] stood at the column's edge, 95 um west of its pin, since the
# slices and the strip hold the rows above the pins, and its input broke the slew limit
# (top-column-21, as in_data[82] in top sign-off run 6).
set strip_y  [expr {$low + $row_height / 2.0}]
set buffered 0
foreach bterm [$block getBTerms] {
    if {![string match $ingress_pins [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set box [$bterm getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $port_buffer_cell -net [[$bterm getNet] getName] -location [list $x $strip_y] \
        -buffer_name ingress_buffer -net_name ingress_net
    incr buffered
}
foreach inst [$block getInsts] {
    if {[string match ingress_buffer* [$inst getName]]} {
        $group addInst $inst
    }
}

# Left movable, the buffers drifted in the strip up to 119 um from their pins, and the
# pin's wire into the farthest broke the slew limit (in_data[53] and [58], top-rev03-4).
# Each stands fixed on the first strip row that is free at its pin's x, with the taps kept.
set strip_rows {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set row_y  [expr {[lindex $origin 1] / double($dbu)}]
    if {$row_y >= $low - 0.001 && $row_y < $high - 0.001} {
        lappend strip_rows [list $row_y [lindex $origin 0] [$row getOrient] [[$row getSite] getWidth]]
    }
}
set strip_rows [lsort -real -index 0 $strip_rows]
if {[llength $strip_rows] != $beat_rows} {
    error "floorplan: [llength $strip_rows] rows in the beat strip, $beat_rows expected"
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set pin_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match $ingress_pins [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set box [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
        lappend pin_buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$iterm getInst]]
    }
}
set strip_low  [tcl::mathfunc::min {*}$pin_low]
set strip_high [tcl::mathfunc::max {*}$pin_high]
set fixed 0
foreach entry [lsort -integer -index 0 $pin_buffers] {
    lassign $entry pin_x inst
    set width [[$inst getMaster] getWidth]
    set placed 0
    foreach row $strip_rows {
        lassign $row row_y row_x orient site
        set y  [expr {round($row_y * $dbu)}]
        set x  [expr {$row_x + round(($pin_x - $width / 2 - $row_x) / double($site)) * $site}]
        while {$x < $strip_low} {
            incr x $site
        }
        while {$x + $width > $strip_high} {
            incr x -$site
        }
        set x2 [expr {$x + $width}]
        set free 1
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            if {$x < [lindex $span 1] && $x2 > [lindex $span 0]} {
                set free 0
                break
            }
        }
        if {$free} {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x $x2]
            set placed 1
            incr fixed
            break
        }
    }
    if {!$placed} {
        error "floorplan: no free strip site above [$inst getName]"
    }
}
puts "floorplan: $fixed ingress pin buffers fixed above their pins"
# The wire from each pin to its buffer is kept from repair, which otherwise buffered some of
# them again at the column's edge (in_data[75] in top-column-23, over the slew limit in
# sign-off)
foreach bterm [$block getBTerms] {
    if {[string match $ingress_pins [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        [$bterm getNet] setDoNotTouch 1
    }
}
puts "floorplan: $buffered ingress data pins buffered in the strip"

# ---------------------------------------------------------------
# Ingress control
# ---------------------------------------------------------------
# in_valid, in_ready and the beat's tags are at the west end of the ingress pins, and
# in_valid reaches every lane's write enable and in_ready through logic, so those registers
# stand in the band straight above the pins, on the beat strip. A fence of the band's whole
# middle there left no room for free logic at the band's west end, and repair on global
# routes then buffered some 19,000 nets and overflowed.
set low    $high
set region [odb::dbRegion_create $block ingress_control]
odb::dbBox_create $region [expr {round($lanes_lx * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round(($lanes_lx + $ingress_control_width) * $dbu)}] \
    [expr {round(($low + $ingress_control_height) * $dbu)}]
set group   [odb::dbGroup_create $region ingress_control_group]
set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "$ingress_control\[./\]*" $name] && ![string match "$ingress_data*" $name]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "floorplan: no ingress control cell of $ingress_control"
}
puts "floorplan: $members ingress control cells at the band's west end"

save_stage 1_floorplan
