# check: flow/check_utilization.tcl
# expect: utilization outside
# Cells added until the L core is 75% full
source tests/faults/fault_common.tcl

set shape [outline]
dict with shape {}
source flow/settings/floorplan.tcl
set core_area [polygon_area [l_outline $width $height $notch_x $notch_y $core_margin]]
set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [master_area [$inst getMaster]]}]
}
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
add_cells BUFx24_ASAP7_75t_R spare_fault [expr {int(ceil((0.75 * $core_area - $used) / [master_area $buffer]))}]
save_fault
