# Hold between clk and hclk if one capture cycle pulsed both
source flow/common.tcl

set checked_db $::env(CHECK_DB)
if {![file readable $checked_db]} {
    fail "cannot read $checked_db"
}
# CHECK_CORNER is slow or fast; CLOCK_SPEF then holds that corner's
# parasitics.
set corner slow
if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne ""} {
    set corner $::env(CHECK_CORNER)
}
read_kit $corner
read_db $checked_db

# Capture on the tester: scan_mode high, scan_en low, and clk and hclk as
# two clocks with the same edges, so that the crossings between them are
# timed as synchronous paths. No mode of the sign-off times them this way.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_groups -asynchronous -group {clk hclk} -group tck
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_wire_values
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file readable $::env(CLOCK_SPEF)]} {
        fail "cannot read $::env(CLOCK_SPEF)"
    }
    read_spef $::env(CLOCK_SPEF)
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
set_propagated_clock [all_clocks]

# worst hold slack and failing endpoints in each direction
foreach {from to} {hclk clk clk hclk} {
    set worst ""
    set failing 0
    foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr failing
        }
    }
    if {$worst eq ""} {
        fail "no timed path from $from to $to"
    }
    puts [format "FIGURE capture_hold_%s_to_%s_%s_ps %.1f" $from $to $corner $worst]
    puts [format "check_capture: %s to %s at the %s corner, worst hold slack %.1f ps, %d endpoints below 0, wires %s" \
        $from $to $corner $worst $failing $wires]
}
puts "check_capture: the test rule pulses one of the two clocks in each capture cycle whatever these slacks are"
