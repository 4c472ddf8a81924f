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
# latch's data net instead, and the latch goes. Repair may put buffers
# between the latch and the SI pins; they go with it, as long as they feed
# nothing but SI pins and further such buffers.
proc scan_loads {latch net} {
    if {[llength [$net getBTerms]] != 0} {
        fail "lockup latch $latch drives a port through [$net getName]"
    }
    set pins {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set mterm [[$iterm getMTerm] getName]
        if {$mterm eq "SI"} {
            lappend pins $iterm
        } elseif {[regexp {^(BUF|HB)[^_]*_ASAP7_75t_(R|L|SL)$} $master] && $mterm eq "A"} {
            lassign [scan_loads $latch [[$inst findITerm Y] getNet]] more_pins more_buffers
            lappend buffers $inst {*}$more_buffers
            lappend pins {*}$more_pins
        } else {
            fail "lockup latch $latch drives [$inst getName]/$mterm, not an SI pin"
        }
    }
    return [list $pins $buffers]
}

set latches {}
foreach inst [$block getInsts] {
    if {[string match {DLL*} [[$inst getMaster] getName]]} {
        lappend latches $inst
    }
}
set bypassed 0
set buffers_removed 0
foreach inst $latches {
    set data [[$inst findITerm D] getNet]
    set out [[$inst findITerm Q] getNet]
    lassign [scan_loads [$inst getName] $out] pins buffers
    if {[llength $pins] == 0} {
        fail "lockup latch [$inst getName] drives no SI pin"
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $data
    }
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr buffers_removed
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
puts "equiv_netlist: $removed scan outputs off, $bypassed lockup latches bypassed with $buffers_removed buffers behind them, [llength $physical] physical masters left out"
