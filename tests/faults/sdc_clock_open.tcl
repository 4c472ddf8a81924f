# check: flow/check_sdc.tcl
# expect: unclocked register/latch pin: u_pix_in.ready_q
# The flip-flop behind s_axis_pix_tready cut from its clock
source tests/faults/fault_common.tcl

set flop [find_inst [lindex [lsort [lmap name [dict keys $inst_of] {
    expr {[string match u_pix_in.ready_q* $name] ? $name : [continue]}
}]] 0]]
[$flop findITerm CLK] disconnect
save_fault
