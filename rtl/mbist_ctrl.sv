// March C- sequencer for the twelve SRAM macros, broadcast to their collars.
// On the synchronized request we take the macros (bist_sel), clear the
// collars' fail bits and run the six March elements once with a solid and
// once with a checkerboard background, one operation a cycle over 256
// addresses. When the last compare is done we register the fail bits and
// raise done. Done holds after the request falls, so that MBIST_STATUS can
// read it, until the next run starts or the core resets. The fail bits
// change only at the edge at which done rises and have no reset, so they
// stand still whenever the TAP's copy of done is high.
module mbist_ctrl (
    input  logic        clk,
    input  logic        rst,
    input  logic        bist_req_tck,
    output logic        bist_sel,
    output logic        bist_sel_next,
    output logic        bist_we,
    output logic        bist_re,
    output logic        bist_val,
    output logic        bist_ckb,
    output logic        bist_clr,
    output logic [7:0]  bist_addr,
    input  logic [11:0] bist_fail,
    output logic [11:0] bist_result,
    output logic        bist_done
);

    typedef enum logic [1:0] {
        IDLE,
        MARCH,
        DRAIN,
        DONE
    } state_e;

    // The last read reaches the macros two cycles after it leaves the
    // sequencer, and its compare sets a fail bit one cycle later. We register
    // the fail bits eight cycles after the last operation instead of the four
    // needed, so that a collar may register its read data once more.
    localparam logic [2:0] DRAIN_CYCLES = 3'd7;

    logic        req_synced;
    state_e      state_q;
    logic        bist_sel_q;
    logic        done_q;
    logic [11:0] result_q;
    logic        background_q;
    logic [2:0]  element_q;
    logic        second_q;
    logic [7:0]  addr_q;
    logic [2:0]  drain_q;

    logic        marching;
    logic        two_ops;
    logic        descending;
    logic        last_addr;
    logic        op_we;
    logic        op_re;
    logic        op_val;
    logic        op_clr;

    logic        stage1_we_q;
    logic        stage1_re_q;
    logic        stage1_val_q;
    logic        stage1_ckb_q;
    logic        stage1_clr_q;
    logic [7:0]  stage1_addr_q;
    logic        stage2_we_q;
    logic        stage2_re_q;
    logic        stage2_val_q;
    logic        stage2_ckb_q;
    logic        stage2_clr_q;
    logic [7:0]  stage2_addr_q;

    // request from tck
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (bist_req_tck),
        .q   (req_synced)
    );

    // element decode
    // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
    // down(r1,w0), down(r0).
    assign marching   = (state_q == MARCH);
    assign two_ops    = (element_q != 3'd0) && (element_q != 3'd5);
    assign descending = (element_q >= 3'd3);
    assign last_addr  = descending ? (addr_q == 8'h00) : (addr_q == 8'hFF);

    assign op_we  = marching && ((element_q == 3'd0) || second_q);
    assign op_re  = marching && (element_q != 3'd0) && !second_q;
    assign op_clr = (state_q == IDLE) && req_synced;

    always_comb begin
        case (element_q)
            3'd1, 3'd3: op_val = second_q;
            3'd2, 3'd4: op_val = !second_q;
            default:    op_val = 1'b0;
        endcase
    end

    // sequencer
    always_ff @(posedge clk) begin
        if (rst) begin
            state_q      <= IDLE;
            bist_sel_q   <= 1'b0;
            done_q       <= 1'b0;
            background_q <= 1'b0;
            element_q    <= '0;
            second_q     <= 1'b0;
            addr_q       <= '0;
            drain_q      <= '0;
        end else if (!req_synced) begin
            state_q    <= IDLE;
            bist_sel_q <= 1'b0;
        end else begin
            case (state_q)
                IDLE: begin
                    state_q      <= MARCH;
                    bist_sel_q   <= 1'b1;
                    done_q       <= 1'b0;
                    background_q <= 1'b0;
                    element_q    <= '0;
                    second_q     <= 1'b0;
                    addr_q       <= '0;
                end

                MARCH: begin
                    if (two_ops && !second_q) begin
                        second_q <= 1'b1;
                    end else if (!last_addr) begin
                        second_q <= 1'b0;
                        addr_q   <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
                    end else if (element_q != 3'd5) begin
                        second_q  <= 1'b0;
                        element_q <= element_q + 3'd1;
                        addr_q    <= (element_q >= 3'd2) ? 8'hFF : 8'h00;
                    end else if (!background_q) begin
                        background_q <= 1'b1;
                        element_q    <= '0;
                        addr_q       <= '0;
                    end else begin
                        state_q <= DRAIN;
                        drain_q <= DRAIN_CYCLES;
                    end
                end

                DRAIN: begin
                    if (drain_q == 3'd0) begin
                        state_q  <= DONE;
                        done_q   <= 1'b1;
                    end else begin
                        drain_q <= drain_q - 3'd1;
                    end
                end

                DONE: begin
                    state_q <= DONE;
                end
            endcase
        end
    end

    // fail bits
    always_ff @(posedge clk) begin
        if (!rst && req_synced && (state_q == DRAIN) && (drain_q == 3'd0)) begin
            result_q <= bist_fail;
        end
    end

    // broadcast pipeline
    // A falling request also empties both stages, so no operation reaches a
    // macro once bist_sel is low.
    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_we_q   <= 1'b0;
            stage1_re_q   <= 1'b0;
            stage1_val_q  <= 1'b0;
            stage1_ckb_q  <= 1'b0;
            stage1_clr_q  <= 1'b0;
            stage1_addr_q <= '0;
            stage2_we_q   <= 1'b0;
            stage2_re_q   <= 1'b0;
            stage2_val_q  <= 1'b0;
            stage2_ckb_q  <= 1'b0;
            stage2_clr_q  <= 1'b0;
            stage2_addr_q <= '0;
        end else begin
            stage1_we_q   <= op_we && req_synced;
            stage1_re_q   <= op_re && req_synced;
            stage1_val_q  <= op_val;
            stage1_ckb_q  <= background_q;
            stage1_clr_q  <= op_clr;
            stage1_addr_q <= addr_q;
            stage2_we_q   <= stage1_we_q && req_synced;
            stage2_re_q   <= stage1_re_q && req_synced;
            stage2_val_q  <= stage1_val_q;
            stage2_ckb_q  <= stage1_ckb_q;
            stage2_clr_q  <= stage1_clr_q;
            stage2_addr_q <= stage1_addr_q;
        end
    end

    assign bist_sel    = bist_sel_q;

    // The value that bist_sel takes at the next edge: the sequencer sets it
    // in IDLE on the request, holds it in the other states, which it enters
    // only with it set, and clears it when the request falls or on reset.
    // The stream ports use it to clear their flags one edge early.
    assign bist_sel_next = !rst && req_synced;

    assert property (@(posedge clk) bist_sel_next === 1'b1 |=> bist_sel_q === 1'b1)
        else $error("bist_sel low after an edge at which bist_sel_next was high");
    assert property (@(posedge clk) bist_sel_next === 1'b0 |=> bist_sel_q === 1'b0)
        else $error("bist_sel high after an edge at which bist_sel_next was low");
    assign bist_we     = stage2_we_q;
    assign bist_re     = stage2_re_q;
    assign bist_val    = stage2_val_q;
    assign bist_ckb    = stage2_ckb_q;
    assign bist_clr    = stage2_clr_q;
    assign bist_addr   = stage2_addr_q;
    assign bist_result = result_q;
    assign bist_done   = done_q;

endmodule
