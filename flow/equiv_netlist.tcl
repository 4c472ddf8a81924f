# Netlist of a placed database for the equivalence check, scan outputs and
# lockup latches off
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

# A lockup latch lies only between two chains, from a flip-flop's output to
# the next flip-flop's SI pin, which is not read while scan_en is held at 0.
# The RTL has no such latch, so a proof that pairs registers one to one
# finds no partner for it: each SI pin that a latch drives takes the
# latch's data net instead, and the latch goes.
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match {DLL*} [[$inst getMaster] getName]]} {
        continue
    }
    set data [[$inst findITerm D] getNet]
    set out [[$inst findITerm Q] getNet]
    if {[llength [$out getBTerms]] != 0} {
        fail "lockup latch [$inst getName] drives a port"
    }
    foreach iterm [$out getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getName] ne "SI"} {
            fail "lockup latch [$inst getName] drives $pin, not an SI pin"
        }
        $iterm disconnect
        $iterm connect $data
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr bypassed
}
if {$bypassed == 0} {
    fail "no lockup latch found"
}

# taps, end caps and fill have no function
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "equiv_netlist: $removed scan outputs off, $bypassed lockup latches bypassed, [llength $physical] physical masters left out"
