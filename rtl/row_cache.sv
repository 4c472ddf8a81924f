// Row cache storage: units of four 64-bit words, written by halves, one read port per lane
module row_cache #(
    parameter int UNITS = 20,
    parameter int PORTS = 4
) (
    input  logic                                   clk,
    input  logic                                   scan_en,

    // fill write, one word or half word a cycle
    input  logic                                   wr_en,
    input  logic [$clog2(4*UNITS)-1:0]             wr_addr,
    input  logic [1:0]                             wr_halves,
    input  logic [63:0]                            wr_data,

    // pixel reads, select is {word, position}
    input  logic [PORTS-1:0][$clog2(16*UNITS)-1:0] rd_sel,
    output logic [PORTS-1:0][15:0]                 rd_pix
);

    logic [8*UNITS-1:0][31:0]  halves;
    logic [16*UNITS-1:0][15:0] pixels;

    // Each half word has its own clock gate, opened only in the cycle that it is written, so
    // the storage flip-flops need no hold multiplexers.
    for (genvar index = 0; index < 8 * UNITS; index++) begin : g_half
        logic        half_en;
        logic        half_clk;
        logic [31:0] half_q;

        assign half_en = wr_en && wr_halves[index % 2] && (wr_addr == ($clog2(4*UNITS))'(index / 2));

        clk_gate u_gate (
            .clk     (clk),
            .en      (half_en),
            .test_en (scan_en),
            .gclk    (half_clk)
        );

        always_ff @(posedge half_clk) begin
            half_q <= wr_data[32 * (index % 2) +: 32];
        end

        assign halves[index] = half_q;
    end

    assign pixels = halves;

    // The read is split at the select's top power of two, so that neither
    // part can be indexed past its end: the low 256 pixels by the low eight
    // bits of the select, the top 64 by the low six. With the select's top
    // bit set, its two bits in between are ignored, so a select past the
    // last pixel reads a defined pixel of the top 64. The walker's assertion
    // shows that no read in use goes past the last pixel. Both parts have a
    // power-of-two size only with 20 units, the walker's ring.
    localparam int SEL_BITS = $clog2(16 * UNITS);
    localparam int LOW_PIXELS = 1 << (SEL_BITS - 1);
    localparam int HIGH_BITS = $clog2(16 * UNITS - LOW_PIXELS);

    logic [LOW_PIXELS-1:0][15:0]             low_pixels;
    logic [16*UNITS-LOW_PIXELS-1:0][15:0]    high_pixels;

    assign low_pixels = pixels[LOW_PIXELS-1:0];
    assign high_pixels = pixels[16*UNITS-1:LOW_PIXELS];

    for (genvar port = 0; port < PORTS; port++) begin : g_port
        assign rd_pix[port] = rd_sel[port][SEL_BITS-1]
                            ? high_pixels[rd_sel[port][HIGH_BITS-1:0]]
                            : low_pixels[rd_sel[port][SEL_BITS-2:0]];
    end

endmodule
