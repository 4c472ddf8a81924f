# Detailed routing on the global routes, then timing on extracted wires
source flow/common.tcl
source flow/settings/scenes.tcl
source flow/settings/route.tcl

set ::clock_tree_built 1
open_scenes 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
file delete -force $build/reports/5_2_route_drc.rpt

detailed_route -output_drc $build/reports/5_2_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer -verbose 1

# The blockages beside the macro pin columns only steered the router, and
# the checker counts them against the straps, so they go before the views.
# They are told from the notch's blockage by their width, under the reach.
set m5 [[ord::get_db_tech] findLayer M5]
set narrow [expr {round($pin_strap_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction getInstance] eq "NULL" && [$box getTechLayer] eq $m5 && [$box getDX] < $narrow} {
        odb::dbObstruction_destroy $obstruction
    }
}
save_stage 5_2_route

# Extraction drops the router's patches, so it comes after the views.
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_scenes 5_2_route "detailed routes, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/5_2_route_electrical.txt
report_wire_length -summary -detailed_route

# Sign-off allows no marker, so a route that leaves some stops the flow
# here, with its database and reports kept for a look.
set report [open $build/reports/5_2_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "detail_route: $markers routing markers"
if {$markers > 0} {
    fail "$markers routing markers, see $build/reports/5_2_route_drc.rpt"
}
