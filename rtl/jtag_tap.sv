// IEEE 1149.1 TAP that starts the memory BIST and reads its results. MBIST_RUN
// holds the BIST request high for as long as it is the instruction, and
// MBIST_STATUS shifts out done and the twelve fail bits. Every TAP flip-flop
// is cleared by trst_n asynchronously, because the standard asks for a reset
// with TCK stopped.
module jtag_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        bist_req_tck,
    input  logic        bist_done,
    input  logic [11:0] bist_result
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET = 4'hF,
        RUN_TEST_IDLE    = 4'hC,
        SELECT_DR_SCAN   = 4'h7,
        CAPTURE_DR       = 4'h6,
        SHIFT_DR         = 4'h2,
        EXIT1_DR         = 4'h1,
        PAUSE_DR         = 4'h3,
        EXIT2_DR         = 4'h0,
        UPDATE_DR        = 4'h5,
        SELECT_IR_SCAN   = 4'h4,
        CAPTURE_IR       = 4'hE,
        SHIFT_IR         = 4'hA,
        EXIT1_IR         = 4'h9,
        PAUSE_IR         = 4'hB,
        EXIT2_IR         = 4'h8,
        UPDATE_IR        = 4'hD
    } tap_state_e;

    localparam logic [3:0]  IR_CAPTURE   = 4'b0101;
    localparam logic [3:0]  IR_IDCODE    = 4'b0010;
    localparam logic [3:0]  IR_MBIST_RUN = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STS = 4'b1001;
    localparam logic [31:0] IDCODE_VALUE = 32'h10E4_C001;

    tap_state_e state_q;
    tap_state_e state_next;
    logic [3:0]  ir_shift_q;
    logic [3:0]  ir_q;
    logic [31:0] dr_q;
    logic        bist_req_q;
    logic        tdo_q;
    logic        done_synced;

    // controller
    always_comb begin
        case (state_q)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state_q <= TEST_LOGIC_RESET;
        end else begin
            state_q <= state_next;
        end
    end

    // instruction register
    // The instruction returns to IDCODE on the edge that enters
    // Test-Logic-Reset, so the BIST request is already low in that state.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift_q <= IR_CAPTURE;
            ir_q       <= IR_IDCODE;
            bist_req_q <= 1'b0;
        end else begin
            if (state_q == CAPTURE_IR) begin
                ir_shift_q <= IR_CAPTURE;
            end else if (state_q == SHIFT_IR) begin
                ir_shift_q <= {tdi, ir_shift_q[3:1]};
            end

            if (state_next == TEST_LOGIC_RESET) begin
                ir_q       <= IR_IDCODE;
                bist_req_q <= 1'b0;
            end else if (state_q == UPDATE_IR) begin
                ir_q       <= ir_shift_q;
                bist_req_q <= (ir_shift_q == IR_MBIST_RUN);
            end
        end
    end

    // BIST done from clk
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_done_sync (
        .clk (tck),
        .rst (1'b0),
        .d   (bist_done),
        .q   (done_synced)
    );

    // data registers
    // One shift register serves every instruction. TDI enters at bit 31 for
    // IDCODE, bit 12 for MBIST_STATUS and bit 0 for the one-bit registers.
    // MBIST_RUN captures done, so that a run can be polled without ending it.
    // The fail bits are taken only under the synchronized done, which is
    // high only while they stand still.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_q <= '0;
        end else if (state_q == CAPTURE_DR) begin
            case (ir_q)
                IR_IDCODE:    dr_q <= IDCODE_VALUE;
                IR_MBIST_RUN: dr_q <= {31'b0, done_synced};
                IR_MBIST_STS: dr_q <= {19'b0, bist_result & {12{done_synced}}, done_synced};
                default:      dr_q <= '0;
            endcase
        end else if (state_q == SHIFT_DR) begin
            case (ir_q)
                IR_IDCODE:    dr_q <= {tdi, dr_q[31:1]};
                IR_MBIST_STS: dr_q <= {19'b0, tdi, dr_q[12:1]};
                default:      dr_q <= {31'b0, tdi};
            endcase
        end
    end

    // TDO on the falling edge
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_q <= 1'b0;
        end else if (state_q == SHIFT_IR) begin
            tdo_q <= ir_shift_q[0];
        end else if (state_q == SHIFT_DR) begin
            tdo_q <= dr_q[0];
        end else begin
            tdo_q <= 1'b0;
        end
    end

    assign tdo          = tdo_q;
    assign bist_req_tck = bist_req_q;

endmodule
