# Clock trees, then setup and hold repair in every mode at both corners
source flow/common.tcl
source flow/settings/scenes.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

open_scenes 3_2_detail
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# The builder would give the macros a tree of their own, clocked well ahead
# of the registers, and every macro input would then need hold buffers. Their
# clock pins stay off the net while the tree is built.
set macro_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
            dict lappend macro_pins $inst [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "cts: [dict size $macro_pins] macros off the clock net"

clock_tree_synthesis -max_skew $clock_max_skew -buf_list $clock_buffers

# Leaf buffers of a clock net: buffers behind it, through buffers only,
# that drive register clock pins.
proc leaf_buffers {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            set drives_registers 0
            foreach load [$out getITerms] {
                if {[[[$load getInst] getMaster] isSequential]} {
                    set drives_registers 1
                    break
                }
            }
            if {$drives_registers} {
                lappend leaves $inst
            }
            lappend pending $out
        }
    }
    return $leaves
}

proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each macro gets a leaf buffer of its own, a twin of the nearest leaf of
# the register tree, so that the macro is clocked with the registers around
# it. The twin stands by its macro, since a long wire behind it would blunt
# the edge at the macro's clock pin, and a repeater by the nearest leaf
# drives the wire between them. The feed net then carries no long wire,
# which would make its own registers late.
set leaves [dict create]
set twins [dict create]
set dbu [$block getDbUnitsPerMicron]
dict for {inst pins} $macro_pins {
    lassign [lindex $pins 0] iterm root
    if {![dict exists $leaves $root]} {
        dict set leaves $root [leaf_buffers [$block findNet $root]]
    }
    lassign [center_of [$iterm getBBox]] x y
    set nearest ""
    set best 1e30
    foreach leaf [dict get $leaves $root] {
        lassign [center_of [$leaf getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        fail "no leaf of the $root tree for [$inst getName]"
    }
    set feed [[$nearest findITerm A] getNet]
    set loads {}
    foreach pin $pins {
        lassign $pin iterm
        $iterm connect $feed
        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
    set twin [insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins $loads \
        -buffer_name macro_clock -net_name macro_clock]
    lassign [$nearest getLocation] leaf_x leaf_y
    set repeater [insert_buffer -buffer_cell [lindex $twin_repeaters end] \
        -load_pins [get_pins [get_full_name $twin]/A] \
        -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
        -buffer_name macro_clock_feed -net_name macro_clock_feed]
    dict set twins $twin [list [lindex $loads 0] $repeater]
    puts [format "cts: %s on a twin of %s, %.1f um away" [$inst getName] [$nearest getName] \
        [expr {$best / double($dbu)}]]
}

# The twin and its repeater are sized together to bring the macro nearest
# the registers' mean arrival at the slow corner.
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Twin sizes whose edge at the macro is slower than the tree's own leaves
# are passed over; if every size is, the sharpest is taken.
proc size_twin {twin repeater load} {
    global clock_buffers twin_repeaters mean_arrival twin_max_slew
    set best {}
    set best_gap 1e30
    set sharpest {}
    set sharpest_slew 1e30
    foreach feed_cell $twin_repeaters {
        replace_cell $repeater $feed_cell
        foreach cell $clock_buffers {
            replace_cell $twin $cell
            set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
            set gap [expr {[get_property $load arrival_max_rise] - $mean_arrival}]
            if {$slew < $sharpest_slew} {
                set sharpest_slew $slew
                set sharpest [list $feed_cell $cell $gap]
            }
            if {$slew <= $twin_max_slew && abs($gap) < abs($best_gap)} {
                set best_gap $gap
                set best [list $feed_cell $cell $gap]
            }
        }
    }
    if {![llength $best]} {
        set best $sharpest
    }
    lassign $best feed_cell cell
    replace_cell $repeater $feed_cell
    replace_cell $twin $cell
    return $best
}

# A macro that is still late takes its feed one level up the tree, as long
# as that brings it nearer the mean. The repeater then moves by the driver
# of the old feed, which is a load of the new one.
dict for {twin parts} $twins {
    lassign $parts load repeater
    set sizes [size_twin $twin $repeater $load]
    set gap [lindex $sizes end]
    set head [$block findInst [get_full_name $repeater]]
    set input [$head findITerm A]
    set levels 0
    while {$gap > $twin_tolerance} {
        set feed [$input getNet]
        set driver ""
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            break
        }
        set place [$head getLocation]
        $input disconnect
        $input connect [[$driver findITerm A] getNet]
        $head setLocation {*}[$driver getLocation]
        estimate_parasitics -placement
        set upper [size_twin $twin $repeater $load]
        if {abs([lindex $upper end]) >= abs($gap)} {
            $input disconnect
            $input connect $feed
            $head setLocation {*}$place
            lassign $sizes feed_cell cell
            replace_cell $repeater $feed_cell
            replace_cell $twin $cell
            estimate_parasitics -placement
            break
        }
        set sizes $upper
        set gap [lindex $sizes end]
        incr levels
    }
    set_dont_touch $twin
    set_dont_touch $repeater
    puts [format "cts: %s is %s behind %s, %d levels up, %+.1f ps from the registers' mean of %.1f ps" \
        [get_full_name $twin] [lindex $sizes 1] [lindex $sizes 0] $levels $gap $mean_arrival]
}

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew -digits 1

# Ports under case analysis keep all their loads without -case_ports.
repair_design -case_ports
repair_test_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# A hold buffer in front of the tile-buffer macros can drive write data to
# both slots, 70 um apart, and miss the slew limit. Design-rule repair
# sizes it up, and a second hold pass restores what that took.
repair_design -case_ports
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes 4_1_cts "clock trees built, placement estimates"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/4_1_cts_electrical.txt
report_cts -out_file $build/reports/4_1_cts_tree.txt

save_stage 4_1_cts
