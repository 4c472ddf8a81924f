// BIST collar of a two-port 128x64 context macro
//
// While bist_sel is high the broadcast operation takes the macro's ports,
// writes through the full mask and reads on the read port. Operations above
// word 127 are ignored. Read data goes straight back to the coder, and the
// collar only compares it, one cycle after the read, into a sticky fail bit.
module mbist_collar_2p (
    input  logic        clk,
    input  logic        rst,

    // broadcast operation
    input  logic        bist_sel,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic        bist_val,
    input  logic        bist_ckb,
    input  logic        bist_clr,
    input  logic [7:0]  bist_addr,
    output logic        bist_fail,

    // functional ports
    input  logic        func_ren,
    input  logic [6:0]  func_raddr,
    input  logic        func_wen,
    input  logic [6:0]  func_waddr,
    input  logic [63:0] func_wdata,
    input  logic [63:0] func_wmask,

    // macro ports
    output logic        mem_ren,
    output logic [6:0]  mem_raddr,
    output logic        mem_wen,
    output logic [6:0]  mem_waddr,
    output logic [63:0] mem_wdata,
    output logic [63:0] mem_wmask,
    input  logic [63:0] mem_rdata
);

    // The datapath reset stays high for the whole run, so the collar clears
    // its own state only while BIST select is low.
    logic collar_rst;
    logic in_range;
    logic pattern_even;
    logic pattern_odd;

    assign collar_rst = rst & ~bist_sel;
    assign in_range = ~bist_addr[7];
    assign pattern_even = bist_val ^ (bist_ckb & bist_addr[0]);
    assign pattern_odd = bist_val ^ (bist_ckb & ~bist_addr[0]);

    // port muxes
    assign mem_ren = bist_sel ? (bist_re & in_range) : func_ren;
    assign mem_raddr = bist_sel ? bist_addr[6:0] : func_raddr;
    assign mem_wen = bist_sel ? (bist_we & in_range) : func_wen;
    assign mem_waddr = bist_sel ? bist_addr[6:0] : func_waddr;
    assign mem_wdata = bist_sel ? {32{pattern_odd, pattern_even}} : func_wdata;
    assign mem_wmask = bist_sel ? '1 : func_wmask;

    // compare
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
            compare_q <= bist_sel & bist_re & in_range;
            expect_even_q <= pattern_even;
            expect_odd_q <= pattern_odd;
        end
    end

    assign mismatch = |(mem_rdata ^ {32{expect_odd_q, expect_even_q}});

    always_ff @(posedge clk) begin
        if (collar_rst || bist_clr) begin
            fail_q <= 1'b0;
        end else if (compare_q && mismatch) begin
            fail_q <= 1'b1;
        end
    end

    assign bist_fail = fail_q;

endmodule
