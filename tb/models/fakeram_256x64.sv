// Simulation model of the kit's 256x64 single-port macro
//
// Pins as in the kit's LEF, all active high. A cycle with ce_in writes when
// we_in is high and reads otherwise; the read data is unknown after a write
// cycle and after a cycle without ce_in. With +sram_fault=TEXT every instance
// whose path contains TEXT reads bit 0 of word 5 as 1, for BIST tests.
module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    localparam logic [7:0] FAULT_WORD = 8'd5;

    logic [63:0] mem [256];
    logic        fault;
    string       fault_text;
    string       path;

    // fault selection
    initial begin
        fault = 1'b0;
        path = $sformatf("%m");
        if ($value$plusargs("sram_fault=%s", fault_text) && fault_text.len() > 0) begin
            for (int start = 0; start + fault_text.len() <= path.len(); start++) begin
                if (path.substr(start, start + fault_text.len() - 1) == fault_text) begin
                    fault = 1'b1;
                end
            end
        end
        if (fault) begin
            $display("%s: bit 0 of word %0d stuck at 1", path, FAULT_WORD);
        end
    end

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= 'x;
        end else if (ce_in) begin
            if (fault && addr_in == FAULT_WORD) begin
                rd_out <= mem[addr_in] | 64'd1;
            end else begin
                rd_out <= mem[addr_in];
            end
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
