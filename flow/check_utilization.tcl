# Utilization of the L core: cells and macros over the core area inside the L
source flow/common.tcl
source flow/settings/floorplan.tcl

# A core under the floorplan's start, less two points, is larger than the
# area asks. The ceiling is our own: 70% leaves the rest of the rows to the
# clock tree, hold buffers and routing.
set checked_db $::env(CHECK_DB)
set floor_pct [expr {100 * $utilization - 2}]
set ceiling_pct [expr {[info exists ::env(UTILIZATION_MAX_PCT)] ? $::env(UTILIZATION_MAX_PCT) : 70.0}]
if {![file readable $checked_db]} {
    fail "cannot read $checked_db"
}
read_kit
read_db $checked_db

set shape [outline]
dict with shape {}
set core_area [polygon_area [l_outline $width $height $notch_x $notch_y $core_margin]]
# Fill and decap cells only occupy what is left over after routing, so they
# are not counted, as in the placement figures of sign-off.
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        continue
    }
    set used [expr {$used + [master_area $master]}]
}
if {$core_area <= 0 || $used <= 0} {
    fail "no core or no cells in $checked_db"
}

set share [expr {100.0 * $used / $core_area}]
puts [format "FIGURE l_core_utilization_pct %.2f" $share]
puts [format "check_utilization: %.1f um2 of cells and macros in %.1f um2 of L core, allowed %.0f%% to %.0f%%, in %s" \
    $used $core_area $floor_pct $ceiling_pct $checked_db]
if {$share < $floor_pct || $share > $ceiling_pct} {
    fail "utilization outside $floor_pct% to $ceiling_pct%"
}
