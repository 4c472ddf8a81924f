# Scan flip-flops: every DFFHQN outside the TAP becomes the SDFH of its size
# and threshold, with SE on scan_en. SI stays open until the chains are
# stitched after global placement.
source flow/common.tcl

read_kit
read_db $build/2_5_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]

# The TAP's flip-flops hold the test mode and stay off the chains.
set off_chain {u_tap.*}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    fail "no scan_en net"
}

# The twin has two more pins, which swapMaster refuses, so the flip-flop is
# made anew under its own name and its nets are carried over.
proc replace_flop {inst twin} {
    global block scan_en
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en
}

set swapped 0
set kept 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[string match $off_chain $name]} {
        incr kept
        continue
    }
    set cell [$master getName]
    if {![regexp {^(DFFHQNx[0-9]+)(_ASAP7_75t_.*)$} $cell -> plain suffix]} {
        # clock gates are sequential in the library but no flip-flops
        if {![string match ICG* $cell]} {
            lappend refused "$name ($cell)"
        }
        continue
    }
    set twin [$db findMaster "[dict get $scan_twins $plain]$suffix"]
    replace_flop $inst $twin
    incr swapped
}
puts "scan_swap: $swapped flip-flops swapped, $kept left off the chains in the TAP"
if {[llength $refused]} {
    puts "scan_swap: flip-flops outside the TAP without a scan twin:"
    foreach line $refused {
        puts "  $line"
    }
    fail "[llength $refused] flip-flops outside the TAP cannot be swapped"
}

save_stage 2_6_scan
