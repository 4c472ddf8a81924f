# Floorplan settings, read by the floorplan, macro, pin and placement stages
# and by the floorplan check

# outline
set utilization 0.53
set notch_width_share [expr {1.0 / 3}]
set notch_height_share 0.4
set core_margin 2.16
set outline_grid 0.54

# Macro halo, free of rows, and a keep-out strip beyond it in front of the
# pins, where global placement keeps its density under this many percent.
set macro_halo 1.08
set pin_keepout 3.24
set pin_keepout_density 10

# Tile buffer: two rows of four 16.72 x 42 um macros at the north end of the
# west arm, slot 0 on top. Columns 0 and 1 face each other across a channel of
# bank muxes and collars (MY on the left, R0 on the right), and so do
# columns 2 and 3; the two pairs stand back to back.
set tile_macro_width 16.72
set tile_macro_height 42.0
set tile_west_margin 5.4
set tile_channel 14.04
set tile_pair_gap 2.16

# Lanes 0 and 1 share the strip below the front end in the west arm, lanes 2
# and 3 the south-east arm, one above the other. The lane strip is this
# share of the height below the notch.
set lane_height_share 0.5
