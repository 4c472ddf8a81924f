# check: flow/check_scan.tcl
# expect: not within 2
# Chain 3 ends 20 flip-flops early
source tests/faults/fault_common.tcl

set gate_input [[find_inst scan_out_gate_3] findITerm A]
$gate_input disconnect
$gate_input connect [[[find_inst [lindex [dict get $chains 3] end-20]] findITerm QN] getNet]
save_fault
