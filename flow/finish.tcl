# Fill, supply connections, final checks and the hand-off views
source flow/common.tcl
source flow/settings/scenes.tcl
source flow/settings/route.tcl

# The routed stage, or the ECO's when it has run
set routed [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "5_2_route"}]
set ::clock_tree_built 1
open_scenes $routed

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/reports/6_final_grid_$net.txt
}

# Sign-off allows no routing marker, and an ECO can leave some.
file delete -force $build/reports/6_final_drc.rpt
drt::check_drc -output_file $build/reports/6_final_drc.rpt
set report [open $build/reports/6_final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "finish: $markers routing markers"
if {$markers > 0} {
    fail "$markers routing markers, see $build/reports/6_final_drc.rpt"
}

# Views first, since extraction drops the router's patches. Fill, decaps
# and taps have no logic and stay out of the netlist.
write_db $build/final.odb.tmp
write_def $build/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final.v
file rename -force $build/final.odb.tmp $build/final.odb

# The kit has one set of extraction rules, so the slow and the fast SPEF
# come from the same extraction.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final_slow.spef
file copy -force $build/final_slow.spef $build/final_fast.spef
read_spef $build/final_slow.spef

report_scenes 6_final "final, extracted wires"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/6_final_electrical.txt
report_wire_length -summary -detailed_route
