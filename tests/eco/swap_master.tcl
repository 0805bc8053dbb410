# ---------------------------------------------------------------
# swap_master.tcl  Database copy with one cell's master swapped
# ---------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(INPUT)

set inst   [[ord::get_db_block] findInst $::env(SWAP_INST)]
set master [[ord::get_db] findMaster $::env(SWAP_MASTER)]
if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap: no instance $::env(SWAP_INST) or no cell $::env(SWAP_MASTER)"
}
puts "swap: [$inst getName] [[$inst getMaster] getName] -> $::env(SWAP_MASTER)"
$inst swapMaster $master
write_db $::env(OUTPUT)
