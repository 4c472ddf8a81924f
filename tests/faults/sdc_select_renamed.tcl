# check: flow/check_sdc.tcl
# mode: bist
# expect: not found
# The BIST select flip-flop renamed, so that bist's case analysis names nothing
source tests/faults/fault_common.tcl

set select [find_inst [lindex [lsort [lmap name [dict keys $inst_of] {
    expr {[string match {u_mbist.bist_sel_q$*} $name] ? $name : [continue]}
}]] 0]]
$select rename u_mbist.bist_select_flop
save_fault
