# Port buffers, design-rule and setup repair, detailed placement
source flow/common.tcl
source flow/settings/place.tcl

open_stage 3_1_stitch
set_layers

# The pin keep-outs have done their work in global placement. They become
# soft here, since the legalizer refuses the tap and end-cap cells that
# stand under any other blockage, and hold buffers may use them later. DEF
# allows a blockage to be soft or partial, not both.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
        $blockage setSoft
    }
}

estimate_parasitics -placement

# Sign-off wants a buffer on every switching port.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# scan_en has case analysis in every mode, and would keep all its loads
# without -case_ports.
repair_design -case_ports

if {$repair_setup} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin
}

detailed_placement
improve_placement
check_placement

save_stage 3_2_detail
