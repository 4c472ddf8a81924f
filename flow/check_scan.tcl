# Scan chains traced from the ports, against the scan targets and the chain file
source flow/common.tcl
source flow/scan_common.tcl

set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_1_stitch.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build/scan_chains.txt"}]
read_kit
read_db $checked_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shape [outline]
dict with shape {}
set chain_count 16
set length_spread 0.02

# A flip-flop may stand this far across the seam between the arms
# (x = notch_x below the notch) and still count for the other arm, since
# legalization and repair move cells after the chains are stitched.
set seam_tolerance 5.0
set failures 0

proc fail_check {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass_check {message} {
    puts "ok   $message"
}

# flip-flops and latches of the design
set scan_flops [dict create]
set tap_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match SDFH* $cell]} {
        dict set scan_flops [plain_name $inst] $inst
    }
    if {[string match u_tap.* [plain_name $inst]] && [$master isSequential]} {
        lappend tap_flops [plain_name $inst]
    }
}

# SI pins, lockup latches and scan_out ports behind a net, through buffers
# and the scan_mode gate
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set cell [$master getName]
            set next ""
            if {[string match SDFH* $cell] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^DLL} $cell] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[is_buffer $master]} {
                set next [[$inst findITerm Y] getNet]
            } elseif {[regexp {^AND2} $cell]} {
                set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
                if {[driven_by_port $other scan_mode]} {
                    set next [[$inst findITerm Y] getNet]
                }
            }
            if {$next ne "" && $next ne "NULL"} {
                lappend pending $next
            }
        }
    }
    return $found
}

# chains from scan_in to scan_out
set chains [dict create]
set lockup_of [dict create]
set lockup_domain [dict create]
set on_chain [dict create]
for {set port 0} {$port < $chain_count} {incr port} {
    set members {}
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set latch ""
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set after [expr {[llength $members] ? [lindex $members end] : "scan_in\[$port\]"}]
            fail_check "chain $port: [llength $loads] scan loads after $after ([lrange $loads 0 3])"
            break
        }
        lassign [lindex $loads 0] kind object
        switch $kind {
            port {
                if {$object ne "scan_out\[$port\]"} {
                    fail_check "chain $port ends at $object"
                }
                set ended 1
            }
            latch {
                set latch [plain_name $object]
                dict set lockup_domain $latch [clock_domain [$object findITerm CLK]]
                set net [[$object findITerm Q] getNet]
            }
            flop {
                set name [plain_name $object]
                if {[dict exists $on_chain $name]} {
                    fail_check "chain $port: $name is met twice"
                    break
                }
                dict set on_chain $name $port
                lappend members $name
                if {$latch ne ""} {
                    dict set lockup_of $name $latch
                    set latch ""
                }
                set net [[$object findITerm QN] getNet]
            }
        }
    }
    if {!$ended} {
        fail_check "chain $port does not reach scan_out\[$port\] after [llength $members] flip-flops"
    }
    dict set chains $port $members
}

# arms that a point may count for
proc arms_near {x y} {
    global notch_x notch_y seam_tolerance
    set arms {}
    if {$x < $notch_x + $seam_tolerance || $y >= $notch_y} {
        lappend arms west
    }
    if {$x >= $notch_x - $seam_tolerance && $y < $notch_y} {
        lappend arms south-east
    }
    return $arms
}

# domain and arms of each flip-flop on a chain
set flop_domain [dict create]
set flop_arms [dict create]
dict for {name port} $on_chain {
    set inst [dict get $scan_flops $name]
    dict set flop_domain $name [clock_domain [$inst findITerm CLK]]
    dict set flop_arms $name [arms_near {*}[center $inst]]
}

