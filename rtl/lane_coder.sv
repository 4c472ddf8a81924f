// Binary range coder with its context pipeline
//
// A bin passes four stages. A sends the context word address to the macro's
// read port, P picks the context's half of the read word or of a younger copy
// still in the pipeline, C codes the bin and updates both estimates, and W
// writes the updated half back through the bit mask. C registers the top byte
// and carry of each shift_low, and W keeps the cache byte and the pending
// count from them, so that the emit decision stays off the range loop.
module lane_coder (
    input  logic        clk,
    input  logic        rst,

    // operations from the binarizer
    input  logic        op_valid,
    output logic        op_stall,
    input  logic        op_bin,
    input  logic [7:0]  op_ctx,
    input  logic        op_flush,
    input  logic        op_eot,
    input  logic        op_frame,

    // initialization and status
    input  logic        init_start,
    output logic [7:0]  init_left,
    output logic        back_idle,
    output logic        bin_fire,

    // context macro
    output logic        mem_ren,
    output logic [6:0]  mem_raddr,
    input  logic [63:0] mem_rdata,
    output logic        mem_wen,
    output logic [6:0]  mem_waddr,
    output logic [63:0] mem_wdata,
    output logic [63:0] mem_wmask,

    // resolved runs to the byte emitter
    input  logic        run_full,
    output logic        run_valid,
    output logic [7:0]  run_cache,
    output logic        run_carry,
    output logic [16:0] run_count,
    output logic        run_eot,
    output logic        run_frame
);

    localparam logic [63:0] WORD_START = {4{16'h8000}};
    localparam logic [7:0]  INIT_WORDS = 8'd128;

    logic hold;
    logic take;

    logic [7:0] init_left_q;
    logic       init_busy_q;

    // stage A
    logic       a_valid_q;
    logic       a_bin_q;
    logic [7:0] a_ctx_q;
    logic       a_flush_q;
    logic       a_eot_q;
    logic       a_frame_q;

    // stage P
    logic       p_valid_q;
    logic       p_bin_q;
    logic [7:0] p_ctx_q;
    logic       p_flush_q;
    logic       p_eot_q;
    logic       p_frame_q;

    // stage C
    logic        c_valid_q;
    logic        c_bin_q;
    logic [7:0]  c_ctx_q;
    logic        c_flush_q;
    logic        c_eot_q;
    logic        c_frame_q;
    logic [15:0] c_fast_q;
    logic [15:0] c_slow_q;
    logic [31:0] c_other_q;

    // stage W
    logic        w_valid_q;
    logic        w_write_q;
    logic [6:0]  w_addr_q;
    logic        w_half_q;
    logic [63:0] w_word_q;
    logic        w_shift_q;
    logic [7:0]  w_top_q;
    logic        w_carry_q;
    logic        w_eot_q;
    logic        w_frame_q;

    // word written at the last edge
    logic        last_valid_q;
    logic [6:0]  last_addr_q;
    logic [63:0] last_word_q;

    // coder state
    logic [15:0] range_q;
    logic        range_shift_q;
    logic [16:0] low_q;
    logic        low_shift_q;
    logic [7:0]  cache_q;
    logic        cache_valid_q;
    logic [16:0] count_q;

    // The back end holds as a whole while the run queue is full. Operations
    // are also refused while the contexts are being initialized.
    assign hold = run_full;
    assign op_stall = hold | init_busy_q;
    assign take = op_valid & ~op_stall;

    assign init_left = init_left_q;
    assign back_idle = ~(a_valid_q | p_valid_q | c_valid_q | w_valid_q);
    assign bin_fire = c_valid_q & ~c_flush_q & ~hold;

    // initialization counter
    always_ff @(posedge clk) begin
        if (rst) begin
            init_left_q <= INIT_WORDS;
            init_busy_q <= 1'b1;
        end else if (init_start) begin
            init_left_q <= INIT_WORDS;
            init_busy_q <= 1'b1;
        end else if (init_busy_q) begin
            init_left_q <= init_left_q - 8'd1;
            init_busy_q <= init_left_q != 8'd1;
        end
    end

    // stage A
    always_ff @(posedge clk) begin
        if (rst) begin
            a_valid_q <= 1'b0;
        end else if (!hold) begin
            a_valid_q <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold) begin
            a_bin_q <= op_bin;
            a_ctx_q <= op_ctx;
            a_flush_q <= op_flush;
            a_eot_q <= op_eot;
            a_frame_q <= op_frame;
        end
    end

    // While held, the macro reads the word of the bin in P every cycle, so
    // that its read data is current when the pipeline moves on.
    assign mem_ren = hold ? (p_valid_q & ~p_flush_q) : (a_valid_q & ~a_flush_q);
    assign mem_raddr = hold ? p_ctx_q[7:1] : a_ctx_q[7:1];

    // stage P
    always_ff @(posedge clk) begin
        if (rst) begin
            p_valid_q <= 1'b0;
        end else if (!hold) begin
            p_valid_q <= a_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold) begin
            p_bin_q <= a_bin_q;
            p_ctx_q <= a_ctx_q;
            p_flush_q <= a_flush_q;
            p_eot_q <= a_eot_q;
            p_frame_q <= a_frame_q;
        end
    end

    // estimate update
    // One adder for each estimate: bin 0 adds the complement of the shifted
    // estimate plus one, which subtracts it.
    logic [15:0] fast_next;
    logic [15:0] slow_next;
    logic [63:0] c_word;

    assign fast_next = c_fast_q + {{4{~c_bin_q}}, ~c_fast_q[15:4]} + {15'd0, ~c_bin_q};
    assign slow_next = c_slow_q + {{7{~c_bin_q}}, ~c_slow_q[15:7]} + {15'd0, ~c_bin_q};
    assign c_word = c_ctx_q[0] ? {slow_next, fast_next, c_other_q} : {c_other_q, slow_next, fast_next};

    // context forwarding, youngest first
    // The macro's read data passes only this choice and the half select.
    logic        hit_c;
    logic        hit_w;
    logic        hit_last;
    logic [63:0] p_word;

    assign hit_c = c_valid_q & ~c_flush_q & (c_ctx_q[7:1] == p_ctx_q[7:1]);
    assign hit_w = w_write_q & (w_addr_q == p_ctx_q[7:1]);
    assign hit_last = last_valid_q & (last_addr_q == p_ctx_q[7:1]);

    always_comb begin
        if (hit_c) begin
            p_word = c_word;
        end else if (hit_w) begin
            p_word = w_word_q;
        end else if (hit_last) begin
            p_word = last_word_q;
        end else begin
            p_word = mem_rdata;
        end
    end

    // P register, read by stage C
    always_ff @(posedge clk) begin
        if (rst) begin
            c_valid_q <= 1'b0;
        end else if (!hold) begin
            c_valid_q <= p_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold) begin
            c_bin_q <= p_bin_q;
            c_ctx_q <= p_ctx_q;
            c_flush_q <= p_flush_q;
            c_eot_q <= p_eot_q;
            c_frame_q <= p_frame_q;
            c_fast_q <= p_ctx_q[0] ? p_word[47:32] : p_word[15:0];
            c_slow_q <= p_ctx_q[0] ? p_word[63:48] : p_word[31:16];
            c_other_q <= p_ctx_q[0] ? p_word[31:0] : p_word[63:32];
        end
    end

    // range update
    // We take q8 as F[15:9] + S[15:9], plus one for the carry of the low bits
    // or for the clamp to 1, so the product needs no adder in front of it.
    // Range and low are kept as coded, before the renormalization shift, with
    // a flag each, and the shift is applied where the next bin reads them, so
    // the late renormalization decision drives three flip-flops only.
    logic [15:0] range_now;
    logic [16:0] low_now;
    logic        low_carry;
    logic        q8_extra;
    logic [15:0] split;
    logic [15:0] range_coded;
    logic [16:0] low_coded;
    logic        renorm;
    logic        shift;

    assign range_now = range_shift_q ? {range_q[7:0], 8'd0} : range_q;
    assign low_now = low_shift_q ? {1'b0, low_q[7:0], 8'd0} : low_q;

    assign low_carry = c_fast_q[8:0] > ~c_slow_q[8:0];
    assign q8_extra = low_carry | ((c_fast_q[15:9] == 7'd0) & (c_slow_q[15:9] == 7'd0));
    assign split = range_now[15:8] * c_fast_q[15:9] + range_now[15:8] * c_slow_q[15:9] + (q8_extra ? {8'd0, range_now[15:8]} : 16'd0);

    assign range_coded = c_bin_q ? split : range_now - split;
    assign low_coded = (c_bin_q | c_flush_q) ? low_now : low_now + {1'b0, split};
    assign renorm = range_coded[15:8] == 8'd0;
    assign shift = c_flush_q | renorm;

    always_ff @(posedge clk) begin
        if (rst) begin
            range_q <= 16'hFFFF;
            range_shift_q <= 1'b0;
            low_q <= '0;
            low_shift_q <= 1'b0;
        end else if (c_valid_q && !hold) begin
            if (c_eot_q) begin
                range_q <= 16'hFFFF;
                range_shift_q <= 1'b0;
                low_q <= '0;
                low_shift_q <= 1'b0;
            end else if (c_flush_q) begin
                low_q <= low_now;
                low_shift_q <= 1'b1;
            end else begin
                range_q <= range_coded;
                range_shift_q <= renorm;
                low_q <= low_coded;
                low_shift_q <= renorm;
            end
        end
    end

    // stage W registers
    always_ff @(posedge clk) begin
        if (rst) begin
            w_valid_q <= 1'b0;
            w_write_q <= 1'b0;
            w_shift_q <= 1'b0;
        end else if (!hold) begin
            w_valid_q <= c_valid_q;
            w_write_q <= c_valid_q & ~c_flush_q;
            w_shift_q <= c_valid_q & shift;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold) begin
            w_addr_q <= c_ctx_q[7:1];
            w_half_q <= c_ctx_q[0];
            w_word_q <= c_word;
            w_top_q <= low_coded[15:8];
            w_carry_q <= low_coded[16];
            w_eot_q <= c_eot_q;
            w_frame_q <= c_frame_q;
        end
    end

    // write port
    // Initialization takes the port only while the pipeline is empty.
    assign mem_wen = init_busy_q | (w_write_q & ~hold);
    assign mem_waddr = init_busy_q ? init_left_q[6:0] : w_addr_q;
    assign mem_wdata = init_busy_q ? WORD_START : w_word_q;

    always_comb begin
        if (init_busy_q) begin
            mem_wmask = '1;
        end else if (w_half_q) begin
            mem_wmask = {{32{1'b1}}, 32'd0};
        end else begin
            mem_wmask = {32'd0, {32{1'b1}}};
        end
    end

    // last write, for forwarding
    always_ff @(posedge clk) begin
        if (rst) begin
            last_valid_q <= 1'b0;
        end else begin
            last_valid_q <= mem_wen;
        end
    end

    always_ff @(posedge clk) begin
        if (mem_wen) begin
            last_addr_q <= mem_waddr;
            last_word_q <= mem_wdata;
        end
    end

    // cache byte and pending count
    logic emit;

    assign emit = w_shift_q & cache_valid_q & (w_carry_q | (w_top_q != 8'hFF));

    always_ff @(posedge clk) begin
        if (rst) begin
            cache_q <= '0;
            cache_valid_q <= 1'b0;
            count_q <= '0;
        end else if (w_valid_q && !hold) begin
            if (w_eot_q) begin
                cache_valid_q <= 1'b0;
                count_q <= '0;
            end else if (emit || (w_shift_q && !cache_valid_q)) begin
                cache_q <= w_top_q;
                cache_valid_q <= 1'b1;
                count_q <= '0;
            end else if (w_shift_q) begin
                count_q <= count_q + 17'd1;
            end
        end
    end

    assign run_valid = w_valid_q & emit & ~hold;
    assign run_cache = cache_q;
    assign run_carry = w_carry_q;
    assign run_count = count_q;
    assign run_eot = w_eot_q;
    assign run_frame = w_frame_q;

    // The third flush always resolves a run, which carries the end of the
    // tile to the emitter.
    always_ff @(posedge clk) begin
        if (!rst && w_valid_q && w_eot_q) begin
            assert (emit);
        end
        if (!rst) begin
            assert (!(init_busy_q && w_write_q));
        end
    end

endmodule
