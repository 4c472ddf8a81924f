# check: flow/check_scan.tcl
# expect: do not take SE from scan_en
# SE of one scan flip-flop left open
source tests/faults/fault_common.tcl

[[find_inst [lindex [dict get $chains 11] 50]] findITerm SE] disconnect
save_fault
