# check: flow/check_scan.tcl
# expect: no lockup latch between
# The first lockup latch taken out, its input driving the next SI directly
source tests/faults/fault_common.tcl

foreach inst [$block getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm D] getNet]
        set output [[$inst findITerm Q] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        break
    }
}
save_fault
