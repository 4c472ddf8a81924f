# check: flow/check_scan.tcl
# expect: ends on a synchronizer's first stage
# A chain cut after a synchronizer's first stage, which then drives scan_out
source tests/faults/fault_common.tcl

dict for {port members} $chains {
    set index [lsearch -regexp $members {(^|\.)meta_q}]
    if {$index >= 0} {
        break
    }
}
set first_stage [find_inst [lindex $members $index]]
set gate_input [[find_inst scan_out_gate_$port] findITerm A]
$gate_input disconnect
$gate_input connect [[$first_stage findITerm QN] getNet]
save_fault
