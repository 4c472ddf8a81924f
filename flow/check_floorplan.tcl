# Holds the placed design and the flow's settings to the floorplan targets:
# utilization of the L core, macro halos and pin keep-outs, macro places and
# orientations, pin sides, nothing on the notch, and routing layers.
# Prints one line per finding and exits 1 if any target is missed.
source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/pins.tcl
source flow/settings/grid.tcl

set checked_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_2_detail.odb"}]
read_kit
read_db $checked_db

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shape [outline]
dict with shape {}
set failures 0
set tolerance 0.01

proc fail_check {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass_check {message} {
    puts "ok   $message"
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

# side of a macro that holds its signal pins: W, E, S or N
proc pin_side {inst} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        lassign [box_um $box] px0 py0 px1 py1
        set gaps [dict create W [expr {$px0 - $x0}] E [expr {$x1 - $px1}] \
            S [expr {$py0 - $y0}] N [expr {$y1 - $py1}]]
        set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        dict incr sides $side
    }
    if {[dict size $sides] != 1} {
        return mixed
    }
    lindex [dict keys $sides] 0
}

# Utilization of the L core: the settings' start, the floorplan's start with
# the synthesized cells after scan, and the placed design.
if {abs($utilization - 0.53) > 1e-9} {
    fail_check "settings: starting utilization is $utilization, not 0.53"
}
set core [l_outline $width $height $notch_x $notch_y $core_margin]
set core_area [polygon_area $core]
set synthesized {}
set netlist [open $build/1_synth.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+[A-Za-z0-9_]+\s+\\?(\S+)\s+\($} $line -> name]} {
        dict set synthesized $name 1
    }
}
close $netlist
set start_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set area [master_area [$inst getMaster]]
    set placed_area [expr {$placed_area + $area}]
    if {[dict exists $synthesized [string map {\\ {}} [$inst getName]]]} {
        set start_area [expr {$start_area + $area}]
    }
}
set start [expr {$start_area / $core_area}]
set placed [expr {$placed_area / $core_area}]
set message [format "utilization of the L core (%.1f um2): %.1f%% at the start, %.1f%% placed" \
    $core_area [expr {100 * $start}] [expr {100 * $placed}]]
if {abs($start - $utilization) > 0.02} {
    fail_check "$message; the start is off $utilization by more than 2 points"
} else {
    pass_check $message
}

# notch: W/3 by 0.4H at the north-east corner
set notch_width [expr {$width - $notch_x}]
set notch_height [expr {$height - $notch_y}]
if {$notch_width < $notch_width_share * $width - $tolerance
        || $notch_width > $notch_width_share * $width + $outline_grid
        || $notch_height < $notch_height_share * $height - $tolerance
        || $notch_height > $notch_height_share * $height + $outline_grid} {
    fail_check [format "notch %.2f by %.2f um on a %.2f by %.2f um box is not W/3 by 0.4H" \
        $notch_width $notch_height $width $height]
} else {
    pass_check [format "outline %.2f by %.2f um, notch %.2f by %.2f um" \
        $width $height $notch_width $notch_height]
}

# nothing placed on the notch
set notch [list $notch_x $notch_y $width $height]
set on_notch 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $notch]} {
        incr on_notch
    }
}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $notch]} {
        incr on_notch
    }
}
if {$on_notch} {
    fail_check "$on_notch cells or rows lie on the notch"
} else {
    pass_check "no cell or row on the notch"
}

# Macros: halos free of rows, a soft blockage in front of the pins, the
# tile buffer's rows and columns, and the context macros on their lane edge.
set keepouts {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        lappend keepouts [box_um [$blockage getBBox]]
    }
}

