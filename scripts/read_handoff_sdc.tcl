# ---------------------------------------------------------------
# read_handoff_sdc.tcl  Hand-off constraints read into a fresh session
# ---------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# Every message between the two markers belongs to the constraints
puts "readback: begin"
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
    puts "Error: read_sdc stopped: $message"
}
puts "readback: end"

puts "readback: clocks [llength [all_clocks]]"
puts "readback: ports [llength [get_ports *]]"