# count and lengths
set lengths [lmap {port members} $chains {llength $members}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set message "$chain_count chains traced, $shortest to $longest flip-flops"
if {$shortest == 0 || $longest > (1 + $length_spread) * $shortest} {
    fail_check "$message, not within [expr {100 * $length_spread}]% of each other"
} else {
    pass_check "$message, within [expr {100 * $length_spread}]%"
}

# arms: fifteen chains within one arm and one across the corner
set single 0
set crossing {}
dict for {port members} $chains {
    set common {west south-east}
    foreach name $members {
        set kept {}
        foreach arm $common {
            if {$arm in [dict get $flop_arms $name]} {
                lappend kept $arm
            }
        }
        set common $kept
    }
    if {[llength $common]} {
        incr single
    } else {
        lappend crossing $port
    }
}
if {$single != $chain_count - 1 || [llength $crossing] != 1} {
    fail_check "$single chains stay within one arm and [llength $crossing] cross ($crossing), not 15 and 1"
} else {
    pass_check "15 chains stay within one arm, chain $crossing crosses the inner corner"
}

# lockup latches, clocked by the launching side
set changes 0
set missing 0
dict for {port members} $chains {
    set previous ""
    foreach name $members {
        set domain [dict get $flop_domain $name]
        if {$domain ni {clk hclk}} {
            fail_check "chain $port: $name is clocked from '$domain'"
        }
        if {$previous ne "" && [dict get $flop_domain $previous] ne $domain} {
            incr changes
            if {![dict exists $lockup_of $name]} {
                fail_check "chain $port: no lockup latch between $previous and $name"
                incr missing
            } elseif {[dict get $lockup_domain [dict get $lockup_of $name]] ne [dict get $flop_domain $previous]} {
                fail_check "chain $port: the lockup latch before $name is not clocked from [dict get $flop_domain $previous]"
                incr missing
            }
        }
        set previous $name
    }
}
if {!$missing} {
    pass_check "$changes domain changes, each with a lockup latch, [dict size $lockup_of] latches in all"
}

# chain ends
set first_stage_ends 0
dict for {port members} $chains {
    if {[llength $members] && [is_first_stage [lindex $members end]]} {
        fail_check "chain $port ends on a synchronizer's first stage, [lindex $members end]"
        incr first_stage_ends
    }
}
if {!$first_stage_ends} {
    pass_check "no chain ends on a synchronizer's first stage"
}

# scan flip-flops, clock gates and the TAP
set off_chain {}
set se_wrong {}
dict for {name inst} $scan_flops {
    if {![dict exists $on_chain $name]} {
        lappend off_chain $name
    }
    if {![driven_by_port [$inst findITerm SE] scan_en]} {
        lappend se_wrong $name
    }
}
if {[llength $off_chain]} {
    fail_check "[llength $off_chain] scan flip-flops are on no chain, such as [lrange $off_chain 0 2]"
} else {
    pass_check "all [dict size $scan_flops] scan flip-flops are on a chain"
}
if {[llength $se_wrong]} {
    fail_check "[llength $se_wrong] scan flip-flops do not take SE from scan_en, such as [lrange $se_wrong 0 2]"
} else {
    pass_check "every scan flip-flop takes SE from scan_en"
}
set gates_wrong {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![driven_by_port [$inst findITerm SE] scan_en]} {
        lappend gates_wrong [plain_name $inst]
    }
}
if {[llength $gates_wrong]} {
    fail_check "[llength $gates_wrong] clock gates do not take SE from scan_en, such as [lrange $gates_wrong 0 2]"
} else {
    pass_check "every clock gate takes its test enable from scan_en"
}
set tap_on {}
foreach name $tap_flops {
    if {[dict exists $on_chain $name]} {
        lappend tap_on $name
    }
}
if {![llength $tap_flops]} {
    fail_check "no TAP flip-flop found under u_tap"
} elseif {[llength $tap_on]} {
    fail_check "TAP flip-flops on a chain: [lrange $tap_on 0 2]"
} else {
    pass_check "[llength $tap_flops] TAP flip-flops stay off the chains"
}

# chain file, row for row
if {[catch {open $chain_file} file]} {
    fail_check "cannot read the chain file $chain_file"
} else {
    set listed [dict create]
    set line_number 0
    set bad_lines 0
    while {[gets $file line] >= 0} {
        incr line_number
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 6 || ![string is integer -strict [lindex $line 0]]
                || ![string is integer -strict [lindex $line 1]]} {
            fail_check "$chain_file:$line_number: cannot read '$line'"
            incr bad_lines
            continue
        }
        lassign $line port position name domain arm lockup
        dict lappend listed $port [list $position $name $domain $arm $lockup]
    }
    close $file
    set differences 0
    if {[lsort -integer [dict keys $listed]] ne [lsort -integer [dict keys $chains]]} {
        fail_check "the chain file lists chains [lsort -integer [dict keys $listed]]"
        incr differences
    }
    dict for {port members} $chains {
        set rows [expr {[dict exists $listed $port] ? [dict get $listed $port] : {}}]
        if {[llength $rows] != [llength $members]} {
            fail_check "chain $port: the file lists [llength $rows] flip-flops, the database has [llength $members]"
            incr differences
            continue
        }
        set position 0
        foreach row $rows name $members {
            incr position
            set lockup [expr {[dict exists $lockup_of $name] ? [dict get $lockup_of $name] : "-"}]
            set arm [lindex $row 3]
            if {$arm ni [dict get $flop_arms $name]} {
                set arm [join [dict get $flop_arms $name] " or "]
            }
            set wanted [list $position $name [dict get $flop_domain $name] $arm $lockup]
            if {$row ne $wanted} {
                fail_check "chain $port position $position: the file has {$row}, the database {$wanted}"
                incr differences
                break
            }
        }
    }
    if {!$differences && !$bad_lines} {
        pass_check "the chain file $chain_file agrees with the database"
    }
}

if {$failures} {
    puts "check_scan: $failures scan targets missed on $checked_db"
    exit 1
}
puts "check_scan: all scan targets met on $checked_db"
