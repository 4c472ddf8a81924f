// Two-stage synchronizer
module sync_2ff #(
    parameter int        WIDTH       = 1,
    parameter bit        RESET_VALUE = 1'b0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] meta_q;
    logic [WIDTH-1:0] sync_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            meta_q <= {WIDTH{RESET_VALUE}};
            sync_q <= {WIDTH{RESET_VALUE}};
        end else begin
            meta_q <= d;
            sync_q <= meta_q;
        end
    end

    assign q = sync_q;

endmodule
