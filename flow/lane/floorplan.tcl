# ---------------------------------------------------------------
# floorplan.tcl  Lane outline, macros, taps, grid, pins, scan swap
# ---------------------------------------------------------------

source flow/common/stage.tcl
source flow/lane/settings.tcl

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
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set row_site [$lib findSite $site]
    }
}
set row_height   [expr {[$row_site getHeight] / double($dbu)}]
set site_width   [expr {[$row_site getWidth] / double($dbu)}]
set core_height  [expr {$core_rows * $row_height}]
set core_width   [expr {$die_width - 2 * $core_margin_x}]
set die_height   [expr {$core_height + 2 * $core_margin_y}]
set core_lx      $core_margin_x
set core_ly      $core_margin_y
set core_ux      [expr {$core_lx + $core_width}]
set core_uy      [expr {$core_ly + $core_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
# Each wrapper holds one macro; its name starts with the wrapper's instance name
proc macro_of {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^[string map {. \\.} $wrapper](\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: wrapper $wrapper holds [llength $found] macros, expected 1"
    }
    return [lindex $found 0]
}

proc snap_up {value origin step} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc place_at {wrapper x y orientation} {
    set inst [macro_of $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set dict_width  [expr {[[[macro_of u_dict_b0_lo] getMaster] getWidth] / double($dbu)}]
set dict_height [expr {[[[macro_of u_dict_b0_lo] getMaster] getHeight] / double($dbu)}]
set bank_width  [expr {[[[macro_of u_bank_a] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[macro_of u_bank_a] getMaster] getHeight] / double($dbu)}]

if {$core_height - $dict_height < $north_strip_min} {
    error "floorplan: north strip [expr {$core_height - $dict_height}] um is under $north_strip_min um"
}

# Low half of the value, b0 mirrored so that its pins face b1 across the bank column
set x $core_lx
place_at u_dict_b0_lo $x $core_ly MY
set x [snap_up [expr {$x + $dict_width + $bank_column}] $core_lx $site_width]
place_at u_dict_b1_lo $x $core_ly R0
set array_west [expr {$x + $dict_width}]

# Bitmap banks stacked at the east edge, facing the program store across the combiner column.
# Abutted, the lower bank's edge left the upper bank's first read pin no room for its via.
set x [snap_down [expr {$core_ux - $bank_width}] $core_lx $site_width]
place_at u_bank_a $x $core_ly R0
place_at u_bank_b $x [expr {$core_ly + $bank_height + $bank_gap}] R0
set x [snap_down [expr {$x - $combiner_column - $bank_width}] $core_lx $site_width]
place_at u_program $x $core_ly MY

# High half of the value, east of the array, abutting the program store back to back
set x [expr {$x - $dict_width}]
place_at u_dict_b1_hi $x $core_ly R0
set x [snap_down [expr {$x - $bank_column - $dict_width}] $core_lx $site_width]
place_at u_dict_b0_hi $x $core_ly MY
set array_east $x

set array_width [expr {$array_east - $array_west}]
puts "floorplan: comparator array column [format %.2f $array_width] um wide"
if {$array_width < $array_column_min} {
    error "floorplan: no room for the comparator array between the dictionary pairs"
}

# ---------------------------------------------------------------
# Rows, keep-outs and taps
# ---------------------------------------------------------------
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------
# Flops are counted at the area of their scan twin, which replaces them below
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set twin [[ord::get_db] findMaster [string map {DFFHQN SDFH} [$master getName]]]
    if {[string match DFFHQN* [$master getName]] && $twin ne "NULL"} {
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu) / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set free_area   [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
set fit_width   [expr {($cell_area / $target_utilization + $macro_area) / $core_height + 2 * $core_margin_x}]
puts [format "floorplan: cells %.1f um2, core less macros %.1f um2, utilization %.3f" \
    $cell_area $free_area $utilization]
puts [format "floorplan: die width %.3f um would give %.2f exactly" $fit_width $target_utilization]

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M2 repeats the M1 rails so that the via stacks to M5 land on a wide enough shape
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro power pins are M4 bars across the macro, tied by M5 straps laid out on the macro
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_grid_top_halo]
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_macro_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
source flow/lane/pins.tcl

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------
source scripts/scan_swap.tcl

save_stage 1_floorplan
