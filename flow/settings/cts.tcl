# Clock tree and repair settings, times in ps

# The skew bound covers the tree and the builder's reserve for routing.
# After routing, 30 ps left 48 ps of skew on extracted wires and 20 left 43,
# for 11 ps more insertion and 22 ps less setup slack. LVT buffers keep the
# insertion of clk near 320 ps at the slow corner, where RVT ones gave 360.
set clock_max_skew 20
set clock_buffers {
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set clock_wire_layer M5

# Clock pins of the tile-buffer and context macros. A macro may be clocked
# this late against the registers' mean before its own leaf buffer is fed
# from a level higher up the tree, and its clock edge may be this slow at
# the slow corner, about the slowest at a register. Both in ps.
set macro_clock_pins {clk wclk rclk}
set twin_tolerance 10
set twin_max_slew 45

# sizes of the repeater that drives the wire to a macro's leaf buffer
set twin_repeaters {
    BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L
}

# Repair after the tree, on placement estimates. The setup margin covers
# what global routing takes from the estimates, the hold margin the step
# from estimates to extracted wires at the fast corner.
set setup_margin 15
set hold_margin 15
