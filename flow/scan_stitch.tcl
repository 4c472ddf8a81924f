# Scan chains stitched by location after global placement
source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/scan_common.tcl

read_kit
read_db $build/3_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shape [outline]
dict with shape {}

set chain_count 16
set chain_file $build/scan_chains.txt
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

# Scan flip-flops
set scan_en [$block findNet scan_en]
set scan_mode [$block findNet scan_mode]
if {$scan_en eq "NULL" || $scan_mode eq "NULL"} {
    fail "no scan_en or scan_mode net"
}
set flops {}
set se_connected 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDFH* [$master getName]]} {
        continue
    }
    set name [plain_name $inst]
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain ni {clk hclk}} {
        fail "$name is clocked from '$domain', not from clk or hclk"
    }
    set se [$inst findITerm SE]
    if {[$se getNet] eq "NULL"} {
        $se connect $scan_en
        incr se_connected
    } elseif {![driven_by_port $se scan_en]} {
        fail "$name: SE does not follow scan_en"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        fail "$name: SI is already connected"
    }
    lassign [center $inst] x y
    dict set flops $name [dict create inst $inst x $x y $y domain $domain arm [arm_of $x $y]]
}
set flop_total [dict size $flops]
puts "scan_stitch: $flop_total scan flip-flops, $se_connected SE pins connected here"
if {$flop_total < $chain_count} {
    fail "too few scan flip-flops"
}

# We order each arm along square rings around the inner corner, from the
# outside in, so that what is left of both arms after their own chains lies
# by the corner and makes the crossing chain there. A point's place is the
# ring's half size and the way along the ring from its north end, past the
# west and south sides, to the east side; the arms meet at 4 half sizes.
proc ring_place {x y} {
    global notch_x notch_y
    set dx [expr {$x - $notch_x}]
    set dy [expr {$y - $notch_y}]
    set r [expr {max(abs($dx), abs($dy))}]
    if {$dy > 0 && $dy >= abs($dx)} {
        set along [expr {-$dx}]
    } elseif {$dx < 0 && -$dx >= abs($dy)} {
        set along [expr {2 * $r - $dy}]
    } elseif {$dy <= 0 && -$dy >= abs($dx)} {
        set along [expr {4 * $r + $dx}]
    } else {
        set along [expr {6 * $r + $dy}]
    }
    list $r $along
}

# Ring width from the density of flip-flops, about the width at which a
# serpentine's steps along and across the ring are equally long
set core_area [polygon_area [l_outline $width $height $notch_x $notch_y $core_margin]]
set ring_width [expr {sqrt(3.0 * $core_area / $flop_total)}]
puts [format "scan_stitch: rings %.2f um wide" $ring_width]

# serpentine of one arm, ending toward the other arm
proc arm_order {arm} {
    global flops ring_width
    set rings [dict create]
    dict for {name flop} $flops {
        if {[dict get $flop arm] ne $arm} {
            continue
        }
        lassign [ring_place [dict get $flop x] [dict get $flop y]] r along
        dict lappend rings [expr {int($r / $ring_width)}] [list $along $name]
    }
    set order {}
    set rank [expr {[dict size $rings] - 1}]
    foreach ring [lsort -integer -decreasing [dict keys $rings]] {
        set rising [expr {($rank % 2 == 0) == ($arm eq "west")}]
        set sorted [lsort -real -index 0 [expr {$rising ? "-increasing" : "-decreasing"}] \
            [dict get $rings $ring]]
        foreach item $sorted {
            lappend order [lindex $item 1]
        }
        incr rank -1
    }
    return $order
}

set west [arm_order west]
set east [arm_order south-east]
set west_count [llength $west]
set east_count [llength $east]
if {$west_count == 0 || $east_count == 0} {
    fail "an arm has no scan flip-flops ($west_count west, $east_count south-east)"
}

# Chains of each arm in proportion to its flip-flops, and the rest of both
# for the crossing chain, split for the smallest spread of lengths
set mean [expr {double($flop_total) / $chain_count}]
set west_chains [expr {int(floor($west_count / $mean))}]
set east_chains [expr {$chain_count - 1 - $west_chains}]
if {$east_chains < 0 || $east_chains * $mean > $east_count + 1} {
    fail "cannot share 15 chains between $west_count and $east_count flip-flops"
}

proc split_lengths {total count} {
    set lengths {}
    for {set i 0} {$i < $count} {incr i} {
        lappend lengths [expr {($total * ($i + 1)) / $count - ($total * $i) / $count}]
    }
    return $lengths
}

