// AHB-Lite configuration slave on hclk, with the event counters on clk.
// ID, CONFIG, CTRL and STATUS answer with no wait state. A counter read
// holds hreadyout low while a four-phase request and acknowledge takes a
// snapshot of all three counters on clk, then returns the selected one.
// The handshake moves only in turn, so an acknowledge always belongs to the
// request that is up, and a read completes only on the answer to a request
// that it raised itself. The fabric reset alone drops a request out of turn,
// and the next request then waits until clk has seen a fence of its own.
module ahb_cfg #(
    parameter int LANES = 4
) (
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
    input  logic        clk,
    input  logic        core_rst,
    input  logic        bist_active,
    output logic        cfg_enable,
    input  logic        tile_sent,
    input  logic [2:0]  bins_coded,
    input  logic        input_error
);

    localparam logic [9:0]  WORD_ID          = 10'h000;
    localparam logic [9:0]  WORD_CONFIG      = 10'h001;
    localparam logic [9:0]  WORD_CTRL        = 10'h002;
    localparam logic [9:0]  WORD_STATUS      = 10'h003;
    localparam logic [9:0]  WORD_TILE_COUNT  = 10'h004;
    localparam logic [9:0]  WORD_BIN_COUNT   = 10'h005;
    localparam logic [9:0]  WORD_ERROR_COUNT = 10'h006;

    localparam logic [31:0] ID_VALUE       = 32'h4D45_4E43;
    localparam logic [3:0]  TILE_SIDE_LOG2 = 4'd6;
    localparam logic [31:0] CONFIG_VALUE   = {20'b0, TILE_SIDE_LOG2, 4'b0, 4'(LANES)};

    logic        hrst;
    logic        taken;
    logic [9:0]  word;
    logic        counter_word;
    logic        ctrl_byte0;
    logic        ctrl_current;
    logic [31:0] read_value;
    logic        unused_inputs;
    logic [31:0] snapshot_value;

    logic        ctrl_enable_q;
    logic        ctrl_write_q;
    logic        hreadyout_q;
    logic        req_q;
    logic        own_q;
    logic        req_start;
    logic        fence_q;
    logic        drain_q;
    logic        fence_ack_synced;
    logic [1:0]  counter_sel_q;
    logic [31:0] rdata_q;

    logic        core_up_synced;
    logic        bist_active_synced;
    logic        ack_synced;

    logic        req_synced;
    logic        fence_synced;
    logic        fence_ack_q;
    logic        core_up_q;
    logic        ack_q;
    logic        snapshot_load;

    logic [2:0][2:0]  event_step;
    logic [2:0][2:0]  step_q;
    logic [2:0][15:0] low_q;
    logic [2:0][15:0] high_q;
    logic [2:0]       carry_q;
    logic [2:0][31:0] snapshot_q;

    assign hrst = !ahb_hresetn;

    // address phase decode
    assign taken        = ahb_hsel && ahb_hready && ahb_htrans[1];
    assign word         = ahb_haddr[11:2];
    assign counter_word = (word == WORD_TILE_COUNT) || (word == WORD_BIN_COUNT) || (word == WORD_ERROR_COUNT);

    // A write updates CTRL only if it covers byte 0. A size wider than the
    // 32-bit bus is not a legal transfer and is ignored.
    assign ctrl_byte0 = (ahb_haddr[1:0] == 2'b00) && (ahb_hsize <= 3'd2);

    // A read right behind a CTRL write sees the new value.
    assign ctrl_current = ctrl_write_q ? ahb_hwdata[0] : ctrl_enable_q;

    // Counters read 0 here, which is their answer while the core is in reset.
    always_comb begin
        case (word)
            WORD_ID:     read_value = ID_VALUE;
            WORD_CONFIG: read_value = CONFIG_VALUE;
            WORD_CTRL:   read_value = {31'b0, ctrl_current};
            WORD_STATUS: read_value = {30'b0, bist_active_synced, core_up_synced};
            default:     read_value = '0;
        endcase
    end

    always_comb begin
        case (counter_sel_q)
            2'd0:    snapshot_value = snapshot_q[0];
            2'd1:    snapshot_value = snapshot_q[1];
            default: snapshot_value = snapshot_q[2];
        endcase
    end

    // CTRL
    always_ff @(posedge hclk) begin
        if (hrst) begin
            ctrl_enable_q <= 1'b1;
            ctrl_write_q  <= 1'b0;
        end else begin
            if (ctrl_write_q) begin
                ctrl_enable_q <= ahb_hwdata[0];
            end
            ctrl_write_q <= taken && ahb_hwrite && (word == WORD_CTRL) && ctrl_byte0;
        end
    end

    // reads
    // A counter read raises the request only when the handshake is idle and
    // no fence is pending, in its address phase or later while it waits.
    // While it waits the bus carries the next transfer, so no bus signal
    // takes part then. A read that sees the core in reset before it raises
    // a request completes at once with 0. Once raised, a request is
    // answered even in the core reset, with a snapshot of 0.
    assign req_start = !hrst && !drain_q && !req_q && !ack_synced && core_up_synced
        && (hreadyout_q ? (taken && counter_word && !ahb_hwrite) : !own_q);

    always_ff @(posedge hclk) begin
        if (hrst) begin
            hreadyout_q   <= 1'b1;
            own_q         <= 1'b0;
            counter_sel_q <= '0;
            rdata_q       <= '0;
        end else if (hreadyout_q) begin
            if (taken && !ahb_hwrite) begin
                if (counter_word && core_up_synced) begin
                    hreadyout_q   <= 1'b0;
                    own_q         <= req_start;
                    counter_sel_q <= word[1:0];
                end else begin
                    rdata_q <= read_value;
                end
            end
        end else if (own_q) begin
            if (req_q && ack_synced) begin
                hreadyout_q <= 1'b1;
                own_q       <= 1'b0;
                rdata_q     <= snapshot_value;
            end
        end else if (!core_up_synced) begin
            hreadyout_q <= 1'b1;
            rdata_q     <= '0;
        end else if (req_start) begin
            own_q <= 1'b1;
        end
    end

    // counter request
    // The request falls only once the acknowledge is high, but for the
    // fabric reset, which may cut it at any point.
    always_ff @(posedge hclk) begin
        if (hrst) begin
            req_q <= 1'b0;
        end else begin
            req_q <= !ack_synced && (req_q || req_start);
        end
    end

    // fence after the fabric reset
    // The fabric reset raises the fence, and clk holds its acknowledge low
    // and answers nothing while it sees it. The fence falls when clk has
    // seen it, and requests wait (drain_q) until clk has seen it fall too.
    // An acknowledge of a request that the reset cut is thereby gone before
    // the next request rises, whatever the reset's length.
    always_ff @(posedge hclk) begin
        if (hrst) begin
            fence_q <= 1'b1;
            drain_q <= 1'b1;
        end else begin
            if (fence_ack_synced) begin
                fence_q <= 1'b0;
            end
            if (!fence_q && !fence_ack_synced) begin
                drain_q <= 1'b0;
            end
        end
    end

    assign ahb_hreadyout = hreadyout_q;
    assign ahb_hrdata    = rdata_q;
    assign ahb_hresp     = 1'b0;

    // bus bits that no register takes
    assign unused_inputs = ^{ahb_htrans[0], ahb_hwdata[31:1]};

    // status and acknowledge from clk
    // These synchronizers are not reset by ahb_hresetn, so the first
    // transfer after its release already sees the true state of clk.
    sync_2ff #(
        .WIDTH       (2),
        .RESET_VALUE (1'b0)
    ) u_status_sync (
        .clk (hclk),
        .rst (1'b0),
        .d   ({bist_active, core_up_q}),
        .q   ({bist_active_synced, core_up_synced})
    );

    sync_2ff #(
        .WIDTH       (2),
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk (hclk),
        .rst (1'b0),
        .d   ({fence_ack_q, ack_q}),
        .q   ({fence_ack_synced, ack_synced})
    );

    // CTRL.ENABLE to clk
    // Not reset by core_rst, so that after the core reset the input acts
    // only on the value that CTRL holds.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_enable_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (ctrl_enable_q),
        .q   (cfg_enable)
    );

    // request to clk
    sync_2ff #(
        .WIDTH       (2),
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk (clk),
        .rst (1'b0),
        .d   ({fence_q, req_q}),
        .q   ({fence_synced, req_synced})
    );

    // event counters for tiles, bins and errors
    assign event_step[0] = {2'b0, tile_sent};
    assign event_step[1] = bins_coded;
    assign event_step[2] = {2'b0, input_error};

    // The step is registered first, so that the logic in front of it and the
    // adder are not in series. The carry out of the lower half reaches the
    // upper half one cycle later, so no adder is wider than 16 bits. While
    // carry_q is high, {high_q, low_q} is 65,536 short.
    for (genvar c = 0; c < 3; c++) begin : g_counter
        logic [16:0] low_sum;

        assign low_sum = {1'b0, low_q[c]} + 17'(step_q[c]);

        always_ff @(posedge clk) begin
            if (core_rst) begin
                step_q[c]  <= '0;
                low_q[c]   <= '0;
                high_q[c]  <= '0;
                carry_q[c] <= 1'b0;
            end else begin
                step_q[c]  <= event_step[c];
                low_q[c]   <= low_sum[15:0];
                carry_q[c] <= low_sum[16];
                high_q[c]  <= high_q[c] + 16'(carry_q[c]);
            end
        end
    end

    // core state and acknowledge
    // The acknowledge rises only on a request and falls only once the
    // request has fallen, or while the fence is up. In the core reset a
    // request is answered at once with a snapshot of 0.
    // Otherwise a snapshot waits while the upper half of a counter has a
    // carry pending, which delays it by three cycles at most.
    assign snapshot_load = !fence_synced && req_synced && !ack_q && (core_rst || (carry_q == '0));

    always_ff @(posedge clk) begin
        if (core_rst) begin
            core_up_q <= 1'b0;
        end else begin
            core_up_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        fence_ack_q <= fence_synced;
        ack_q       <= !fence_synced && req_synced && (ack_q || snapshot_load);
    end

    // snapshot
    // The snapshot has no reset, because it must hold while an acknowledge
    // may still be on its way to hclk. It is never read before it is loaded.
    always_ff @(posedge clk) begin
        if (snapshot_load) begin
            for (int c = 0; c < 3; c++) begin
                snapshot_q[c] <= core_rst ? 32'd0 : {high_q[c], low_q[c]};
            end
        end
    end

endmodule
