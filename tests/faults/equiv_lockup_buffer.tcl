# A buffer put behind the first lockup latch, driving the latch's SI pins
# and also the D pin of a flip-flop off the chain's path, so that the
# equivalence netlist may not drop it with the latch
source tests/faults/fault_common.tcl

set latch {}
foreach inst [$block getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        set latch $inst
        break
    }
}
if {$latch eq ""} {
    fail "no lockup latch"
}
set output [[$latch findITerm Q] getNet]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] fault_lockup_buffer]
$buffer setLocation {*}[$latch getLocation]
$buffer setPlacementStatus PLACED
set behind [odb::dbNet_create $block fault_lockup_buffer_net]
foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $latch} {
        $iterm disconnect
        $iterm connect $behind
    }
}
[$buffer findITerm A] connect $output
[$buffer findITerm Y] connect $behind

# the D pin of the first flip-flop that has one
set taken ""
foreach inst [$block getInsts] {
    set d [$inst findITerm D]
    if {$d ne "NULL" && $d ne "" && [string match {*DFF*} [[$inst getMaster] getName]] && [$d getNet] ne "NULL"} {
        $d disconnect
        $d connect $behind
        set taken "[$inst getName]/D"
        break
    }
}
if {$taken eq ""} {
    fail "no flip-flop D pin found"
}
puts "equiv_lockup_buffer: fault_lockup_buffer behind [$latch getName] also drives $taken"
save_fault
