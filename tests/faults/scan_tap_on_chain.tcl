# check: flow/check_scan.tcl
# expect: TAP flip-flops on a chain
# A flip-flop of chain 7 that belongs to the TAP by its name
source tests/faults/fault_common.tcl

[find_inst [lindex [dict get $chains 7] 100]] rename u_tap.spare_q
save_fault
