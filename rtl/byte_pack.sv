// Byte packer
//
// We take one complete chunk at a time from the lanes, round robin, and send
// its four beats on the output stream. A lane whose end-of-tile chunk has been
// taken waits until every lane's has, so that all chunks of a tile leave
// before the next tile's. The output register has a skid register behind it:
// the chunk side advances on the skid state alone, and tready only enables
// the output register.
module byte_pack #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst,
    // clears tvalid one edge before the datapath takes a reset
    input  logic                   port_rst,

    input  logic [LANES-1:0]       chunk_valid,
    input  logic [LANES-1:0]       chunk_eot,
    output logic [1:0]             chunk_sel,
    input  logic [LANES-1:0][63:0] chunk_data,
    output logic [LANES-1:0]       chunk_pop,

    output logic [63:0]            m_axis_enc_tdata,
    output logic                   m_axis_enc_tvalid,
    input  logic                   m_axis_enc_tready,
    output logic                   m_axis_enc_tlast,

    output logic                   tile_sent
);

    // output and skid registers
    logic        out_valid_q;
    logic [63:0] out_data_q;
    logic        out_last_q;
    logic        skid_valid_q;
    logic [63:0] skid_data_q;
    logic        skid_last_q;
    logic        sent_q;
    logic        out_load;

    // chunk in progress, with the lane as a one-hot grant
    logic             busy_q;
    logic [LANES-1:0] grant_q;
    logic [1:0]       beat_q;
    logic             eot_q;
    logic [LANES-1:0] done_q;

    logic             issue;
    logic             finish;
    logic             tile_last;
    logic             tile_close;
    logic [LANES-1:0] done_next;
    logic [LANES-1:0] candidates;
    logic [LANES-1:0] pick;
    logic [63:0]      issue_data;
    logic             issue_last;

    // beat issue
    assign issue = busy_q & ~skid_valid_q;
    assign finish = issue & (beat_q == 2'd3);

    always_comb begin
        issue_data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            issue_data = issue_data | (chunk_data[lane] & {64{grant_q[lane]}});
        end
    end

    // this chunk closes the tile
    assign tile_last = eot_q & (&(done_q | grant_q));
    assign tile_close = finish & tile_last;
    assign issue_last = tile_last & (beat_q == 2'd3);

    // lanes that have sent their end-of-tile chunk
    always_comb begin
        done_next = done_q;
        if (tile_close) begin
            done_next = '0;
        end else if (finish & eot_q) begin
            done_next = done_q | grant_q;
        end
    end

    // Next chunk
    // The lane whose last beat goes out in this cycle is left out, because
    // its chunk_valid still shows the chunk being popped. That also covers
    // its own done bit, so the candidates need done_q and tile_close only.
    assign candidates = chunk_valid & ~(grant_q & {LANES{finish}}) & ~(done_q & {LANES{~tile_close}});

    // round robin, starting after the granted lane
    always_comb begin
        logic blocked;
        pick = '0;
        for (int current = 0; current < LANES; current++) begin
            blocked = 1'b0;
            for (int step = 1; step <= LANES; step++) begin
                pick[(current + step) % LANES] = pick[(current + step) % LANES]
                    | (grant_q[current] & candidates[(current + step) % LANES] & ~blocked);
                blocked = blocked | candidates[(current + step) % LANES];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            busy_q <= 1'b0;
            grant_q <= LANES'(1) << (LANES - 1);
            beat_q <= '0;
            eot_q <= 1'b0;
            done_q <= '0;
        end else begin
            done_q <= done_next;
            if ((~busy_q | finish) & (|candidates)) begin
                busy_q <= 1'b1;
                grant_q <= pick;
                beat_q <= '0;
                eot_q <= |(pick & chunk_eot);
            end else if (finish) begin
                busy_q <= 1'b0;
            end else if (issue) begin
                beat_q <= beat_q + 2'd1;
            end
        end
    end

    assign chunk_sel = beat_q;
    assign chunk_pop = grant_q & {LANES{finish}};

    // output register, loaded from the skid register first
    assign out_load = ~out_valid_q | m_axis_enc_tready;

    always_ff @(posedge clk) begin
        if (rst || port_rst) begin
            out_valid_q <= 1'b0;
        end else if (out_load) begin
            out_valid_q <= skid_valid_q | issue;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_data_q <= '0;
            out_last_q <= 1'b0;
        end else if (out_load & (skid_valid_q | issue)) begin
            out_data_q <= skid_valid_q ? skid_data_q : issue_data;
            out_last_q <= skid_valid_q ? skid_last_q : issue_last;
        end
    end

    // skid register, filled when the output register is held
    always_ff @(posedge clk) begin
        if (rst) begin
            skid_valid_q <= 1'b0;
        end else if (skid_valid_q) begin
            skid_valid_q <= ~m_axis_enc_tready;
        end else begin
            skid_valid_q <= issue & out_valid_q & ~m_axis_enc_tready;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            skid_data_q <= '0;
            skid_last_q <= 1'b0;
        end else if (issue) begin
            skid_data_q <= issue_data;
            skid_last_q <= issue_last;
        end
    end

    // one pulse for each tlast beat taken
    always_ff @(posedge clk) begin
        if (rst) begin
            sent_q <= 1'b0;
        end else begin
            sent_q <= out_valid_q & m_axis_enc_tready & out_last_q;
        end
    end

    // A lane holds its oldest chunk until it is popped.
    assert property (@(posedge clk) disable iff (rst !== 1'b0) busy_q |-> |(chunk_valid & grant_q));

    assign m_axis_enc_tdata = out_data_q;
    assign m_axis_enc_tvalid = out_valid_q;
    assign m_axis_enc_tlast = out_last_q;
    assign tile_sent = sent_q;

endmodule
