# check: flow/check_place.tcl
# expect: FAIL check_placement
# One flip-flop of the pixel input moved by half a placement site
source tests/faults/fault_common.tcl

set flop [find_inst [lindex [lsort [lmap name [dict keys $inst_of] {
    expr {[string match u_pix_in.ready_q* $name] ? $name : [continue]}
}]] 0]]
set site [[[$flop getMaster] getSite] getWidth]
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + $site / 2}] $y
save_fault
