# check: flow/check_place.tcl
# expect: supply pin
# One port buffer left off VDD, as a cell added after the grid could be
source tests/faults/fault_common.tcl

set buffer [find_inst [lindex [lsort [lmap name [dict keys $inst_of] {
    expr {[string match input* $name] ? $name : [continue]}
}]] 0]]
# Port buffers are do-not-touch, and the database refuses to change them.
$buffer setDoNotTouch 0
[$buffer findITerm VDD] disconnect
save_fault