# At least half of each keep-out strip stays free for hold buffers.
set keepout_free_share 0.5
set cell_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lappend cell_boxes [box_um [$inst getBBox]]
    }
}
proc used_share {strip} {
    global cell_boxes
    lassign $strip sx0 sy0 sx1 sy1
    set used 0.0
    foreach box $cell_boxes {
        lassign $box x0 y0 x1 y1
        set w [expr {min($x1, $sx1) - max($x0, $sx0)}]
        set h [expr {min($y1, $sy1) - max($y0, $sy0)}]
        if {$w > 0 && $h > 0} {
            set used [expr {$used + $w * $h}]
        }
    }
    expr {$used / (($sx1 - $sx0) * ($sy1 - $sy0))}
}
set tile_count 0
set ctx_count 0
set keepout_use {0}
set tile_box [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set orientation [$inst getOrient]
    set side [pin_side $inst]

    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail_check "$name is not fixed"
    }
    set halo [list [expr {$x0 - $macro_halo + $tolerance}] [expr {$y0 - $macro_halo + $tolerance}] \
        [expr {$x1 + $macro_halo - $tolerance}] [expr {$y1 + $macro_halo - $tolerance}]]
    foreach row [$block getRows] {
        if {[overlaps [box_um [$row getBBox]] $halo]} {
            fail_check "$name: a row reaches into its halo"
            break
        }
    }
    switch $side {
        W { set strip [list [expr {$x0 - $macro_halo - $pin_keepout}] $y0 [expr {$x0 - $macro_halo}] $y1] }
        E { set strip [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $macro_halo + $pin_keepout}] $y1] }
        default {
            fail_check "$name: its pins are not on one side ($side)"
            continue
        }
    }
    set covered 0
    foreach blockage $keepouts {
        lassign $blockage bx0 by0 bx1 by1
        lassign $strip sx0 sy0 sx1 sy1
        if {$bx0 <= $sx0 + $tolerance && $bx1 >= $sx1 - $tolerance
                && $by0 <= $sy0 + $tolerance && $by1 >= $sy1 - $tolerance} {
            set covered 1
        }
    }
    if {!$covered} {
        fail_check "$name: no keep-out in front of its pins on the $side side"
    }
    set used [used_share $strip]
    if {$used > 1 - $keepout_free_share} {
        fail_check [format "%s: cells take %.0f%% of the keep-out in front of its pins" $name [expr {100 * $used}]]
    }
    lappend keepout_use $used

    if {[$master getName] eq "fakeram_256x64"} {
        incr tile_count
        if {![regexp {u_mem_s([01])b([0-3])} $name -> slot bank]} {
            fail_check "$name: no slot and bank in its path"
            continue
        }
        dict set tile_box $slot $bank $box
        set wanted [expr {$bank % 2 == 0 ? "MY" : "R0"}]
        set facing [expr {$bank % 2 == 0 ? "E" : "W"}]
        if {$orientation ne $wanted || $side ne $facing} {
            fail_check "$name: bank $bank is $orientation with pins $side, not $wanted with pins $facing"
        }
        if {$x1 > $notch_x - $core_margin + $tolerance || $y0 < $notch_y / 2} {
            fail_check "$name: not in the north of the west arm"
        }
    } else {
        incr ctx_count
        if {![regexp {g_lane\[([0-3])\]} $name -> lane]} {
            fail_check "$name: no lane in its path"
            continue
        }
        # flush within the two sites that the placer's track snap may leave
        set flush 0.108
        set touching {}
        if {abs($x0 - $core_margin) < $flush} { lappend touching W }
        if {abs($x1 - ($width - $core_margin)) < $flush} { lappend touching E }
        if {abs($y0 - $core_margin) < $flush} { lappend touching S }
        if {![llength $touching]} {
            fail_check "$name: not flush with a core edge"
        } elseif {$side in $touching} {
            fail_check "$name: its pins face the core edge, not the lane"
        }
        set arm [expr {$lane < 2 ? "west" : "south-east"}]
        set in_arm [expr {$lane < 2 ? $x1 <= $notch_x + $tolerance : $x0 >= $notch_x - $tolerance}]
        if {!$in_arm || $y1 > $notch_y + $tolerance} {
            fail_check "$name: lane $lane's context macro is not in the south of the $arm arm"
        }
    }
}
if {$tile_count != 8 || $ctx_count != 4} {
    fail_check "found $tile_count tile-buffer and $ctx_count context macros, not 8 and 4"
}
foreach slot {0 1} {
    foreach bank {0 1 2 3} {
        if {![dict exists $tile_box $slot $bank]} {
            fail_check "tile-buffer macro of slot $slot, bank $bank is missing"
        }
    }
}
if {[dict size $tile_box] == 2} {
    for {set bank 0} {$bank < 4} {incr bank} {
        lassign [dict get $tile_box 0 $bank] ax0 ay0
        lassign [dict get $tile_box 1 $bank] bx0 by0
        if {abs($ax0 - $bx0) > $tolerance || $ay0 <= $by0} {
            fail_check "bank $bank: slot 0 is not above slot 1 in one column"
        }
        if {$bank > 0} {
            lassign [dict get $tile_box 0 [expr {$bank - 1}]] px0
            if {$px0 >= $ax0} {
                fail_check "bank $bank: columns are not in bank order from the west"
            }
        }
    }
}
pass_check [format "checked %d tile-buffer and %d context macros, keep-outs at most %.0f%% taken" \
    $tile_count $ctx_count [expr {100 * [tcl::mathfunc::max {*}$keepout_use]}]]