set best {}
for {set west_rest 1} {$west_rest < $west_count} {incr west_rest} {
    set east_rest [expr {int(round($mean)) - $west_rest}]
    foreach east_rest [list [expr {$east_rest - 1}] $east_rest [expr {$east_rest + 1}]] {
        if {$east_rest < 1 || $east_rest > $east_count - $east_chains} {
            continue
        }
        set lengths [list [expr {$west_rest + $east_rest}]]
        if {$west_chains} {
            lappend lengths {*}[split_lengths [expr {$west_count - $west_rest}] $west_chains]
        } elseif {$west_rest != $west_count} {
            continue
        }
        if {$east_chains} {
            lappend lengths {*}[split_lengths [expr {$east_count - $east_rest}] $east_chains]
        } elseif {$east_rest != $east_count} {
            continue
        }
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        if {![llength $best] || $spread < [lindex $best 0]} {
            set best [list $spread $west_rest $east_rest]
        }
    }
}
if {![llength $best]} {
    fail "no share of the crossing chain leaves both arms a part of it"
}
lassign $best spread west_rest east_rest

# chains as lists of flip-flop names, in order of location
set chains {}
set start 0
foreach length [split_lengths [expr {$west_count - $west_rest}] $west_chains] {
    lappend chains [lrange $west $start [expr {$start + $length - 1}]]
    incr start $length
}
set start 0
foreach length [split_lengths [expr {$east_count - $east_rest}] $east_chains] {
    lappend chains [lrange $east $start [expr {$start + $length - 1}]]
    incr start $length
}
lappend chains [concat [lrange $west end-[expr {$west_rest - 1}] end] \
    [lreverse [lrange $east end-[expr {$east_rest - 1}] end]]]

# ports and direction of each chain, cheapest pairs first
proc port_place {name} {
    global block
    set box [[$block findBTerm $name] getBBox]
    list [um [$box xCenter]] [um [$box yCenter]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc flop_place {name} {
    global flops
    list [dict get $flops $name x] [dict get $flops $name y]
}

set options {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [flop_place [lindex $chains $chain 0]]
    set last [flop_place [lindex $chains $chain end]]
    for {set port 0} {$port < $chain_count} {incr port} {
        set in [port_place "scan_in\[$port\]"]
        set out [port_place "scan_out\[$port\]"]
        lappend options [list [expr {[distance $in $first] + [distance $last $out]}] $chain $port 0]
        lappend options [list [expr {[distance $in $last] + [distance $first $out]}] $chain $port 1]
    }
}
set port_chain [dict create]
set taken_chains [dict create]
foreach option [lsort -real -index 0 $options] {
    lassign $option cost chain port reversed
    if {[dict exists $port_chain $port] || [dict exists $taken_chains $chain]} {
        continue
    }
    set members [lindex $chains $chain]
    if {$reversed} {
        set members [lreverse $members]
    }
    dict set port_chain $port $members
    dict set taken_chains $chain 1
}

# 2-opt with the ends held, among each flip-flop's nearest neighbours
proc shorten_path {order {neighbour_count 8}} {
    set count [llength $order]
    if {$count < 4} {
        return $order
    }
    foreach name $order {
        set place($name) [flop_place $name]
    }
    foreach name $order {
        set near {}
        foreach other $order {
            if {$other ne $name} {
                lappend near [list [distance $place($name) $place($other)] $other]
            }
        }
        set nearest [lrange [lsort -real -index 0 $near] 0 [expr {$neighbour_count - 1}]]
        set near_of($name) [lmap item $nearest {lindex $item 1}]
    }
    set index 0
    foreach name $order {
        set at($name) $index
        incr index
    }

    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $count} {incr i} {
            set a [lindex $order [expr {$i - 1}]]
            set b [lindex $order $i]
            set ab [distance $place($a) $place($b)]
            foreach c $near_of($a) {
                set ac [distance $place($a) $place($c)]
                if {$ac >= $ab} {
                    break
                }
                set j $at($c)
                if {$j > $i && $j < $count - 1} {
                    set from $i
                    set to $j
                } elseif {$j < $i - 1} {
                    set from [expr {$j + 1}]
                    set to [expr {$i - 1}]
                } else {
                    continue
                }
                set d [lindex $order [expr {$j + 1}]]
                set gain [expr {$ab + [distance $place($c) $place($d)] - $ac \
                    - [distance $place($b) $place($d)]}]
                if {$gain > 1e-6} {
                    set order [lreplace $order $from $to {*}[lreverse [lrange $order $from $to]]]
                    for {set k $from} {$k <= $to} {incr k} {
                        set at([lindex $order $k]) $k
                    }
                    set improved 1
                    break
                }
            }
        }
    }
    return $order
}

# one lockup latch a chain at most
proc group_domains {members} {
    global flops
    set first [dict get $flops [lindex $members 0] domain]
    set leading {}
    set trailing {}
    foreach name $members {
        if {[dict get $flops $name domain] eq $first} {
            lappend leading $name
        } else {
            lappend trailing $name
        }
    }
    concat [shorten_path $leading] [shorten_path $trailing]
}

