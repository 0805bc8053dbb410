# ---------------------------------------------------------------
# picture.tcl  ECO layout pictures with the patched nets lit
# ---------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Nets, spares and moved load pins of the patch, as the ECO stage listed them
set nets   {}
set cells  {}
set stream [open $::env(PATCH)]
foreach line [split [read $stream] \n] {
    # Fields as written, so that the escapes of bus bits stay in the names
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        net   { lappend nets  [lindex $fields 1] }
        spare { lappend cells [lindex $fields 1] }
        load  { lappend cells [lindex [split [lindex $fields 1] /] 0] }
    }
}
close $stream
if {![llength $nets]} {
    error "picture: no patched net in $::env(PATCH)"
}

# The viewer's selection takes a pattern in which ? stands for any one character; the
# backslashes and brackets of escaped bus bits become ?, and each name must match
proc select_named {type name group} {
    if {[select -type $type -name [string map {\\ ? [ ? ] ?} $name] -highlight $group] < 1} {
        error "picture: no [string tolower $type] named $name"
    }
}
foreach name $nets {
    select_named Net $name 0
}
foreach name $cells {
    select_named Inst $name 1
}

# A window of 40 um about the patch, then the whole layout
set stem [file rootname $::env(DEF)]
set hidden {}
foreach option {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    lappend hidden -display_option [list $option false]
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
save_image -area [list [expr {$cx - 20}] [expr {$cy - 20}] [expr {$cx + 20}] [expr {$cy + 20}]] \
    -width 1200 {*}$hidden $stem.patch_detail.png
set die [$block getDieArea]
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 2000 {*}$hidden $stem.patch.png
