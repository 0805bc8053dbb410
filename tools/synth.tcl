# ---------------------------------------------------------------
# synth.tcl  gatesyn synthesis of one level, restricted libraries
# ---------------------------------------------------------------

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# ---------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------

# Standard cells come first: the first library sets the units (ps, fF).
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
if {[info exists ::env(SYNTH_BLOCK_LIBS)] && $::env(SYNTH_BLOCK_LIBS) ne ""} {
    read_liberty {*}$::env(SYNTH_BLOCK_LIBS)
}
read_lef {*}$::env(SYNTH_LEFS)
set_thread_count $::env(SYNTH_THREADS)

# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin. Scan flops are
# swapped in after the floorplan, so none comes from synthesis.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDFH* SDFL*}

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------

set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    set blackboxes $::env(SYNTH_BLACKBOX)
}
set rtl_options [list -top $top]
foreach module $blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Registers pair by name with the RTL, none is merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ---------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------

if {[info exists ::env(SYNTH_SDC_DIR)] && $::env(SYNTH_SDC_DIR) ne ""} {
    read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
} else {
    read_sdc $::env(SYNTH_SDC)
}

# The clock-gate wrapper's cell (u_cell) stays as placed, also where
# its enable is constant.
set clock_gates [get_cells -hierarchical *u_cell]
puts "clock gates kept as placed: [llength $clock_gates]"
set_dont_touch $clock_gates

# The reset selection's cells stay as written, so that synthesis merges
# no consensus term that would carry a reset pin past its synchronizer.
set reset_cells [get_cells -hierarchical -quiet *u_cell_*]
puts "reset selection cells kept: [llength $reset_cells]"
if {[llength $reset_cells] > 0} {
    set_dont_touch $reset_cells
}

# The revision's two ties stay, and the register file's revision wire is
# kept: without it the read logic shares one gate among the bits of equal
# value, and a later revision could no longer move one bit in metal.
set revision_ties [get_cells -hierarchical -quiet *u_revision.u_tie_*]
puts "revision ties kept: [llength $revision_ties]"
if {[llength $revision_ties] > 0} {
    set revision_nets [get_nets -hierarchical -quiet *u_reg_file.revision*]
    if {[llength $revision_nets] == 0} {
        error "revision ties without the register file's revision wire"
    }
    set_dont_touch $revision_ties
    set_dont_touch $revision_nets
}

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# ---------------------------------------------------------------
# Results
# ---------------------------------------------------------------

write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

report_results                              > $out/results.txt
report_estimate -path_count 4               > $out/estimate.txt
report_checks -path_count 20 -format full   > $out/paths.txt
report_checks -path_count 200 -format end   > $out/endpoints.txt
report_cell_usage -flat                     > $out/cells.txt
report_check_types                          > $out/design_rules.txt
report_self_check                           > $out/self_check.txt
