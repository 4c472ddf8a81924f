// Lane pixel queue and binarizer
//
// A coded pixel leaves stage 3 as a record (class, unary count, suffix bits)
// and goes straight into the binarizer when it is free, or else into a
// two-entry queue. The binarizer presents one operation a cycle: the unary
// zeros, the closing one and the suffix bits, and after the lane's last pixel
// of a tile the three flush operations. A stall freezes it, while the queue
// still takes records, because the read credit keeps room for them.
module lane_binarize (
    input  logic        clk,
    input  logic        rst,

    // records from the context modeler
    input  logic        rec_valid,
    input  logic [3:0]  rec_class,
    input  logic [5:0]  rec_zeros,
    input  logic [4:0]  rec_suffix_len,
    input  logic [15:0] rec_suffix,
    input  logic        rec_escape,
    input  logic        rec_first,
    input  logic        rec_last,
    input  logic        rec_frame,

    // operations to the coder
    output logic        op_valid,
    input  logic        op_stall,
    output logic        op_bin,
    output logic [7:0]  op_ctx,
    output logic        op_flush,
    output logic        op_eot,
    output logic        op_frame,

    // occupancy for the read credit and the latency check
    output logic        op_take,
    output logic        first_take,
    output logic [1:0]  held_pixels
);

    localparam int RECORD_BITS = 35;

    typedef enum logic [1:0] {
        PHASE_UNARY,
        PHASE_SUFFIX,
        PHASE_FLUSH
    } phase_t;

    // record packing
    logic [RECORD_BITS-1:0] rec_word;

    assign rec_word = {rec_frame, rec_last, rec_first, rec_escape, rec_suffix, rec_suffix_len, rec_zeros, rec_class};

    // two-entry queue
    logic [1:0][RECORD_BITS-1:0] queue_word;
    logic [1:0]                  queue_count;

    // binarizer state
    logic        busy;
    phase_t      phase;
    logic [3:0]  class_id;
    logic [5:0]  zeros_left;
    logic [3:0]  unary_pos;
    logic [15:0] suffix_bits;
    logic [4:0]  suffix_left;
    logic [1:0]  suffix_pos;
    logic        escape;
    logic        last;
    logic [1:0]  flush_left;
    logic        first_op;
    logic        frame;

    // current operation
    logic       at_one;
    logic [3:0] position;

    assign at_one = zeros_left == 6'd0;

    always_comb begin
        if (phase == PHASE_UNARY) begin
            position = unary_pos;
        end else if (escape) begin
            position = 4'd15;
        end else begin
            position = 4'd12 + 4'(suffix_pos);
        end
    end

    assign op_valid = busy;
    assign op_bin = (phase == PHASE_UNARY) ? at_one : suffix_bits[15];
    assign op_ctx = {class_id, position};
    assign op_flush = phase == PHASE_FLUSH;
    assign op_eot = (phase == PHASE_FLUSH) && (flush_left == 2'd1);
    assign op_frame = frame;

    // end of the record
    logic record_end;

    always_comb begin
        case (phase)
            PHASE_UNARY: record_end = at_one && (suffix_left == 5'd0) && !last;
            PHASE_SUFFIX: record_end = (suffix_left == 5'd1) && !last;
            default: record_end = flush_left == 2'd1;
        endcase
    end

    assign op_take = busy && !op_stall;
    assign first_take = op_take && first_op;

    // load and queue control
    logic                   free;
    logic                   queue_empty;
    logic                   load;
    logic [RECORD_BITS-1:0] load_word;
    logic                   push;
    logic                   pop;
    logic [1:0]             push_index;

    assign free = !busy || (op_take && record_end);
    assign queue_empty = queue_count == 2'd0;
    assign load = free && (!queue_empty || rec_valid);
    assign load_word = queue_empty ? rec_word : queue_word[0];
    assign push = rec_valid && !(free && queue_empty);
    assign pop = free && !queue_empty;
    assign push_index = queue_count - 2'(pop);

    assign held_pixels = 2'(busy) + queue_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_word <= '0;
            queue_count <= '0;
        end else begin
            if (pop) begin
                queue_word[0] <= queue_word[1];
            end
            if (push) begin
                queue_word[push_index[0]] <= rec_word;
            end
            queue_count <= queue_count + 2'(push) - 2'(pop);
        end
    end

    // the read credit keeps a place free for every record
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(push && push_index == 2'd2));
        end
    end

    // binarizer sequence
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            phase <= PHASE_UNARY;
            class_id <= '0;
            zeros_left <= '0;
            unary_pos <= '0;
            suffix_bits <= '0;
            suffix_left <= '0;
            suffix_pos <= '0;
            escape <= 1'b0;
            last <= 1'b0;
            flush_left <= '0;
            first_op <= 1'b0;
            frame <= 1'b0;
        end else if (free) begin
            busy <= load;
            first_op <= load;
            if (load) begin
                phase <= PHASE_UNARY;
                class_id <= load_word[3:0];
                zeros_left <= load_word[9:4];
                unary_pos <= '0;
                suffix_left <= load_word[14:10];
                suffix_bits <= load_word[30:15];
                suffix_pos <= '0;
                escape <= load_word[31];
                last <= load_word[33];
                flush_left <= 2'd3;
                if (load_word[32]) begin
                    frame <= load_word[34];
                end
            end
        end else if (op_take) begin
            first_op <= 1'b0;
            case (phase)
                PHASE_UNARY: begin
                    if (!at_one) begin
                        zeros_left <= zeros_left - 6'd1;
                        unary_pos <= (unary_pos == 4'd11) ? 4'd11 : unary_pos + 4'd1;
                    end else if (suffix_left != 5'd0) begin
                        phase <= PHASE_SUFFIX;
                    end else begin
                        phase <= PHASE_FLUSH;
                    end
                end
                PHASE_SUFFIX: begin
                    suffix_bits <= {suffix_bits[14:0], 1'b0};
                    suffix_left <= suffix_left - 5'd1;
                    suffix_pos <= (suffix_pos == 2'd2) ? 2'd2 : suffix_pos + 2'd1;
                    if (suffix_left == 5'd1) begin
                        phase <= PHASE_FLUSH;
                    end
                end
                default: begin
                    flush_left <= flush_left - 2'd1;
                end
            endcase
        end
    end

endmodule
