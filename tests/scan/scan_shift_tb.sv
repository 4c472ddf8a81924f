// Shift through every scan chain of a netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int PERIOD = 17;
    localparam int PATTERN = 4 * PERIOD;
    localparam real HALF_CYCLE = 5.0;

    // ports of the netlist
    logic        clk;
    logic        rst_n;
    logic [63:0] s_axis_pix_tdata;
    logic        s_axis_pix_tvalid;
    logic        s_axis_pix_tready;
    logic        s_axis_pix_tlast;
    logic        s_axis_pix_tuser;
    logic [63:0] m_axis_enc_tdata;
    logic        m_axis_enc_tvalid;
    logic        m_axis_enc_tready;
    logic        m_axis_enc_tlast;
    logic        hclk;
    logic        ahb_hresetn;
    logic        ahb_hsel;
    logic [11:0] ahb_haddr;
    logic [1:0]  ahb_htrans;
    logic        ahb_hwrite;
    logic [2:0]  ahb_hsize;
    logic [31:0] ahb_hwdata;
    logic        ahb_hready;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic        tck;
    logic        tms;
    logic        tdi;
    logic        tdo;
    logic        trst_n;
    logic        scan_en;
    logic        scan_mode;
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    musanze_enc dut (.*);

    // one tester clock for both register clocks
    assign hclk = clk;

    int length [CHAINS];
    int longest;

    // A walking one, then its complement. The one stands at a different
    // phase in each chain, so that two chains swapped are seen too.
    function automatic logic pattern_bit(int chain, int k);
        logic one;
        one = ((k + chain) % PERIOD) == 0;
        return k < PATTERN ? one : !one;
    endfunction

    // chain lengths from the chain file, whose positions must count up
    task automatic read_chains();
        string path;
        string line;
        string name;
        string domain;
        string arm;
        string lockup;
        int file;
        int chain;
        int position;
        int fields;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no chain file: give +chains=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open the chain file %s", path);
        end
        foreach (length[c]) begin
            length[c] = 0;
        end
        while ($fgets(line, file) > 0) begin
            if (line.len() == 0 || line[0] == "#" || line == "\n") begin
                continue;
            end
            fields = $sscanf(line, "%d %d %s %s %s %s", chain, position, name, domain, arm, lockup);
            if (fields != 6 || chain < 0 || chain >= CHAINS) begin
                $fatal(1, "cannot read the chain file's line: %s", line);
            end
            if (position != length[chain] + 1) begin
                $fatal(1, "chain %0d: position %0d follows %0d", chain, position, length[chain]);
            end
            length[chain] = position;
        end
        $fclose(file);
        longest = 0;
        foreach (length[c]) begin
            if (length[c] == 0) begin
                $fatal(1, "chain %0d has no flip-flop in the chain file", c);
            end
            longest = length[c] > longest ? length[c] : longest;
        end
    endtask

    initial begin
        int errors;
        int checked;
        logic expected;

        read_chains();

        // test mode, TAP held in reset with tck stopped
        clk = 1'b0;
        rst_n = 1'b0;
        ahb_hresetn = 1'b0;
        trst_n = 1'b0;
        tck = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = '0;
        s_axis_pix_tdata = '0;
        s_axis_pix_tvalid = 1'b0;
        s_axis_pix_tlast = 1'b0;
        s_axis_pix_tuser = 1'b0;
        m_axis_enc_tready = 1'b0;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = '0;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = '0;
        ahb_hready = 1'b1;

        // Bit k goes in before rising edge k and must reach scan_out after
        // exactly the chain's length of edges, inverted for an odd length
        // since every flip-flop has only QN. Lockup latches add no edge.
        errors = 0;
        checked = 0;
        for (int k = 0; k < longest + 2 * PATTERN; k++) begin
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = pattern_bit(c, k);
            end
            #(HALF_CYCLE) clk = 1'b1;
            #(HALF_CYCLE) clk = 1'b0;
            for (int c = 0; c < CHAINS; c++) begin
                int sent;
                sent = k - length[c] + 1;
                if (sent < 0 || sent >= 2 * PATTERN) begin
                    continue;
                end
                expected = pattern_bit(c, sent) ^ length[c][0];
                checked++;
                if (scan_out[c] !== expected) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("chain %0d: bit %0d came out as %b after %0d edges, expected %b",
                                 c, sent, scan_out[c], length[c], expected);
                    end
                end
            end
        end

        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %2d: %0d flip-flops", c, length[c]);
        end
        if (errors != 0 || checked != CHAINS * 2 * PATTERN) begin
            $fatal(1, "scan shift: %0d of %0d bits wrong", errors, checked);
        end
        $display("scan shift: all %0d bits of %0d chains came out after their chain's length", checked, CHAINS);
        $finish;
    end

endmodule
