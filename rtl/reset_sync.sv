// Core reset synchronizer
//
// The pin is sampled by two plain flip-flops, since ASAP7 has no scan
// flip-flop with an asynchronous reset, so the clock must run while rst_n is
// low. In scan mode the pin drives the reset directly, so that the tester
// controls it. The bypass is one instantiated AO22 gated by scan_mode, so
// that holding scan_mode at 0 cuts the pin from the core reset in the
// netlist too; left to synthesis, the mux was merged into a form in which
// the raw pin still reached every core flip-flop.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_out
);

    logic meta_q;
    logic sync_q;
    logic pin_low;
    logic sync_low;
    logic func_mode;

    always_ff @(posedge clk) begin
        meta_q <= rst_n_in;
        sync_q <= meta_q;
    end

    assign pin_low = ~rst_n_in;
    assign sync_low = ~sync_q;
    assign func_mode = ~scan_mode;

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (scan_mode),
        .A2 (pin_low),
        .B1 (func_mode),
        .B2 (sync_low),
        .Y  (rst_out)
    );

endmodule
