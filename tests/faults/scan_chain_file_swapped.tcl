# check: flow/check_scan.tcl
# expect: the file has
# Chain file with one flip-flop of chain 2 and one of chain 3 traded
source tests/faults/fault_common.tcl

set first [lsearch -regexp $chain_lines {^2 10 }]
set second [lsearch -regexp $chain_lines {^3 10 }]
set lines $chain_lines
lset lines $first "2 10 [lrange [lindex $chain_lines $second] 2 end]"
lset lines $second "3 10 [lrange [lindex $chain_lines $first] 2 end]"
save_fault $lines
