# Fault for the shift views' timing check: the shift view of the final block
# at the slow corner written from the shift constraints as they stand, with
# scan_en held at 1 by case analysis (flow/views.tcl leaves that out), and
# without the ports' driving cell, into FAULT_LIB_OUT. The view is not
# derated; the check must fail it for want of scan_en's arcs.
source flow/common.tcl
read_kit slow
read_db $build/final.odb
set ::clock_tree_built 1
rename set_driving_cell fault_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/shift.sdc
rename set_driving_cell {}
rename fault_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $build/final_slow.spef
write_timing_model -library_name ${design}_shift_held -cell_name $design $::env(FAULT_LIB_OUT)
