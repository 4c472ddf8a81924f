# Skew and insertion delay of clk at the slow corner
source flow/common.tcl
source flow/scan_common.tcl

set checked_db $::env(CHECK_DB)
set skew_limit 40.0
set insertion_limit 350.0
if {![file readable $checked_db]} {
    fail "cannot read $checked_db"
}
read_kit
read_db $checked_db

# Tree cells between the clk port and the registers. Without any, the
# clock is still ideal and there is nothing to judge, which ends the script
# with code 2 so that no make target takes it for a pass.
set block [ord::get_db_block]
set pending [list [[$block findBTerm clk] getNet]]
set seen [dict create]
set tree_cells 0
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[is_buffer $master]} {
            incr tree_cells
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* [$master getName]]} {
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}
if {!$tree_cells} {
    puts "FIGURE clk_skew_ps none"
    puts "FIGURE clk_insertion_ps none"
    puts "check_clock: clk has no tree in $checked_db, so there is nothing to judge before clock tree synthesis"
    exit 2
}

read_sdc constraints/func.sdc
set_wire_values
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file readable $::env(CLOCK_SPEF)]} {
        fail "cannot read $::env(CLOCK_SPEF)"
    }
    read_spef $::env(CLOCK_SPEF)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
# Insertion is the latest arrival at a register or macro clock pin on clk,
# skew the latest less the earliest, both from the late analysis without
# OCV derates, so that they are figures of the tree itself.
unset_timing_derate
set_propagated_clock [all_clocks]

# The scan lockup latches are left out of the skew: they open on the
# falling edge and sit in shift paths only, which the shift mode times.
# Their arrivals are printed apart.
set arrivals {}
set latch_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(DLL|DHL)} $cell]} {
        lappend latch_arrivals [get_property $pin arrival_max_rise]
    } else {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
if {[llength $latch_arrivals]} {
    puts [format "check_clock: %d lockup latches, clock at %.1f to %.1f ps" [llength $latch_arrivals] \
        [tcl::mathfunc::min {*}$latch_arrivals] [tcl::mathfunc::max {*}$latch_arrivals]]
}
if {![llength $arrivals]} {
    fail "no register clock pins on clk"
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set skew [expr {$latest - $earliest}]

puts [format "FIGURE clk_skew_ps %.1f" $skew]
puts [format "FIGURE clk_insertion_ps %.1f" $latest]
puts [format "check_clock: %d clock pins, %d tree cells, insertion %.1f to %.1f ps, wires %s, in %s" \
    [llength $arrivals] $tree_cells $earliest $latest $wires $checked_db]
if {$skew > $skew_limit || $latest > $insertion_limit} {
    fail "clk skew over $skew_limit ps or insertion over $insertion_limit ps"
}
