# check: flow/check_clock.tcl
# expect: clk skew over
# A chain of 40 buffers between the clk port and the first clock gate, as a
# tree with one branch far later than the rest
source tests/faults/fault_common.tcl

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate_clock [$inst findITerm CLK]
        break
    }
}
set net [$gate_clock getNet]
$gate_clock disconnect
for {set i 0} {$i < 40} {incr i} {
    set stage [odb::dbInst_create $block $buffer clock_fault_$i]
    lassign [center [$gate_clock getInst]] x y
    $stage setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block clock_fault_$i]
    [$stage findITerm Y] connect $net
}
$gate_clock connect $net
save_fault
