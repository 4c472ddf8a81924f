// Musanze-ENC top level
module musanze_enc #(
    parameter int LANES = 4
) (
    // core clock and reset
    input  logic        clk,
    input  logic        rst_n,

    // pixel input stream
    input  logic [63:0] s_axis_pix_tdata,
    input  logic        s_axis_pix_tvalid,
    output logic        s_axis_pix_tready,
    input  logic        s_axis_pix_tlast,
    input  logic        s_axis_pix_tuser,

    // coded output stream
    output logic [63:0] m_axis_enc_tdata,
    output logic        m_axis_enc_tvalid,
    input  logic        m_axis_enc_tready,
    output logic        m_axis_enc_tlast,

    // configuration slave
    input  logic        hclk,
    input  logic        ahb_hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,

    // test access port
    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    input  logic        trst_n,

    // scan
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // reset and BIST hold
    logic core_rst;
    logic core_rst_early;
    logic dp_rst;
    logic port_rst;
    logic bist_sel;
    logic bist_sel_next;

    reset_sync u_rst_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_out   (core_rst),
        .rst_early (core_rst_early)
    );

    // BIST select takes the macros and holds the datapath in reset
    assign dp_rst = core_rst | bist_sel;

    // The stream ports' flags clear one edge before the datapath takes either
    // reset and leave it with the datapath.
    assign port_rst = core_rst_early | bist_sel | bist_sel_next;

    // No stream port completes a transfer at an edge at which the datapath
    // behind it takes a reset, the core's or BIST's (interface, Pixel input
    // and Coded output). Scan mode drives the reset from the pin and is not
    // judged.
    assert property (@(posedge clk) disable iff (scan_mode !== 1'b0)
        !(dp_rst === 1'b1 && s_axis_pix_tvalid === 1'b1 && s_axis_pix_tready === 1'b1))
        else $error("s_axis_pix took a beat at a clk edge at which the datapath takes a reset");
    assert property (@(posedge clk) disable iff (scan_mode !== 1'b0)
        !(dp_rst === 1'b1 && m_axis_enc_tvalid === 1'b1 && m_axis_enc_tready === 1'b1))
        else $error("m_axis_enc gave a beat at a clk edge at which the datapath takes a reset");

    // memory BIST broadcast
    logic        bist_we;
    logic        bist_re;
    logic        bist_val;
    logic        bist_ckb;
    logic        bist_clr;
    logic [7:0]  bist_addr;
    logic [11:0] bist_fail;
    logic [11:0] bist_result;
    logic        bist_req_tck;
    logic        bist_done;

    // configuration and counters
    logic       cfg_enable;
    logic       tile_sent;
    logic       input_error;
    logic [2:0] bins_coded;

    // input to tile buffer
    logic        wr_en;
    logic        wr_slot;
    logic        wr_row_odd;
    logic [7:0]  wr_addr;
    logic [63:0] wr_data_even;
    logic [63:0] wr_data_odd;
    logic        tile_valid;
    logic        tile_slot;
    logic        tile_frame;
    logic [1:0]  slot_free;

    // tile buffer reads
    logic             rd_slot;
    logic [3:0]       rd_en;
    logic [3:0][7:0]  rd_addr;
    logic [3:0][63:0] rd_data;

    // lanes and front end
    logic [LANES-1:0]            head_valid;
    logic [LANES-1:0]            head_first;
    logic [LANES-1:0]            head_frame;
    logic [LANES-1:0]            rd_req;
    logic [LANES-1:0]            rd_gnt;
    logic [LANES-1:0]            pix_valid;
    logic [LANES-1:0][15:0]      pix_value;
    logic [LANES-1:0][3:0][15:0] pix_nb;
    logic [LANES-1:0][2:0]       pix_step;
    logic [LANES-1:0]            pix_first;
    logic [LANES-1:0]            pix_last;
    logic [LANES-1:0]            pix_frame;

    // lanes to packer
    logic [LANES-1:0]       chunk_valid;
    logic [LANES-1:0]       chunk_eot;
    logic [1:0]             chunk_sel;
    logic [LANES-1:0][63:0] chunk_data;
    logic [LANES-1:0]       chunk_pop;
    logic [LANES-1:0]       bin_fire;

    // scan outputs are stitched in the layout
    assign scan_out = '0;

    pix_in u_pix_in (
        .clk               (clk),
        .rst               (dp_rst),
        .port_rst          (port_rst),
        .s_axis_pix_tdata  (s_axis_pix_tdata),
        .s_axis_pix_tvalid (s_axis_pix_tvalid),
        .s_axis_pix_tready (s_axis_pix_tready),
        .s_axis_pix_tlast  (s_axis_pix_tlast),
        .s_axis_pix_tuser  (s_axis_pix_tuser),
        .cfg_enable        (cfg_enable),
        .wr_en             (wr_en),
        .wr_slot           (wr_slot),
        .wr_row_odd        (wr_row_odd),
        .wr_addr           (wr_addr),
        .wr_data_even      (wr_data_even),
        .wr_data_odd       (wr_data_odd),
        .tile_valid        (tile_valid),
        .tile_slot         (tile_slot),
        .tile_frame        (tile_frame),
        .slot_free         (slot_free),
        .input_error       (input_error)
    );

    tile_buf u_tile_buf (
        .clk          (clk),
        .rst          (dp_rst),
        .wr_en        (wr_en),
        .wr_slot      (wr_slot),
        .wr_row_odd   (wr_row_odd),
        .wr_addr      (wr_addr),
        .wr_data_even (wr_data_even),
        .wr_data_odd  (wr_data_odd),
        .rd_slot      (rd_slot),
        .rd_en        (rd_en),
        .rd_addr      (rd_addr),
        .rd_data      (rd_data),
        .bist_sel     (bist_sel),
        .bist_we      (bist_we),
        .bist_re      (bist_re),
        .bist_val     (bist_val),
        .bist_ckb     (bist_ckb),
        .bist_clr     (bist_clr),
        .bist_addr    (bist_addr),
        .bist_fail    (bist_fail[7:0])
    );

    // FRONT END BEGIN
    logic [LANES-1:0][1:0]       head_bank;
    logic [LANES-1:0][7:0]       head_addr;
    logic [LANES-1:0][1:0]       head_pos;
    logic [LANES-1:0]            head_next;
    logic                        head_slot;
    logic                        next_slot;
    logic [LANES-1:0][3:0][15:0] issue_nb;
    logic [LANES-1:0][2:0]       issue_step;
    logic [LANES-1:0]            issue_first;
    logic [LANES-1:0]            issue_last;
    logic [LANES-1:0]            issue_frame;
    logic                        fill_req;
    logic                        fill_odd;
    logic [7:0]                  fill_addr;
    logic                        fill_slot;
    logic                        fill_next;
    logic                        fill_gnt;
    logic [63:0]                 fill_data;

    pyr_walker #(
        .LANES (LANES)
    ) u_walker (
        .clk         (clk),
        .rst         (dp_rst),
        .scan_en     (scan_en),
        .tile_valid  (tile_valid),
        .tile_slot   (tile_slot),
        .tile_frame  (tile_frame),
        .slot_free   (slot_free),
        .head_valid  (head_valid),
        .head_first  (head_first),
        .head_frame  (head_frame),
        .head_bank   (head_bank),
        .head_addr   (head_addr),
        .head_pos    (head_pos),
        .head_next   (head_next),
        .head_slot   (head_slot),
        .next_slot   (next_slot),
        .rd_gnt      (rd_gnt),
        .issue_nb    (issue_nb),
        .issue_step  (issue_step),
        .issue_first (issue_first),
        .issue_last  (issue_last),
        .issue_frame (issue_frame),
        .fill_req    (fill_req),
        .fill_odd    (fill_odd),
        .fill_addr   (fill_addr),
        .fill_slot   (fill_slot),
        .fill_next   (fill_next),
        .fill_gnt    (fill_gnt),
        .fill_data   (fill_data)
    );

    bank_xbar #(
        .LANES (LANES)
    ) u_xbar (
        .clk         (clk),
        .rst         (dp_rst),
        .rd_req      (rd_req),
        .rd_gnt      (rd_gnt),
        .head_valid  (head_valid),
        .head_bank   (head_bank),
        .head_addr   (head_addr),
        .head_pos    (head_pos),
        .head_next   (head_next),
        .head_slot   (head_slot),
        .next_slot   (next_slot),
        .fill_req    (fill_req),
        .fill_odd    (fill_odd),
        .fill_addr   (fill_addr),
        .fill_slot   (fill_slot),
        .fill_next   (fill_next),
        .fill_gnt    (fill_gnt),
        .fill_data   (fill_data),
        .rd_slot     (rd_slot),
        .rd_en       (rd_en),
        .rd_addr     (rd_addr),
        .rd_data     (rd_data),
        .issue_nb    (issue_nb),
        .issue_step  (issue_step),
        .issue_first (issue_first),
        .issue_last  (issue_last),
        .issue_frame (issue_frame),
        .pix_valid   (pix_valid),
        .pix_value   (pix_value),
        .pix_nb      (pix_nb),
        .pix_step    (pix_step),
        .pix_first   (pix_first),
        .pix_last    (pix_last),
        .pix_frame   (pix_frame)
    );
    // FRONT END END

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        enc_lane #(
            .LANE_ID (lane)
        ) u_lane (
            .clk         (clk),
            .rst         (dp_rst),
            .head_valid  (head_valid[lane]),
            .head_first  (head_first[lane]),
            .head_frame  (head_frame[lane]),
            .rd_req      (rd_req[lane]),
            .rd_gnt      (rd_gnt[lane]),
            .pix_valid   (pix_valid[lane]),
            .pix_value   (pix_value[lane]),
            .pix_nb      (pix_nb[lane]),
            .pix_step    (pix_step[lane]),
            .pix_first   (pix_first[lane]),
            .pix_last    (pix_last[lane]),
            .pix_frame   (pix_frame[lane]),
            .chunk_valid (chunk_valid[lane]),
            .chunk_eot   (chunk_eot[lane]),
            .chunk_sel   (chunk_sel),
            .chunk_data  (chunk_data[lane]),
            .chunk_pop   (chunk_pop[lane]),
            .bin_fire    (bin_fire[lane]),
            .scan_en     (scan_en),
            .bist_sel    (bist_sel),
            .bist_we     (bist_we),
            .bist_re     (bist_re),
            .bist_val    (bist_val),
            .bist_ckb    (bist_ckb),
            .bist_clr    (bist_clr),
            .bist_addr   (bist_addr),
            .bist_fail   (bist_fail[8 + lane])
        );
    end

    byte_pack #(
        .LANES (LANES)
    ) u_pack (
        .clk               (clk),
        .rst               (dp_rst),
        .port_rst          (port_rst),
        .chunk_valid       (chunk_valid),
        .chunk_eot         (chunk_eot),
        .chunk_sel         (chunk_sel),
        .chunk_data        (chunk_data),
        .chunk_pop         (chunk_pop),
        .m_axis_enc_tdata  (m_axis_enc_tdata),
        .m_axis_enc_tvalid (m_axis_enc_tvalid),
        .m_axis_enc_tready (m_axis_enc_tready),
        .m_axis_enc_tlast  (m_axis_enc_tlast),
        .tile_sent         (tile_sent)
    );

    // bins coded this cycle, for the counter
    always_comb begin
        bins_coded = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            bins_coded = bins_coded + 3'(bin_fire[lane]);
        end
    end

    ahb_cfg #(
        .LANES (LANES)
    ) u_ahb (
        .hclk          (hclk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .clk           (clk),
        .core_rst      (core_rst),
        .bist_active   (bist_sel),
        .cfg_enable    (cfg_enable),
        .tile_sent     (tile_sent),
        .bins_coded    (bins_coded),
        .input_error   (input_error)
    );

    mbist_ctrl u_mbist (
        .clk           (clk),
        .rst           (core_rst),
        .bist_req_tck  (bist_req_tck),
        .bist_sel      (bist_sel),
        .bist_sel_next (bist_sel_next),
        .bist_we       (bist_we),
        .bist_re       (bist_re),
        .bist_val      (bist_val),
        .bist_ckb      (bist_ckb),
        .bist_clr      (bist_clr),
        .bist_addr     (bist_addr),
        .bist_fail     (bist_fail),
        .bist_result   (bist_result),
        .bist_done     (bist_done)
    );

    jtag_tap u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .bist_req_tck (bist_req_tck),
        .bist_done    (bist_done),
        .bist_result  (bist_result)
    );

endmodule
