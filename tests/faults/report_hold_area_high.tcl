# check: flow/check_hold_area.tcl
# expect: hold cells take
# Hold buffers worth a tenth of the cell area added under the names that
# hold repair gives them
source tests/faults/fault_common.tcl

set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
}
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
add_cells BUFx24_ASAP7_75t_R hold9000 [expr {int(ceil(0.1 * $cell_area / [master_area $buffer]))}]
save_fault
