// Simulation model of the kit's 128x64 two-port register file
//
// Pins as in the kit's LEF, enables active high and mask bit 1 for write.
// A read without ren_in, or of the word that is written at the same edge,
// returns unknown data. With +sram_fault=TEXT, an instance whose path
// contains TEXT reads bit 0 of word 5 as 1.
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    localparam logic [6:0] STUCK_WORD = 7'd5;

    logic [63:0] words [128];
    logic        stuck;

    // stuck bit for BIST tests
    initial begin
        string pattern;
        string scope;

        stuck = 1'b0;
        scope = $sformatf("%m");
        if ($value$plusargs("sram_fault=%s", pattern)) begin
            for (int i = 0; i + pattern.len() <= scope.len(); i++) begin
                if (pattern.len() > 0 && scope.substr(i, i + pattern.len() - 1) == pattern) begin
                    stuck = 1'b1;
                end
            end
        end
    end

    // write port
    always @(posedge wclk) begin
        if (wen_in) begin
            words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // read port
    // Both clocks are one net in the wrapper, so a write at this edge is seen
    // by its enable and address.
    always @(posedge rclk) begin
        logic [63:0] value;

        if (!ren_in) begin
            rdata_out <= 'x;
        end else begin
            if (wen_in && waddr_in == raddr_in) begin
                value = 'x;
            end else begin
                value = words[raddr_in];
            end
            if (stuck && raddr_in == STUCK_WORD) begin
                value[0] = 1'b1;
            end
            rdata_out <= value;
        end
    end

endmodule
