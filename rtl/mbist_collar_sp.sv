// BIST collar of a single-port 256x64 macro
//
// While bist_sel is high the broadcast operation drives the macro in place of
// the functional port. The pattern of a read is kept for one cycle and
// compared with the read data when it arrives, and any mismatch sets the
// sticky fail bit until bist_clr.
module mbist_collar_sp (
    input  logic        clk,
    input  logic        rst,

    input  logic        bist_sel,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic        bist_val,
    input  logic        bist_ckb,
    input  logic        bist_clr,
    input  logic [7:0]  bist_addr,
    output logic        bist_fail,

    input  logic        func_ce,
    input  logic        func_we,
    input  logic [7:0]  func_addr,
    input  logic [63:0] func_wdata,

    output logic        mem_ce,
    output logic        mem_we,
    output logic [7:0]  mem_addr,
    output logic [63:0] mem_wdata,
    input  logic [63:0] mem_rdata
);

    // The datapath reset is held high for the whole run, so the collar clears
    // its state only while BIST select is low.
    logic collar_rst;

    assign collar_rst = rst & ~bist_sel;

    // pattern of this address
    logic pattern_even;
    logic pattern_odd;

    assign pattern_even = bist_val ^ (bist_ckb & bist_addr[0]);
    assign pattern_odd = bist_val ^ (bist_ckb & ~bist_addr[0]);

    // macro port
    assign mem_ce = bist_sel ? (bist_we | bist_re) : func_ce;
    assign mem_we = bist_sel ? bist_we : func_we;
    assign mem_addr = bist_sel ? bist_addr : func_addr;
    assign mem_wdata = bist_sel ? {32{pattern_odd, pattern_even}} : func_wdata;

    // expected read data
    logic compare_q;
    logic expect_even_q;
    logic expect_odd_q;
    logic fail_q;
    logic mismatch;

    always_ff @(posedge clk) begin
        if (collar_rst) begin
            compare_q <= 1'b0;
            expect_even_q <= 1'b0;
            expect_odd_q <= 1'b0;
        end else begin
            compare_q <= bist_sel & bist_re;
            expect_even_q <= pattern_even;
            expect_odd_q <= pattern_odd;
        end
    end

    assign mismatch = |(mem_rdata ^ {32{expect_odd_q, expect_even_q}});

    always_ff @(posedge clk) begin
        if (collar_rst | bist_clr) begin
            fail_q <= 1'b0;
        end else if (compare_q & mismatch) begin
            fail_q <= 1'b1;
        end
    end

    assign bist_fail = fail_q;

endmodule
