// Run queue, byte emitter and chunk slots of one lane
//
// Runs from the coder wait in a short queue. The emitter expands the oldest
// into its bytes, the cache byte plus carry and then the pending count of
// repeated bytes, and places one byte a cycle into the chunk slot being
// filled. A slot closes at 30 payload bytes or at the tile's last byte, and
// the packer reads the older of the two slots beat by beat.
module lane_bytes #(
    parameter int LANE_ID = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // runs from the coder
    input  logic        run_valid,
    input  logic [7:0]  run_cache,
    input  logic        run_carry,
    input  logic [16:0] run_count,
    input  logic        run_eot,
    input  logic        run_frame,
    output logic        run_full,

    // chunks to the packer
    output logic        chunk_valid,
    output logic        chunk_eot,
    input  logic [1:0]  chunk_sel,
    output logic [63:0] chunk_data,
    input  logic        chunk_pop
);

    localparam int QUEUE_DEPTH = 4;
    localparam int PAYLOAD_BYTES = 30;
    localparam logic [2:0] LANE_FIELD = 3'(LANE_ID);

    // run queue
    logic [7:0]  queue_cache_q [QUEUE_DEPTH];
    logic        queue_carry_q [QUEUE_DEPTH];
    logic [16:0] queue_count_q [QUEUE_DEPTH];
    logic        queue_eot_q [QUEUE_DEPTH];
    logic        queue_frame_q [QUEUE_DEPTH];
    logic [1:0]  queue_head_q;
    logic [1:0]  queue_tail_q;
    logic [2:0]  queue_fill_q;
    logic [2:0]  queue_fill_next;
    logic        queue_full_q;
    logic        queue_pop;

    // run being emitted
    logic        cur_valid_q;
    logic [7:0]  cur_byte_q;
    logic        cur_carry_q;
    logic [16:0] cur_left_q;
    logic        cur_eot_q;
    logic        cur_frame_q;
    logic        cur_last;

    // chunk slots
    logic       slot_done_q [2];
    logic [4:0] slot_count_q [2];
    logic       slot_eot_q [2];
    logic       slot_frame_q [2];
    logic [7:0] slot_byte [2][PAYLOAD_BYTES];
    logic       fill_slot_q;
    logic       send_slot_q;
    logic       first_chunk_q;

    logic       place;
    logic       tile_end;
    logic       close;
    logic [4:0] fill_count;

    assign fill_count = slot_count_q[fill_slot_q];
    assign place = cur_valid_q & ~slot_done_q[fill_slot_q];
    assign cur_last = cur_left_q == 17'd0;
    assign tile_end = cur_last & cur_eot_q;
    assign close = place & (tile_end | (fill_count == 5'(PAYLOAD_BYTES - 1)));
    assign queue_pop = (queue_fill_q != 3'd0) & (~cur_valid_q | (place & cur_last));

    // queue
    always_ff @(posedge clk) begin
        if (run_valid) begin
            queue_cache_q[queue_tail_q] <= run_cache;
            queue_carry_q[queue_tail_q] <= run_carry;
            queue_count_q[queue_tail_q] <= run_count;
            queue_eot_q[queue_tail_q] <= run_eot;
            queue_frame_q[queue_tail_q] <= run_frame;
        end
    end

    assign queue_fill_next = queue_fill_q + 3'(run_valid) - 3'(queue_pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head_q <= '0;
            queue_tail_q <= '0;
            queue_fill_q <= '0;
            queue_full_q <= 1'b0;
        end else begin
            if (run_valid) begin
                queue_tail_q <= queue_tail_q + 2'd1;
            end
            if (queue_pop) begin
                queue_head_q <= queue_head_q + 2'd1;
            end
            queue_fill_q <= queue_fill_next;
            queue_full_q <= queue_fill_next == 3'(QUEUE_DEPTH);
        end
    end

    // The coder holds while this flag is set, so a run never arrives at a
    // full queue.
    assign run_full = queue_full_q;

    // emitter
    always_ff @(posedge clk) begin
        if (rst) begin
            cur_valid_q <= 1'b0;
        end else if (queue_pop) begin
            cur_valid_q <= 1'b1;
        end else if (place && cur_last) begin
            cur_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            cur_byte_q <= queue_cache_q[queue_head_q] + 8'(queue_carry_q[queue_head_q]);
            cur_carry_q <= queue_carry_q[queue_head_q];
            cur_left_q <= queue_count_q[queue_head_q];
            cur_eot_q <= queue_eot_q[queue_head_q];
            cur_frame_q <= queue_frame_q[queue_head_q];
        end else if (place) begin
            cur_byte_q <= cur_carry_q ? 8'h00 : 8'hFF;
            cur_left_q <= cur_left_q - 17'd1;
        end
    end

    // slot bookkeeping
    always_ff @(posedge clk) begin
        if (rst) begin
            fill_slot_q <= 1'b0;
            send_slot_q <= 1'b0;
            first_chunk_q <= 1'b1;
            for (int s = 0; s < 2; s++) begin
                slot_done_q[s] <= 1'b0;
                slot_count_q[s] <= '0;
                slot_eot_q[s] <= 1'b0;
                slot_frame_q[s] <= 1'b0;
            end
        end else begin
            if (place) begin
                slot_count_q[fill_slot_q] <= fill_count + 5'd1;
            end
            if (close) begin
                slot_done_q[fill_slot_q] <= 1'b1;
                slot_eot_q[fill_slot_q] <= tile_end;
                slot_frame_q[fill_slot_q] <= first_chunk_q & cur_frame_q;
                fill_slot_q <= ~fill_slot_q;
                first_chunk_q <= tile_end;
            end
            if (chunk_pop) begin
                slot_done_q[send_slot_q] <= 1'b0;
                slot_count_q[send_slot_q] <= '0;
                send_slot_q <= ~send_slot_q;
            end
        end
    end

    // payload bytes
    // Each slot's bytes are clocked only while the emitter fills that slot.
    for (genvar s = 0; s < 2; s++) begin : g_slot
        logic       slot_clk;
        logic [7:0] byte_q [PAYLOAD_BYTES];

        clk_gate u_gate (
            .clk     (clk),
            .en      (place & (fill_slot_q == 1'(s))),
            .test_en (scan_en),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            for (int k = 0; k < PAYLOAD_BYTES; k++) begin
                if (slot_count_q[s] == 5'(k)) begin
                    byte_q[k] <= cur_byte_q;
                end
            end
        end

        assign slot_byte[s] = byte_q;
    end

    // chunk output
    // Payload bytes past the count are stale and read as 0.
    logic [4:0]   send_count;
    logic [255:0] chunk;

    assign send_count = slot_count_q[send_slot_q];
    assign chunk_valid = slot_done_q[send_slot_q];
    assign chunk_eot = slot_eot_q[send_slot_q];

    always_comb begin
        chunk = '0;
        chunk[7:0] = {3'b000, slot_eot_q[send_slot_q], slot_frame_q[send_slot_q], LANE_FIELD};
        chunk[15:8] = {3'b000, send_count};
        for (int k = 0; k < PAYLOAD_BYTES; k++) begin
            if (5'(k) < send_count) begin
                chunk[8 * (k + 2) +: 8] = slot_byte[send_slot_q][k];
            end
        end
    end

    assign chunk_data = chunk[64 * chunk_sel +: 64];

    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(run_valid && queue_full_q));
            assert (!(chunk_pop && !chunk_valid));
        end
    end

endmodule
