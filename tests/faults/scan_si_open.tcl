# check: flow/check_scan.tcl
# expect: does not reach scan_out
# Chain 5 broken: one SI in its middle left open
source tests/faults/fault_common.tcl

[[find_inst [lindex [dict get $chains 5] 200]] findITerm SI] disconnect
save_fault
