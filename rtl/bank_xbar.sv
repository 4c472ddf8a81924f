// Bank crossbar
// Grants at most one tile-buffer read per bank in each cycle, lanes first in round-robin order
// and the row-cache fill after them, and drives the address pins in the same cycle. In the next
// cycle it picks each granted lane's pixel out of the bank word, loads the lane input register
// with it and the neighbours that the walker gathered, and passes the fill word to the cache.
module bank_xbar #(
    parameter int LANES = 4
) (
    input  logic                        clk,
    input  logic                        rst,

    // lane requests
    input  logic [LANES-1:0]            rd_req,
    output logic [LANES-1:0]            rd_gnt,
    input  logic [LANES-1:0]            head_valid,
    input  logic [LANES-1:0][1:0]       head_bank,
    input  logic [LANES-1:0][7:0]       head_addr,
    input  logic [LANES-1:0][1:0]       head_pos,
    input  logic [LANES-1:0]            head_next,
    input  logic                        head_slot,
    input  logic                        next_slot,

    // cache fills
    input  logic                        fill_req,
    input  logic                        fill_odd,
    input  logic [7:0]                  fill_addr,
    input  logic                        fill_slot,
    input  logic                        fill_next,
    output logic                        fill_gnt,
    output logic [63:0]                 fill_data,

    // tile buffer
    output logic                        rd_slot,
    output logic [3:0]                  rd_en,
    output logic [3:0][7:0]             rd_addr,
    input  logic [3:0][63:0]            rd_data,

    // pixel granted in the previous cycle
    input  logic [LANES-1:0][3:0][15:0] issue_nb,
    input  logic [LANES-1:0][2:0]       issue_step,
    input  logic [LANES-1:0]            issue_first,
    input  logic [LANES-1:0]            issue_last,
    input  logic [LANES-1:0]            issue_frame,

    // lane input registers
    output logic [LANES-1:0]            pix_valid,
    output logic [LANES-1:0][15:0]      pix_value,
    output logic [LANES-1:0][3:0][15:0] pix_nb,
    output logic [LANES-1:0][2:0]       pix_step,
    output logic [LANES-1:0]            pix_first,
    output logic [LANES-1:0]            pix_last,
    output logic [LANES-1:0]            pix_frame
);

    // Lanes may run into the next tile while others finish the oldest one. The macros of both
    // tiles share rd_slot, so in each cycle only lanes of one tile are granted: the oldest
    // tile whenever one of its lanes asks, else the next.
    logic [LANES-1:0] oldest_head;
    logic [LANES-1:0] next_head;
    logic             oldest_req;
    logic             any_lane;
    logic [LANES-1:0] lane_take;

    assign oldest_head = head_valid & ~head_next;
    assign next_head = head_valid & head_next;
    assign oldest_req = |(rd_req & oldest_head);
    assign any_lane = |(rd_req & head_valid);
    assign lane_take = rd_req & (oldest_head | (next_head & {LANES{!oldest_req}}));

    // Round robin per bank. The lanes that would win against each lane in its bank are
    // worked out from flip-flops alone, so a request passes only a few gates to its grant.
    logic [3:0][LANES-1:0]       bank_mask;
    logic [3:0][LANES-1:0]       on_bank;
    logic [LANES-1:0][LANES-1:0] beaten_by;
    logic [LANES-1:0]            own_mask;
    logic [3:0][LANES-1:0]       bank_gnt;
    logic [3:0]                  bank_lane;
    logic [3:0]                  fill_bank;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            for (int lane = 0; lane < LANES; lane++) begin
                on_bank[bank][lane] = (head_bank[lane] == 2'(bank));
            end
        end
        for (int lane = 0; lane < LANES; lane++) begin
            own_mask = bank_mask[head_bank[lane]];
            for (int other = 0; other < LANES; other++) begin
                beaten_by[lane][other] = (other != lane)
                                      && (head_bank[other] == head_bank[lane])
                                      && ((own_mask[other] && !own_mask[lane])
                                          || ((own_mask[other] == own_mask[lane])
                                              && (other < lane)));
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            rd_gnt[lane] = lane_take[lane] && !(|(lane_take & beaten_by[lane]));
        end
        for (int bank = 0; bank < 4; bank++) begin
            bank_gnt[bank] = rd_gnt & on_bank[bank];
            bank_lane[bank] = |(lane_take & on_bank[bank]);
        end
    end

    // After a grant the lanes above the granted one go first.
    always_ff @(posedge clk) begin
        if (rst) begin
            bank_mask <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (bank_lane[bank]) begin
                    for (int lane = 0; lane < LANES; lane++) begin
                        bank_mask[bank][lane] <= |(bank_gnt[bank] & LANES'((1 << lane) - 1));
                    end
                end
            end
        end
    end

    // The fill takes bank 0 or 3 when no lane asks for that bank, and only in a cycle whose
    // lane reads, if any, are of the fill's own tile. A fill of the oldest tile gives way to
    // any request of the next tile, even one that loses to the oldest tile, so that the
    // blocking lanes are known from flip-flops before the requests arrive.
    logic [LANES-1:0] fill_block;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            fill_block[lane] = head_valid[lane]
                            && ((head_bank[lane] == (fill_odd ? 2'd3 : 2'd0))
                                || (head_next[lane] != fill_next));
        end
    end

    assign fill_gnt = fill_req && !(|(rd_req & fill_block));
    assign fill_bank = {fill_gnt && fill_odd, 2'b00, fill_gnt && !fill_odd};

    // address pins
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            rd_en[bank] = bank_lane[bank] || fill_bank[bank];
            rd_addr[bank] = fill_bank[bank] ? fill_addr : 8'd0;
            for (int lane = 0; lane < LANES; lane++) begin
                rd_addr[bank] = rd_addr[bank] | (bank_gnt[bank][lane] ? head_addr[lane] : 8'd0);
            end
        end
    end

    assign rd_slot = any_lane ? (oldest_req ? head_slot : next_slot) : fill_slot;

    // cycle 1: word routing into the lane input registers

    logic [LANES-1:0]      grant_q;
    logic [LANES-1:0][1:0] pick_bank;
    logic [LANES-1:0][1:0] pick_pos;
    logic                  fill_odd_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            grant_q <= '0;
            pix_valid <= '0;
        end else begin
            grant_q <= rd_gnt;
            pix_valid <= grant_q;
        end
    end

    always_ff @(posedge clk) begin
        pick_bank <= head_bank;
        pick_pos <= head_pos;
        fill_odd_q <= fill_odd;
    end

    assign fill_data = fill_odd_q ? rd_data[3] : rd_data[0];

    // The pixel and its neighbours load every cycle, to avoid hold multiplexers, and count only
    // while pix_valid is high. The flags are cleared outside pix_valid, so that a lane never
    // sees a stray first or last flag.
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            pix_value[lane] <= rd_data[pick_bank[lane]][16 * pick_pos[lane] +: 16];
            pix_nb[lane] <= issue_nb[lane];
            pix_step[lane] <= issue_step[lane];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pix_first <= '0;
            pix_last <= '0;
            pix_frame <= '0;
        end else begin
            pix_first <= issue_first & grant_q;
            pix_last <= issue_last & grant_q;
            pix_frame <= issue_frame & grant_q;
        end
    end

    // lane contract
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(|(rd_req & ~head_valid)));
        end
    end

endmodule