# Pins: on their group's side and stretch, on the die edge, none on the notch.
set top_level [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
set edge_end [dict create left $height right $notch_y bottom $width top $notch_x]
set pin_count 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {group group_side from to patterns} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $group_side
                set begin [expr {$from * [dict get $edge_end $side]}]
                set end [expr {$to * [dict get $edge_end $side]}]
                break
            }
        }
        if {$side ne ""} {
            break
        }
    }
    if {$side eq ""} {
        fail_check "port $name is in no pin group"
        continue
    }
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            incr pin_count
            lassign [box_um $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            set cx [expr {($x0 + $x1) / 2}]
            set cy [expr {($y0 + $y1) / 2}]
            switch $side {
                left   { set ok [expr {$x0 < $tolerance && $cy >= $begin && $cy <= $end}] }
                bottom { set ok [expr {$y0 < $tolerance && $cx >= $begin && $cx <= $end}] }
                top    { set ok [expr {$y1 > $height - $tolerance && $cx >= $begin && $cx <= $end}] }
                right  { set ok [expr {$x1 > $width - $tolerance && $cy >= $begin && $cy <= $end}] }
            }
            if {!$ok} {
                fail_check [format "pin %s at (%.2f, %.2f) is not on the %s edge between %.1f and %.1f um" \
                    $name $cx $cy $side $begin $end]
            }
            set on_notch_edge [expr {($x1 > $notch_x - $tolerance && $y1 > $notch_y - $tolerance)}]
            if {$on_notch_edge} {
                fail_check [format "pin %s at (%.2f, %.2f) is on the notch" $name $cx $cy]
            }
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail_check "pin $name is on $layer, above $top_signal_layer"
            }
        }
    }
}
pass_check "checked $pin_count pin shapes against their sides"

# Routing layers: signals up to M7 as the specification's limit, and M8 and
# M9 for power only.
set limits [open signoff/musanze_enc.limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limit_text -> limit_top]} {
    fail_check "the limits give no top_layer"
} elseif {$limit_top ne $top_signal_layer} {
    fail_check "settings: top signal layer $top_signal_layer, the limit is $limit_top"
}
if {![regexp {^M[0-9]+-(M[0-9]+)$} $signal_layers -> highest] || $highest ne $top_signal_layer} {
    fail_check "settings: signal layers $signal_layers end above $top_signal_layer"
}
set signal_above 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} {
            continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr signal_above
            break
        }
    }
}
if {$signal_above} {
    fail_check "$signal_above signal nets have wires above $top_signal_layer"
}
foreach net_name {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M1 M2 M5 M6 M8 M9} {
        if {![dict exists $layers $layer]} {
            fail_check "$net_name has no straps or rails on $layer"
        }
    }
}
pass_check "signals on $signal_layers, power mesh on M8 and M9"

if {$failures} {
    puts "check_floorplan: $failures targets missed on $checked_db"
    exit 1
}
puts "check_floorplan: all targets met on $checked_db"
