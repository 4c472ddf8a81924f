# Global routing on M2 to M7, repair on the global routes, antenna check
source flow/common.tcl
source flow/settings/scenes.tcl
source flow/settings/route.tcl

set ::clock_tree_built 1
open_scenes 4_1_cts
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# The macros' pins stand in a column at one edge, 24 nm from the ends of
# the macros' own M4 supply stripes, so a via dropped onto a pin breaks
# spacing to them and the pins must be reached by M4 from the side. Where
# an M5 strap runs close beside a column without covering it, the router
# drops vias there all the same (468 markers at lane 1's context macro),
# so an M5 blockage fills the gap between the column and the strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($pin_strap_reach * $dbu)}]
set stripe_gap [expr {round($pin_stripe_gap * $dbu)}]
set clearance [expr {round($strap_clearance * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $m5} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set left 1e12
    set right -1e12
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} {
            set left [expr {min($left, [[$iterm getBBox] xMin])}]
            set right [expr {max($right, [[$iterm getBBox] xMax])}]
        }
    }
    set box [$inst getBBox]
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$y1 < [$box yMin] || $y0 > [$box yMax]} {
            continue
        }
        set gap ""
        if {$x0 > $right && $x0 - $right < $reach} {
            set gap [list [expr {$left - $stripe_gap}] [expr {$x0 - $clearance}]]
        } elseif {$x1 < $left && $left - $x1 < $reach} {
            set gap [list [expr {$x1 + $clearance}] [expr {$right + $stripe_gap}]]
        }
        if {$gap ne ""} {
            lassign $gap gap_x0 gap_x1
            odb::dbObstruction_create $block $m5 $gap_x0 [$box yMin] $gap_x1 [$box yMax]
            puts [format "global_route: M5 blockage between the pins of %s and a strap, %.3f um wide" \
                [$inst getName] [expr {double($gap_x1 - $gap_x0) / $dbu}]]
        }
    }
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The route must end without overflow, so no -allow_congestion.
global_route -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes 5_1_grt_routed "global routes, before repair"

global_route -start_incremental
repair_design -case_ports
repair_test_nets
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_repaired.rpt
check_placement

# Repair's incremental routes reroute only the nets it changed, and leave
# the edges over capacity that they found, so the design is routed again in
# full. Where edges stay over capacity, the cells around them are spread
# and the design is routed again (relief). The router keeps the last
# route's markers when a route makes none, so they are cleared before each
# route, and a report without a marker means no edge over capacity.
proc route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category eq "NULL" || $category eq ""} {
        return 0
    }
    $category getMarkerCount
}
# The boxes of the edges over capacity after a route that began with no
# markers: the route's markers and its report must agree.
proc congestion_boxes {report} {
    set markers [route_markers]
    set text ""
    if {[file exists $report]} {
        set file [open $report]
        set text [read $file]
        close $file
    } elseif {$markers > 0} {
        fail "$markers edges over capacity, but no report $report"
    }
    set boxes {}
    set pattern {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)}
    foreach {all x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    if {[llength $boxes] != $markers || [regexp -all {violation type} $text] != $markers} {
        fail "$report: [llength $boxes] boxes for $markers markers"
    }
    return $boxes
}
proc clear_route_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL" && $category ne ""} {
        odb::dbMarkerCategory_destroy $category
    }
}
clear_route_markers
set report $build/reports/5_1_grt_congestion_rerouted.rpt
file delete -force $report
global_route -congestion_report_file $report
set round 0
while {[llength [set hot [congestion_boxes $report]]]} {
    if {$round == $relief_rounds} {
        fail "[llength $hot] gcell edges over capacity after $relief_rounds relief rounds"
    }
    incr round
    set reach [expr {round($relief_reach * $dbu)}]
    set spread {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
            continue
        }
        set cell [$inst getBBox]
        foreach box $hot {
            lassign $box x0 y0 x1 y1
            if {[$cell xMax] > round($x0 * $dbu) - $reach && [$cell xMin] < round($x1 * $dbu) + $reach
                    && [$cell yMax] > round($y0 * $dbu) - $reach && [$cell yMin] < round($y1 * $dbu) + $reach} {
                lappend spread [sta::find_instance [$inst getName]]
                break
            }
        }
    }
    puts "global_route: relief round $round, [llength $hot] gcell edges over capacity, [llength $spread] cells spread"
    set_placement_padding -instances $spread -left $relief_padding -right $relief_padding
    detailed_placement
    clear_route_markers
    set report $build/reports/5_1_grt_congestion_relief$round.rpt
    file delete -force $report
    global_route -congestion_report_file $report
}
puts "global_route: no gcell edge over capacity after $round relief rounds"
check_placement

# Antennas: the kit's LEF gives no layer an antenna rule and the kit has no
# diode cell, so on this kit there is nothing to check or repair, and the
# log says so. Should rules appear, the stage stops on any violation.
set ruled {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        lappend ruled [$layer getName]
    }
}
if {[llength $ruled]} {
    set antenna_nets [check_antennas -report_file $build/reports/5_1_grt_antenna.txt]
    if {$antenna_nets > 0} {
        fail "$antenna_nets nets break antenna rules on [join $ruled {, }]"
    }
} else {
    puts "global_route: no layer has an antenna rule, so antennas are neither checked nor repaired"
}

estimate_parasitics -global_routing
report_scenes 5_1_grt "global routes, repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/5_1_grt_electrical.txt

save_stage 5_1_grt
