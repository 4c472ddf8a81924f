// Coding lane: read credit, predictor, context modeler, binarizer and back end
//
// The front half runs stages 2 and 3 without stalls and hands each pixel to
// the binarizer through a two-entry queue. The back end codes the operations
// and packs the bytes into chunks. The block also checks that every pixel's
// first operation reaches coder stage A within 12 cycles of its read while the
// back end has not stalled.
module enc_lane #(
    parameter int LANE_ID = 0
) (
    input  logic             clk,
    input  logic             rst,

    // front end
    input  logic             head_valid,
    input  logic             head_first,
    input  logic             head_frame,
    output logic             rd_req,
    input  logic             rd_gnt,
    input  logic             pix_valid,
    input  logic [15:0]      pix_value,
    input  logic [3:0][15:0] pix_nb,
    input  logic [2:0]       pix_step,
    input  logic             pix_first,
    input  logic             pix_last,
    input  logic             pix_frame,

    // packer
    output logic             chunk_valid,
    output logic             chunk_eot,
    input  logic [1:0]       chunk_sel,
    output logic [63:0]      chunk_data,
    input  logic             chunk_pop,
    output logic             bin_fire,

    // test
    input  logic             scan_en,
    input  logic             bist_sel,
    input  logic             bist_we,
    input  logic             bist_re,
    input  logic             bist_val,
    input  logic             bist_ckb,
    input  logic             bist_clr,
    input  logic [7:0]       bist_addr,
    output logic             bist_fail
);

    // stage 2
    logic        res_valid;
    logic [15:0] res_error;
    logic [3:0]  res_class;
    logic        res_first;
    logic        res_last;
    logic        res_frame;

    lane_predict u_predict (
        .clk       (clk),
        .rst       (rst),
        .pix_valid (pix_valid),
        .pix_value (pix_value),
        .pix_nb    (pix_nb),
        .pix_step  (pix_step),
        .pix_first (pix_first),
        .pix_last  (pix_last),
        .pix_frame (pix_frame),
        .res_valid (res_valid),
        .res_error (res_error),
        .res_class (res_class),
        .res_first (res_first),
        .res_last  (res_last),
        .res_frame (res_frame)
    );

    // stage 3
    // The statistics are cleared while a frame's first pixel is in stage 2,
    // so that it is modeled with the start values.
    logic        stats_clear;
    logic        rec_valid;
    logic [3:0]  rec_class;
    logic [5:0]  rec_zeros;
    logic [4:0]  rec_suffix_len;
    logic [15:0] rec_suffix;
    logic        rec_escape;
    logic        rec_first;
    logic        rec_last;
    logic        rec_frame;
    logic [6:0]  rec_bins;

    assign stats_clear = pix_valid && pix_first && pix_frame;

    lane_model u_model (
        .clk            (clk),
        .rst            (rst),
        .stats_clear    (stats_clear),
        .res_valid      (res_valid),
        .res_error      (res_error),
        .res_class      (res_class),
        .res_first      (res_first),
        .res_last       (res_last),
        .res_frame      (res_frame),
        .rec_valid      (rec_valid),
        .rec_class      (rec_class),
        .rec_zeros      (rec_zeros),
        .rec_suffix_len (rec_suffix_len),
        .rec_suffix     (rec_suffix),
        .rec_escape     (rec_escape),
        .rec_first      (rec_first),
        .rec_last       (rec_last),
        .rec_frame      (rec_frame),
        .rec_bins       (rec_bins)
    );

    // queue and binarizer
    logic       op_valid;
    logic       op_stall;
    logic       op_bin;
    logic [7:0] op_ctx;
    logic       op_flush;
    logic       op_eot;
    logic       op_frame;
    logic       op_take;
    logic       first_take;
    logic [1:0] held_pixels;

    lane_binarize u_binarize (
        .clk            (clk),
        .rst            (rst),
        .rec_valid      (rec_valid),
        .rec_class      (rec_class),
        .rec_zeros      (rec_zeros),
        .rec_suffix_len (rec_suffix_len),
        .rec_suffix     (rec_suffix),
        .rec_escape     (rec_escape),
        .rec_first      (rec_first),
        .rec_last       (rec_last),
        .rec_frame      (rec_frame),
        .op_valid       (op_valid),
        .op_stall       (op_stall),
        .op_bin         (op_bin),
        .op_ctx         (op_ctx),
        .op_flush       (op_flush),
        .op_eot         (op_eot),
        .op_frame       (op_frame),
        .op_take        (op_take),
        .first_take     (first_take),
        .held_pixels    (held_pixels)
    );

    // read credit
    logic       init_start;
    logic [7:0] init_left;
    logic       back_idle;

    lane_credit u_credit (
        .clk         (clk),
        .rst         (rst),
        .head_valid  (head_valid),
        .head_first  (head_first),
        .head_frame  (head_frame),
        .rd_req      (rd_req),
        .rd_gnt      (rd_gnt),
        .rec_valid   (rec_valid),
        .rec_bins    (rec_bins),
        .rec_last    (rec_last),
        .op_take     (op_take),
        .held_pixels (held_pixels),
        .back_idle   (back_idle),
        .init_left   (init_left),
        .init_start  (init_start)
    );

    // coder, context macro and chunk slots
    lane_back #(
        .LANE_ID (LANE_ID)
    ) u_back (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .op_valid    (op_valid),
        .op_stall    (op_stall),
        .op_bin      (op_bin),
        .op_ctx      (op_ctx),
        .op_flush    (op_flush),
        .op_eot      (op_eot),
        .op_frame    (op_frame),
        .init_start  (init_start),
        .init_left   (init_left),
        .back_idle   (back_idle),
        .bin_fire    (bin_fire),
        .chunk_valid (chunk_valid),
        .chunk_eot   (chunk_eot),
        .chunk_sel   (chunk_sel),
        .chunk_data  (chunk_data),
        .chunk_pop   (chunk_pop),
        .bist_sel    (bist_sel),
        .bist_we     (bist_we),
        .bist_re     (bist_re),
        .bist_val    (bist_val),
        .bist_ckb    (bist_ckb),
        .bist_clr    (bist_clr),
        .bist_addr   (bist_addr),
        .bist_fail   (bist_fail)
    );

    // first-bin latency check
    // Each granted pixel gets an age and a stall flag until its first
    // operation is taken. The age counts from the grant, so the operation
    // reaches stage A at age + 1, which must be 12 or less.
    localparam int TRACK_DEPTH = 4;

    logic [TRACK_DEPTH-1:0][3:0] track_age;
    logic [TRACK_DEPTH-1:0]      track_stalled;
    logic [2:0]                  track_count;
    logic [2:0]                  track_index;
    logic [TRACK_DEPTH-1:0][3:0] age_shifted;
    logic [TRACK_DEPTH-1:0]      stalled_shifted;

    assign track_index = track_count - 3'(first_take);
    assign age_shifted = first_take ? (track_age >> 4) : track_age;
    assign stalled_shifted = first_take ? (track_stalled >> 1) : track_stalled;

    always_ff @(posedge clk) begin
        if (rst) begin
            track_age <= '0;
            track_stalled <= '0;
            track_count <= '0;
        end else begin
            for (int i = 0; i < TRACK_DEPTH; i++) begin
                track_age[i] <= (age_shifted[i] == 4'd15) ? 4'd15 : age_shifted[i] + 4'd1;
                track_stalled[i] <= stalled_shifted[i] || op_stall;
            end
            if (rd_gnt) begin
                track_age[track_index[1:0]] <= 4'd1;
                track_stalled[track_index[1:0]] <= op_stall;
            end
            track_count <= track_count + 3'(rd_gnt) - 3'(first_take);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst) begin
            if (first_take && !track_stalled[0]) begin
                assert (track_age[0] <= 4'd11);
            end
            assert (!(rd_gnt && track_index == 3'd4));
            assert (!(first_take && track_count == 3'd0));
            assert (!(rd_gnt && !rd_req));
        end
    end

endmodule
