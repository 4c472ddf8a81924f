// Reset of a netlist from an unknown state, with IDCODE read after trst_n
`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real CLK_HALF = 0.5555;
    localparam real HCLK_HALF = 1.25;
    localparam real TCK_HALF = 10.0;
    localparam logic [31:0] IDCODE = 32'h10E4_C001;
    localparam int RESET_CYCLES = 8;
    localparam int RUN_CYCLES = 400;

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

    // free-running clocks, asynchronous to each other
    initial begin
        clk = 1'b0;
        forever #(CLK_HALF) clk = !clk;
    end

    initial begin
        hclk = 1'b0;
        #0.3;
        forever #(HCLK_HALF) hclk = !hclk;
    end

    // Each output is watched from the time its reset has acted to the end,
    // at the falling edge of its clock.
    bit core_watched;
    bit fabric_watched;
    bit tap_watched;
    int x_count;

    task automatic report_x(string name, logic [15:0] value);
        if ($isunknown(value)) begin
            x_count++;
            if (x_count <= 10) begin
                $display("%t: %s is %0b", $realtime, name, value);
            end
        end
    endtask

    always @(negedge clk) begin
        if (core_watched) begin
            report_x("s_axis_pix_tready", 16'(s_axis_pix_tready));
            report_x("m_axis_enc_tvalid", 16'(m_axis_enc_tvalid));
            report_x("m_axis_enc_tlast", 16'(m_axis_enc_tlast));
            report_x("scan_out", scan_out);
        end
        if (tap_watched) begin
            report_x("tdo", 16'(tdo));
        end
    end

    always @(negedge hclk) begin
        if (fabric_watched) begin
            report_x("ahb_hreadyout", 16'(ahb_hreadyout));
            report_x("ahb_hresp", 16'(ahb_hresp));
        end
    end

    initial begin
        logic [31:0] shifted;

        // power-up with every register, macro and data input unknown
        rst_n = 1'b0;
        ahb_hresetn = 1'b0;
        trst_n = 1'b0;
        tck = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 'x;
        s_axis_pix_tdata = 'x;
        s_axis_pix_tvalid = 1'b0;
        s_axis_pix_tlast = 1'bx;
        s_axis_pix_tuser = 1'bx;
        m_axis_enc_tready = 1'b1;
        ahb_hsel = 1'b0;
        ahb_haddr = 'x;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'bx;
        ahb_hsize = 'x;
        ahb_hwdata = 'x;
        ahb_hready = 1'b1;

        // trst_n clears the TAP at once; the other two resets act after the
        // synchronizer's two edges and one more.
        #1 tap_watched = 1'b1;
        repeat (4) @(posedge hclk);
        #0.1 fabric_watched = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1 core_watched = 1'b1;

        // release, the AHB reset on an hclk edge
        @(posedge hclk);
        #0.1 ahb_hresetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        #(5 * TCK_HALF) trst_n = 1'b1;

        // core out of reset, lanes initializing, tck still stopped
        repeat (RUN_CYCLES) @(posedge clk);

        // IDCODE through Run-Test/Idle, Select-DR, Capture-DR and Shift-DR;
        // TMS changes on the falling edge and TDO is read before the rising
        // edge.
        shifted = 'x;
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b0);
        tap_step(1'b0);
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            #(TCK_HALF - 1.0);
            shifted[bit_index] = tdo;
            #1.0 tck = 1'b1;
            #(TCK_HALF) tck = 1'b0;
        end
        tap_step(1'b1);
        tap_step(1'b1);
        tap_step(1'b0);
        repeat (20) @(posedge clk);

        $display("IDCODE shifted out: %h", shifted);
        if (shifted !== IDCODE) begin
            $fatal(1, "the TAP gave %h after trst_n, not IDCODE %h", shifted, IDCODE);
        end
        if (x_count != 0) begin
            $fatal(1, "%0d unknown values on control outputs after reset", x_count);
        end
        $display("reset check: no control output unknown after reset, IDCODE read after trst_n");
        $finish;
    end

    // one tck cycle with TMS set on the falling edge
    task automatic tap_step(logic tms_value);
        tms = tms_value;
        #(TCK_HALF) tck = 1'b1;
        #(TCK_HALF) tck = 1'b0;
    endtask

endmodule
