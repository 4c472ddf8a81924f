# check: flow/check_place.tcl
# expect: FAIL u_tile_buf.u_mem_s0b1.u_macro overlaps
# The tile-buffer macro of slot 0, bank 2 slid 5 um west onto bank 1
source tests/faults/fault_common.tcl

set macro [find_inst u_tile_buf.u_mem_s0b2.u_macro]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation [expr {$x - round(5 * $dbu)}] $y
$macro setPlacementStatus $status
save_fault
