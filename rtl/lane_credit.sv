// Lane read credit and frame-start initialization
//
// A read of the head pixel is requested only when the previous read is four
// or more cycles old, at most two pixels sit in the queue and binarizer, and
// the operations still to be presented plus the cycles of context
// initialization left come to 11 or fewer. The operation count is kept as a
// register together with its headroom below 11, so that the request is only
// a short compare against the back end's initialization count. A head pixel
// that starts a frame first waits for an empty lane and starts the context
// initialization.
module lane_credit (
    input  logic       clk,
    input  logic       rst,

    // head of the lane's pixel queue
    input  logic       head_valid,
    input  logic       head_first,
    input  logic       head_frame,
    output logic       rd_req,
    input  logic       rd_gnt,

    // pixels entering the queue and operations leaving it
    input  logic       rec_valid,
    input  logic [6:0] rec_bins,
    input  logic       rec_last,
    input  logic       op_take,
    input  logic [1:0] held_pixels,

    // back end
    input  logic       back_idle,
    input  logic [7:0] init_left,
    output logic       init_start
);

    localparam logic [7:0] BUDGET = 8'd11;

    typedef enum logic [1:0] {
        INIT_USED,
        INIT_ARMED,
        INIT_FRESH
    } init_state_t;

    // read spacing
    logic [2:0] grant_history;
    logic       spacing_ok;

    assign spacing_ok = grant_history == 3'b000;

    always_ff @(posedge clk) begin
        if (rst) begin
            grant_history <= '0;
        end else begin
            grant_history <= {grant_history[1:0], rd_gnt};
        end
    end

    // operations still to be presented
    // A record adds its bins, and three more for the flush after the lane's
    // last pixel of the tile.
    logic [7:0] pending_ops;
    logic [7:0] record_ops;
    logic [7:0] pending_next;
    logic       headroom_ok;
    logic [3:0] headroom;

    assign record_ops = rec_valid ? 8'(rec_bins) + (rec_last ? 8'd3 : 8'd0) : 8'd0;
    assign pending_next = pending_ops + record_ops - 8'(op_take);

    always_ff @(posedge clk) begin
        if (rst) begin
            pending_ops <= '0;
            headroom_ok <= 1'b1;
            headroom <= BUDGET[3:0];
        end else begin
            pending_ops <= pending_next;
            headroom_ok <= pending_next <= BUDGET;
            headroom <= 4'(BUDGET - pending_next);
        end
    end

    // context initialization at a frame start
    // After reset the back end initializes by itself, so the lane starts
    // armed. The state waits for a nonzero count before it calls the
    // contexts fresh, to cover a back end that shows the count a cycle late.
    init_state_t init_state;
    logic        frame_head;
    logic        lane_empty;
    logic        init_call;

    assign frame_head = head_valid && head_first && head_frame;
    assign lane_empty = spacing_ok && (pending_ops == 8'd0) && (held_pixels == 2'd0);
    assign init_call = frame_head && (init_state == INIT_USED) && lane_empty && back_idle && (init_left == 8'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            init_state <= INIT_ARMED;
            init_start <= 1'b0;
        end else begin
            init_start <= init_call;
            if (rd_gnt) begin
                init_state <= INIT_USED;
            end else if (init_call) begin
                init_state <= INIT_ARMED;
            end else if ((init_state == INIT_ARMED) && (init_left != 8'd0)) begin
                init_state <= INIT_FRESH;
            end
        end
    end

    // read request
    logic budget_ok;
    logic frame_ok;

    assign budget_ok = headroom_ok && (init_left <= 8'(headroom));
    assign frame_ok = !(head_first && head_frame) || (init_state == INIT_FRESH);
    assign rd_req = head_valid && spacing_ok && (held_pixels != 2'd3) && budget_ok && frame_ok;

endmodule
