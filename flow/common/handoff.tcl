# ---------------------------------------------------------------
# handoff.tcl  Supply netlist or one mode's constraints for hand-off
# ---------------------------------------------------------------

source flow/common/stage.tcl

set step   $::env(HANDOFF_STEP)
set folder $::env(STAGE_DIR)
set design $::env(DESIGN)

if {$step eq "netlist"} {
    # Every cell of the layout stays in, taps and fill included, so that the netlist matches the GDS
    read_db $::env(INPUT)
    write_verilog -include_pwr_gnd $folder/$design.pg.v
    exit
}

# ---------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------
# The port budgets count from the mean clock arrival of the routed tree on extracted wires,
# so the writer resolves each reference register from the slow corner's timing
set mode $::env(MODE)
read_slow_views
read_db $::env(INPUT)
read_spef [file rootname $::env(INPUT)].spef

set ::clock_tree_built 1
read_sdc $::env(SDC)

set written $folder/${design}_$mode.sdc
write_sdc -no_timestamp $written.raw

# The writer lists the library files that it read in a comment, and the hand-off names no file
# outside itself, so that line is dropped
set channel [open $written.raw]
set lines [split [read $channel] \n]
close $channel
set channel [open $written w]
puts -nonewline $channel [join [lsearch -all -inline -not -regexp $lines {^# *libraries:}] \n]
close $channel
file delete $written.raw
