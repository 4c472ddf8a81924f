# Pin settings

# layers of the pin shapes, by the direction of the edge's tracks
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_avoidance 5.4

# Pin groups: the ports that match the patterns go on one side, between two
# shares of that edge's length. The north edge is that of the west arm.
set pin_groups {
    pixel   left    0.0 1.0 {clk rst_n s_axis_pix_*}
    output  bottom  0.5 1.0 {m_axis_enc_*}
    config  bottom  0.0 0.5 {hclk ahb_*}
    test    top     0.0 1.0 {tck tms tdi tdo trst_n scan_en scan_mode scan_in* scan_out*}
}
