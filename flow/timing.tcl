# Placed timing at the slow corner for one mode (TIMING_MODE), with reports
source flow/common.tcl

set mode $::env(TIMING_MODE)
set reports $build/reports
open_stage 3_2_detail constraints/$mode.sdc
set_layers
estimate_parasitics -placement

set prefix $reports/3_timing_$mode
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.txt
report_checks -unconstrained -path_delay max -group_path_count 20 > $prefix.unconstrained.txt
check_setup -verbose > $prefix.check_setup.txt

# The unit of a cell is the first level of its name (g_lane[n] for a lane).
proc unit_of {name} {
    regsub -all {\\} $name {} name
    if {[regexp {^(g_lane\[[0-9]+\])\.} $name -> lane]} {
        return $lane
    }
    if {[regexp {^([^./]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Setup slack by the unit of the endpoint, over the endpoints within a fifth
# of the clk period of failing: worst slack, how many, how many fail, TNS.
set window [expr {0.2 * [get_property [get_clocks clk] period]}]
set units [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $window] {
    set unit [unit_of [get_full_name [$path_end pin]]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 1e30 0 0 0.0 ""]
    }
    lassign [dict get $units $unit] worst count failing total path
    if {$slack < $worst} {
        set worst $slack
        set start [get_full_name [$path_end startpoint]]
        set path [list $start [get_full_name [$path_end pin]]]
    }
    incr count
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    dict set units $unit [list $worst $count $failing $total $path]
}

# cells, area and threshold mix, taps and end caps aside
set block [ord::get_db_block]
set cells 0
set area 0.0
set vts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [master_area $master]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr vts $vt
    }
}

set summary [open $prefix.summary.txt w]
puts $summary "mode $mode, slow corner, placed, estimated wires, ideal clocks"
puts $summary [format "cells %d (taps and end caps aside), cell area %.1f um2" $cells $area]
puts $summary [format "thresholds: RVT %d, LVT %d, SLVT %d (%.1f%% of cells)" [dict get $vts R] \
    [dict get $vts L] [dict get $vts SL] [expr {100.0 * [dict get $vts SL] / $cells}]]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps" [worst_slack -min]]
puts $summary ""
puts $summary [format "endpoints within %.0f ps of failing, by unit" $window]
puts $summary [format "%-14s %10s %9s %8s %10s" unit "worst ps" endpoints failing "TNS ps"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] worst count failing total
    puts $summary [format "%-14s %10.1f %9d %8d %10.1f" $unit $worst $count $failing $total]
}
puts $summary ""
puts $summary "worst path of each unit"
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] worst count failing total path
    puts $summary [format "%-14s %8.1f ps  %s -> %s" $unit $worst {*}$path]
}
close $summary
puts [read [open $prefix.summary.txt]]
