// Pixel input
//
// We count the beats of each tile and split each pair of beats of a row by x
// parity into an even-x and an odd-x word, which are written to the tile
// buffer from flip-flops in the cycle after the second beat is taken. The data
// input is registered in every cycle, and tvalid enables only control state.
// Beats before the first tuser after reset are dropped, malformed tiles are
// handled as the pixel input table asks, and tile_valid follows the last write
// of a complete tile by one cycle. The first complete tile after reset starts
// a frame even when the tuser beat that ended the wait was discarded with its
// tile, because a receiver starts its contexts afresh only at a chunk that
// carries the frame-start flag.
module pix_in (
    input  logic        clk,
    input  logic        rst,
    // clears tready one edge before the datapath takes a reset
    input  logic        port_rst,

    input  logic [63:0] s_axis_pix_tdata,
    input  logic        s_axis_pix_tvalid,
    output logic        s_axis_pix_tready,
    input  logic        s_axis_pix_tlast,
    input  logic        s_axis_pix_tuser,

    input  logic        cfg_enable,

    output logic        wr_en,
    output logic        wr_slot,
    output logic        wr_row_odd,
    output logic [7:0]  wr_addr,
    output logic [63:0] wr_data_even,
    output logic [63:0] wr_data_odd,

    output logic        tile_valid,
    output logic        tile_slot,
    output logic        tile_frame,
    input  logic [1:0]  slot_free,
    output logic        input_error
);

    localparam logic [9:0] LAST_BEAT = 10'd1023;

    // beat state
    logic       ready_q;
    logic [9:0] beat_q;
    logic       start_q;
    logic       synced_q;
    logic       fill_slot_q;
    logic       frame_q;
    logic       restart_q;

    // write stage
    logic [63:0] data_q;
    logic [63:0] first_q;
    logic        pair_first_q;
    logic        wr_en_q;
    logic        wr_slot_q;
    logic        wr_row_odd_q;
    logic [7:0]  wr_addr_q;

    // tile hand-over and errors
    logic end_q;
    logic end_slot_q;
    logic end_frame_q;
    logic tile_valid_q;
    logic error_q;
    logic error_pending_q;

    // beat classification
    logic take;
    logic keep;
    logic at_last;
    logic tile_end;
    logic tile_cut;
    logic pair_first;
    logic pair_second;
    logic restart_error;
    logic end_error;
    logic slot_next;
    logic free_same;
    logic free_other;
    logic ready_hold;
    logic ready_next;

    assign take = s_axis_pix_tvalid & ready_q;

    // Before the first tuser every beat is taken and dropped.
    assign keep = take & (synced_q | s_axis_pix_tuser);

    // A tuser beat is beat 0 of a new tile, wherever the count stands.
    assign at_last = (beat_q == LAST_BEAT) & ~s_axis_pix_tuser;

    assign tile_end = keep & at_last;
    assign tile_cut = keep & s_axis_pix_tlast & ~at_last;

    assign pair_first = keep & (s_axis_pix_tuser | ~beat_q[0]);
    assign pair_second = keep & ~s_axis_pix_tuser & beat_q[0];

    assign restart_error = take & s_axis_pix_tuser & ~start_q;
    assign end_error = tile_cut | (tile_end & ~s_axis_pix_tlast);

    // Ready for the next cycle
    // Written as a choice between terms taken from flip-flops, so that the
    // port inputs, which arrive late, pass only a few gates.
    assign slot_next = fill_slot_q ^ tile_end;
    assign free_same = cfg_enable & slot_free[fill_slot_q];
    assign free_other = cfg_enable & slot_free[~fill_slot_q];
    assign ready_hold = ~start_q | free_same;

    always_comb begin
        if (!keep) begin
            ready_next = ready_hold;
        end else if (at_last) begin
            ready_next = free_other;
        end else if (s_axis_pix_tlast) begin
            ready_next = free_same;
        end else begin
            ready_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || port_rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ready_next;
        end
    end

    // beat count
    always_ff @(posedge clk) begin
        if (rst) begin
            beat_q <= '0;
            start_q <= 1'b1;
            synced_q <= 1'b0;
            fill_slot_q <= 1'b0;
            frame_q <= 1'b0;
            restart_q <= 1'b1;
        end else if (keep) begin
            start_q <= tile_end | tile_cut;
            synced_q <= 1'b1;
            fill_slot_q <= slot_next;
            if (tile_end | tile_cut) begin
                beat_q <= '0;
            end else if (s_axis_pix_tuser) begin
                beat_q <= 10'd1;
            end else begin
                beat_q <= beat_q + 10'd1;
            end
            if (s_axis_pix_tuser | start_q) begin
                frame_q <= s_axis_pix_tuser | restart_q;
            end
            if (tile_end) begin
                restart_q <= 1'b0;
            end
        end
    end

    // Beat pair capture
    // The address and slot follow the beat count in every cycle and matter
    // only with wr_en. The first beat of a pair moves on to first_q one cycle
    // after it is taken, and the second is written straight from data_q.
    always_ff @(posedge clk) begin
        if (rst) begin
            data_q <= '0;
            pair_first_q <= 1'b0;
            wr_en_q <= 1'b0;
            wr_slot_q <= 1'b0;
            wr_row_odd_q <= 1'b0;
            wr_addr_q <= '0;
        end else begin
            data_q <= s_axis_pix_tdata;
            pair_first_q <= pair_first;
            wr_en_q <= pair_second;
            wr_slot_q <= fill_slot_q;
            wr_row_odd_q <= beat_q[4];
            wr_addr_q <= {beat_q[9:5], beat_q[3:1]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            first_q <= '0;
        end else if (pair_first_q) begin
            first_q <= data_q;
        end
    end

    // tile hand-over
    always_ff @(posedge clk) begin
        if (rst) begin
            end_q <= 1'b0;
            tile_valid_q <= 1'b0;
        end else begin
            end_q <= tile_end;
            tile_valid_q <= end_q;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            end_slot_q <= 1'b0;
            end_frame_q <= 1'b0;
        end else if (tile_end) begin
            end_slot_q <= fill_slot_q;
            end_frame_q <= frame_q;
        end
    end

    // Error pulses
    // A tuser that cuts a tile and also carries tlast closes two tiles in one
    // beat. The second pulse is held back one cycle. The next beat then
    // starts at beat 0 and can close at most one tile, so one pending bit is
    // enough.
    always_ff @(posedge clk) begin
        if (rst) begin
            error_q <= 1'b0;
            error_pending_q <= 1'b0;
        end else begin
            error_q <= restart_error | end_error | error_pending_q;
            error_pending_q <= (restart_error & end_error) | (error_pending_q & (restart_error | end_error));
        end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(error_pending_q && restart_error && end_error));

    // outputs
    assign s_axis_pix_tready = ready_q;

    assign wr_en = wr_en_q;
    assign wr_slot = wr_slot_q;
    assign wr_row_odd = wr_row_odd_q;
    assign wr_addr = wr_addr_q;
    assign wr_data_even = {data_q[47:32], data_q[15:0], first_q[47:32], first_q[15:0]};
    assign wr_data_odd = {data_q[63:48], data_q[31:16], first_q[63:48], first_q[31:16]};

    assign tile_valid = tile_valid_q;
    assign tile_slot = end_slot_q;
    assign tile_frame = end_frame_q;
    assign input_error = error_q;

endmodule
