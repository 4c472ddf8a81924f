# check: flow/check_scan.tcl
# expect: not 15 and 1
# One flip-flop of a chain in the west arm moved to the south-east arm
source tests/faults/fault_common.tcl

set shape [outline]
dict with shape {}
dict for {port arms} $chain_arms {
    if {[dict keys $arms] eq "west"} {
        break
    }
}
set inst [find_inst [lindex [dict get $chains $port] 0]]
$inst setLocation [expr {round(($width - 10) * $dbu)}] [expr {round(10 * $dbu)}]
save_fault
