// Core reset synchronizer
//
// The pin is sampled by three plain flip-flops, since ASAP7 has no scan
// flip-flop with an asynchronous reset, so the clock must run while rst_n is
// low. The core takes its reset from the third. The stream ports' flags take
// an early reset from the second and third together, so that they clear one
// edge before the core takes its reset and leave it with the core: no port
// completes a transfer at an edge at which the logic behind it takes the
// reset. In scan mode the pin drives both resets directly, so that the tester
// controls them. Each bypass is one instantiated AO22 gated by scan_mode, so
// that holding scan_mode at 0 cuts the pin from the resets in the netlist
// too; left to synthesis, the mux was merged into a form in which the raw pin
// still reached every core flip-flop.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_out,
    output logic rst_early
);

    logic meta_q;
    logic sync_q;
    logic hold_q;
    logic pin_low;
    logic hold_low;
    logic early_low;
    logic func_mode;

    always_ff @(posedge clk) begin
        meta_q <= rst_n_in;
        sync_q <= meta_q;
        hold_q <= sync_q;
    end

    assign pin_low = ~rst_n_in;
    assign hold_low = ~hold_q;
    assign early_low = ~(sync_q & hold_q);
    assign func_mode = ~scan_mode;

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (scan_mode),
        .A2 (pin_low),
        .B1 (func_mode),
        .B2 (hold_low),
        .Y  (rst_out)
    );

    AO22x1_ASAP7_75t_R u_bypass_early (
        .A1 (scan_mode),
        .A2 (pin_low),
        .B1 (func_mode),
        .B2 (early_low),
        .Y  (rst_early)
    );

endmodule
