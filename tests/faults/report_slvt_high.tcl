# check: flow/check_slvt.tcl
# expect: SLVT share above
# Every third standard cell swapped to its super-low threshold twin
source tests/faults/fault_common.tcl

set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} {
        continue
    }
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base] && [incr count] % 3 == 0} {
        set twin [$db findMaster ${base}SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }
}
save_fault
