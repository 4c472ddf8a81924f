// Lane predictor, stage 2 of the lane pipeline
//
// We take the pixel and its four neighbours from the lane input register and
// register the 16-bit residual and the activity class. Every residual
// candidate is formed in parallel with the gradients, so the direction
// decision only drives the last select. The interpolation residual
// x - ((n0 + n1 + 1) >> 1) is taken as bits 16:1 of 2x - n0 - n1, which needs
// no rounding adder.
module lane_predict (
    input  logic             clk,
    input  logic             rst,
    input  logic             pix_valid,
    input  logic [15:0]      pix_value,
    input  logic [3:0][15:0] pix_nb,
    input  logic [2:0]       pix_step,
    input  logic             pix_first,
    input  logic             pix_last,
    input  logic             pix_frame,
    output logic             res_valid,
    output logic [15:0]      res_error,
    output logic [3:0]       res_class,
    output logic             res_first,
    output logic             res_last,
    output logic             res_frame
);

    function automatic logic [2:0] quantize(input logic [15:0] magnitude);
        if (magnitude == 16'd0) begin
            return 3'd0;
        end else if (magnitude < 16'd18) begin
            return 3'd1;
        end else if (magnitude < 16'd67) begin
            return 3'd2;
        end else if (magnitude < 16'd276) begin
            return 3'd3;
        end
        return 3'd4;
    endfunction

    logic        coarse;
    logic [15:0] n0;
    logic [15:0] n1;
    logic [15:0] n2;
    logic [15:0] n3;

    assign coarse = pix_step == 3'd0;
    assign n0 = pix_nb[0];
    assign n1 = pix_nb[1];
    assign n2 = pix_nb[2];
    assign n3 = pix_nb[3];

    // gradient magnitudes
    // Step 0 uses D1 = d - b and D2 = b - c, the other steps n0 - n1 and
    // n2 - n3. Only magnitudes are needed, so D2 is formed as n2 - n1.
    logic [15:0] grad1_left;
    logic [15:0] grad2_right;
    logic [15:0] mag1;
    logic [15:0] mag2;
    logic [15:0] mag3;

    assign grad1_left = coarse ? n3 : n0;
    assign grad2_right = coarse ? n1 : n3;
    assign mag1 = (grad1_left >= n1) ? grad1_left - n1 : n1 - grad1_left;
    assign mag2 = (n2 >= grad2_right) ? n2 - grad2_right : grad2_right - n2;
    assign mag3 = (n0 >= n2) ? n0 - n2 : n2 - n0;

    // activity class
    logic [3:0] activity;
    logic [3:0] class_id;

    assign activity = 4'(quantize(mag1)) + 4'(quantize(mag2)) + 4'(quantize(mag3));

    always_comb begin
        if (!coarse) begin
            class_id = activity;
        end else if (activity <= 4'd2) begin
            class_id = 4'd13;
        end else if (activity <= 4'd6) begin
            class_id = 4'd14;
        end else begin
            class_id = 4'd15;
        end
    end

    // interpolation residuals
    logic [15:0] err_pair01;
    logic [15:0] err_pair23;

    assign err_pair01 = 16'(({pix_value, 1'b0} - {1'b0, n0} - {1'b0, n1}) >> 1);
    assign err_pair23 = 16'(({pix_value, 1'b0} - {1'b0, n2} - {1'b0, n3}) >> 1);

    // median residuals, with a = n0, b = n1, c = n2
    logic [15:0] err_west;
    logic [15:0] err_north;
    logic [15:0] err_plane;
    logic        a_le_b;
    logic        c_ge_a;
    logic        c_ge_b;
    logic        c_le_a;
    logic        c_le_b;

    assign err_west = pix_value - n0;
    assign err_north = pix_value - n1;
    assign err_plane = pix_value - n0 - n1 + n2;
    assign a_le_b = n0 <= n1;
    assign c_ge_a = n2 >= n0;
    assign c_ge_b = n2 >= n1;
    assign c_le_a = n2 <= n0;
    assign c_le_b = n2 <= n1;

    // residual select
    logic [15:0] err_sel;

    always_comb begin
        if (!coarse) begin
            err_sel = (mag1 <= mag2) ? err_pair01 : err_pair23;
        end else if (c_ge_a && c_ge_b) begin
            err_sel = a_le_b ? err_west : err_north;
        end else if (c_le_a && c_le_b) begin
            err_sel = a_le_b ? err_north : err_west;
        end else begin
            err_sel = err_plane;
        end
    end

    // stage 2 register
    always_ff @(posedge clk) begin
        if (rst) begin
            res_valid <= 1'b0;
            res_error <= '0;
            res_class <= '0;
            res_first <= 1'b0;
            res_last <= 1'b0;
            res_frame <= 1'b0;
        end else begin
            res_valid <= pix_valid;
            res_error <= err_sel;
            res_class <= class_id;
            res_first <= pix_first;
            res_last <= pix_last;
            res_frame <= pix_frame;
        end
    end

endmodule
