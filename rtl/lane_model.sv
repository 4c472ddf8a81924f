// Lane context modeler, stage 3 of the lane pipeline
//
// We keep A, N and the Golomb parameter k of the lane's 16 classes in
// flip-flops. In stage 3 the pixel reads k of its class, maps its residual and
// splits it into the unary count and suffix bits of the length-limited Golomb
// code, while A and N are updated. The k of the updated class is found in the
// next cycle from registered copies of the new A and N, which the next pixel,
// at least four cycles behind, always sees.
module lane_model (
    input  logic        clk,
    input  logic        rst,
    input  logic        stats_clear,
    input  logic        res_valid,
    input  logic [15:0] res_error,
    input  logic [3:0]  res_class,
    input  logic        res_first,
    input  logic        res_last,
    input  logic        res_frame,
    output logic        rec_valid,
    output logic [3:0]  rec_class,
    output logic [5:0]  rec_zeros,
    output logic [4:0]  rec_suffix_len,
    output logic [15:0] rec_suffix,
    output logic        rec_escape,
    output logic        rec_first,
    output logic        rec_last,
    output logic        rec_frame,
    output logic [6:0]  rec_bins
);

    localparam logic [21:0] A_START = 22'd1024;
    localparam logic [6:0]  N_START = 7'd1;
    localparam logic [4:0]  K_START = 5'd10;

    logic [15:0][21:0] stat_a;
    logic [15:0][6:0]  stat_n;
    logic [15:0][4:0]  stat_k;

    // class statistics
    logic [21:0] a_now;
    logic [6:0]  n_now;
    logic [4:0]  k_now;

    assign a_now = stat_a[res_class];
    assign n_now = stat_n[res_class];
    assign k_now = stat_k[res_class];

    // A and N update
    // |e| is added as (e ^ sign) with the sign as carry in, so no negation
    // adder sits in front of the A adder.
    logic        err_sign;
    logic [15:0] err_folded;
    logic [21:0] a_sum;
    logic        halve;
    logic [21:0] a_next;
    logic [6:0]  n_next;

    assign err_sign = res_error[15];
    assign err_folded = res_error ^ {16{err_sign}};
    assign a_sum = a_now + 22'(err_folded) + 22'(err_sign);
    assign halve = n_now == 7'd64;
    assign a_next = halve ? (a_sum >> 1) : a_sum;
    assign n_next = halve ? 7'd33 : n_now + 7'd1;

    // k of the updated class, one cycle later
    logic        update_valid;
    logic [3:0]  update_class;
    logic [21:0] update_a;
    logic [6:0]  update_n;
    logic [16:0] below;
    logic [4:0]  k_next;

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            below[k] = (23'(update_n) << k) < 23'(update_a);
        end
        below[16] = 1'b0;
    end

    // N << k grows with k, so below is a thermometer code and k is its length
    always_comb begin
        k_next = '0;
        for (int k = 0; k < 16; k++) begin
            if (below[k] && !below[k + 1]) begin
                k_next = k_next | 5'(k + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || stats_clear) begin
            for (int c = 0; c < 16; c++) begin
                stat_a[c] <= A_START;
                stat_n[c] <= N_START;
                stat_k[c] <= K_START;
            end
            update_valid <= 1'b0;
            update_class <= '0;
            update_a <= '0;
            update_n <= '0;
        end else begin
            if (res_valid) begin
                stat_a[res_class] <= a_next;
                stat_n[res_class] <= n_next;
            end
            if (update_valid) begin
                stat_k[update_class] <= k_next;
            end
            update_valid <= res_valid;
            update_class <= res_class;
            update_a <= a_next;
            update_n <= n_next;
        end
    end

    // pixels of a lane are at least four cycles apart
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(res_valid && update_valid));
            assert (!(res_valid && stats_clear));
        end
    end

    // mapped residual
    logic [15:0] mapped;

    assign mapped = {res_error[14:0], 1'b0} ^ {16{err_sign}};

    // Golomb split
    // One right shift of {M, 0} by k gives the quotient in the upper half and
    // the k low bits of M, most significant first, in the lower half.
    logic [31:0] split;
    logic [15:0] quotient;
    logic        escape;

    assign split = {mapped, 16'd0} >> k_now;
    assign quotient = split[31:16];
    assign escape = quotient > 16'd46;

    assign rec_valid = res_valid;
    assign rec_class = res_class;
    assign rec_zeros = escape ? 6'd47 : quotient[5:0];
    assign rec_suffix_len = escape ? 5'd16 : k_now;
    assign rec_suffix = escape ? mapped - 16'd1 : split[15:0];
    assign rec_escape = escape;
    assign rec_first = res_first;
    assign rec_last = res_last;
    assign rec_frame = res_frame;
    assign rec_bins = escape ? 7'd64 : 7'(quotient[5:0]) + 7'(k_now) + 7'd1;

endmodule
