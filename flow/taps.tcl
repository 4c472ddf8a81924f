# Tap and end-cap cells, rows cut around the macros' halos
source flow/common.tcl
source flow/settings/floorplan.tcl

read_kit
read_db $build/2_3_pins.odb

# The kit's tap cell also serves as end cap. Taps stand 25 um apart, inside
# the 30 um that every cell may lie from a tap of its well.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_4_taps
