# Netlist of a layout database for gate-level simulation
source flow/common.tcl

read_kit
read_db $::env(NETLIST_DB)

# taps, end caps and fill have no model
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