# no synchronizer's first stage at scan_out
proc move_first_stage {members} {
    global flops
    set last [expr {[llength $members] - 1}]
    set name [lindex $members $last]
    if {![is_first_stage $name]} {
        return $members
    }
    set domain [dict get $flops $name domain]
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        set other [lindex $members $i]
        if {[dict get $flops $other domain] eq $domain && ![is_first_stage $other]} {
            lset members $last $other
            lset members $i $name
            return $members
        }
    }
    fail "chain ending on $name has no flip-flop to trade places with"
}

dict for {port members} $port_chain {
    dict set port_chain $port [move_first_stage [group_domains $members]]
}

# constant on scan_out, with the buffers after it
proc remove_constant {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match TIE* [$master getName]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return
        }
        if {![is_buffer $master]} {
            fail "[$net getName] is driven by [plain_name $inst] ([$master getName]), not a constant"
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc place_between {inst a b} {
    global dbu
    set x [expr {([lindex $a 0] + [lindex $b 0]) / 2}]
    set y [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[plain_name $inst]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Stitch. The lockup latch takes the launching flip-flop's clock and is
# open while it is low. scan_out takes the last QN through an AND gate
# with scan_mode, so that it stays 0 outside scan mode, as in the RTL.
set lockups [dict create]
dict for {port members} $port_chain {
    set in_term [$block findBTerm "scan_in\[$port\]"]
    set out_term [$block findBTerm "scan_out\[$port\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $in_term connect $net
    }
    set previous ""
    foreach name $members {
        set flop [dict get $flops $name]
        set inst [dict get $flop inst]
        if {$previous ne "" && [dict get $flops $previous domain] ne [dict get $flop domain]} {
            set launch [dict get $flops $previous inst]
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$port"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${port}_q"]
            [$latch findITerm Q] connect $net
            place_between $latch [flop_place $previous] [flop_place $name]
            dict set lockups $name "scan_lockup_$port"
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        set previous $name
    }
    set constant [$out_term getNet]
    if {$constant ne "NULL"} {
        $out_term disconnect
        remove_constant $constant
    }
    set out_net [odb::dbNet_create $block "scan_out\[$port\]"]
    $out_term connect $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$port"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $out_net
    place_between $gate [flop_place $previous] [flop_place $previous]
}

# supplies of the new cells and of the swapped flip-flops
global_connect

# chain file and report
set out [open $chain_file w]
puts $out "# Scan chains of $design, written by flow/scan_stitch.tcl from $build/3_1_global.odb"
puts $out "# Position 1 takes scan_in and the last position drives scan_out. Every flip-flop"
puts $out "# inverts (QN only). lockup names the latch in front of the flip-flop's SI."
puts $out "# chain position instance domain arm lockup"
set wire_total 0.0
set table {}
dict for {port members} [lsort -stride 2 -integer -index 0 $port_chain] {
    set position 0
    set wire [distance [port_place "scan_in\[$port\]"] [flop_place [lindex $members 0]]]
    set arms {}
    set domains {}
    set previous ""
    foreach name $members {
        incr position
        set flop [dict get $flops $name]
        set lockup [expr {[dict exists $lockups $name] ? [dict get $lockups $name] : "-"}]
        puts $out "$port $position $name [dict get $flop domain] [dict get $flop arm] $lockup"
        dict set arms [dict get $flop arm] 1
        dict set domains [dict get $flop domain] 1
        if {$previous ne ""} {
            set wire [expr {$wire + [distance [flop_place $previous] [flop_place $name]]}]
        }
        set previous $name
    }
    set wire [expr {$wire + [distance [flop_place $previous] [port_place "scan_out\[$port\]"]]}]
    set wire_total [expr {$wire_total + $wire}]
    lappend table [format "%5d %7d %8d  %-18s %-9s %9.0f" $port [llength $members] \
        [expr {[dict size $domains] - 1}] [join [dict keys $arms] +] [join [dict keys $domains] +] $wire]
}
close $out

puts "scan_stitch: chain length lockups  arms               domains   wire (um)"
foreach line $table {
    puts "scan_stitch: $line"
}
set lengths [lmap {port members} $port_chain {llength $members}]
puts [format "scan_stitch: %d west and %d south-east flip-flops, %d + %d chains and one crossing (%d + %d)" \
    $west_count $east_count $west_chains $east_chains $west_rest $east_rest]
puts [format "scan_stitch: lengths %d to %d, %d lockup latches, %.0f um of scan wire by Manhattan distance" \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [dict size $lockups] $wire_total]

save_stage 3_1_stitch
