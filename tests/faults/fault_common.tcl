# Shared by the layout faults

source flow/common.tcl
source flow/scan_common.tcl

read_kit
read_db $::env(FAULT_DB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains and their arms, from the chain file where one is given
set chain_lines {}
set chains [dict create]
set chain_arms [dict create]
if {[info exists ::env(FAULT_CHAINS_IN)]} {
    set file [open $::env(FAULT_CHAINS_IN)]
    set chain_lines [split [string trimright [read $file] \n] \n]
    close $file
}
foreach line $chain_lines {
    if {![string match #* $line]} {
        dict lappend chains [lindex $line 0] [lindex $line 2]
        dict set chain_arms [lindex $line 0] [lindex $line 4] 1
    }
}

set inst_of [dict create]
foreach inst [$block getInsts] {
    dict set inst_of [plain_name $inst] $inst
}

proc find_inst {name} {
    global inst_of
    if {![dict exists $inst_of $name]} {
        fail "no instance $name"
    }
    dict get $inst_of $name
}

# unconnected cells, named by a prefix and a count
proc add_cells {master_name prefix count} {
    global db block dbu
    set master [$db findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block $master $prefix$i]
        $inst setLocation [expr {round(5 * $dbu)}] [expr {round(5 * $dbu)}]
        $inst setPlacementStatus PLACED
    }
}

proc save_fault {{lines ""}} {
    global chain_lines
    if {$lines eq ""} {
        set lines $chain_lines
    }
    write_db $::env(FAULT_DB_OUT)
    if {[info exists ::env(FAULT_CHAINS_OUT)]} {
        set file [open $::env(FAULT_CHAINS_OUT) w]
        puts $file [join $lines \n]
        close $file
    }
}
