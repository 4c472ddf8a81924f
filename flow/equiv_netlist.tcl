# Netlist of a placed database for the equivalence check, scan outputs off
source flow/common.tcl

read_kit
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# The reference has no scan outputs either, since the chains are stitched
# in layout and scan_en is held at 0 in the check.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed != 16} {
    fail "found $removed scan_out ports, not 16"
}

# taps, end caps and fill have no function
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "equiv_netlist: $removed scan outputs off, [llength $physical] physical masters left out"
