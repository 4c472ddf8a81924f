// Memory BIST of a netlist, started and read back through the TAP alone
`timescale 1ns / 1ps

module bist_tap_tb;

    localparam real CLK_HALF = 0.5555;
    localparam real HCLK_HALF = 1.25;
    localparam real TCK_HALF = 10.0;
    localparam int MACROS = 12;
    localparam int RESET_CYCLES = 8;
    localparam int MARCH_CYCLES = 5120;
    localparam int DONE_LIMIT = 8000;
    localparam real WATCHDOG_NS = 20000.0;
    localparam logic [3:0] IR_CAPTURE = 4'b0101;
    localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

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

    int cycle;

    always @(posedge clk) begin
        cycle++;
    end

    initial begin
        #(WATCHDOG_NS);
        $fatal(1, "watchdog: no BIST result after %0.0f ns", WATCHDOG_NS);
    end

    int errors;

    task automatic fail(string message);
        errors++;
        $error("%s", message);
    endtask

    // One tck cycle. TMS and TDI change on the falling edge, and TDO, which
    // the TAP moves on the falling edge too, is read just before the rising
    // edge.
    task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #(TCK_HALF) tdo_value = tdo;
        tck = 1'b1;
        #(TCK_HALF) tck = 1'b0;
    endtask

    // from Run-Test/Idle through an instruction scan and back
    task automatic load_ir(logic [3:0] code);
        logic [3:0] captured;
        logic unused;
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, code[i], captured[i]);
        end
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        if (captured !== IR_CAPTURE) begin
            fail($sformatf("instruction register captured %b before %b, expected %b", captured, code, IR_CAPTURE));
        end
    endtask

    // from Run-Test/Idle through a data scan of width bits and back
    task automatic scan_dr(int width, output logic [31:0] value);
        logic unused;
        value = '0;
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        for (int i = 0; i < width; i++) begin
            tap_step(i == width - 1, 1'b0, value[i]);
        end
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
    endtask

    initial begin
        logic [11:0] expected;
        logic [31:0] value;
        logic [12:0] status;
        logic unused;
        int expected_bit;
        int start_cycle;
        int done_cycle;
        int polls;

        // A run with a planted macro fault names the fail bit that it must set.
        expected = '0;
        if ($value$plusargs("expect_fail=%d", expected_bit)) begin
            if (expected_bit < 0 || expected_bit >= MACROS) begin
                $fatal(1, "+expect_fail=%0d names no macro", expected_bit);
            end
            expected[expected_bit] = 1'b1;
        end

        // every reset asserted, functional mode, ports quiet
        rst_n = 1'b0;
        ahb_hresetn = 1'b0;
        trst_n = 1'b0;
        tck = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        s_axis_pix_tdata = '0;
        s_axis_pix_tvalid = 1'b0;
        s_axis_pix_tlast = 1'b0;
        s_axis_pix_tuser = 1'b0;
        m_axis_enc_tready = 1'b1;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = '0;
        ahb_hready = 1'b1;
        errors = 0;

        // release, the AHB reset on an hclk edge
        repeat (RESET_CYCLES) @(posedge clk);
        @(posedge hclk);
        #0.1 ahb_hresetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        #(5 * TCK_HALF) trst_n = 1'b1;

        // Test-Logic-Reset to Run-Test/Idle, then start the run at Update-IR
        tap_step(1'b0, 1'b0, unused);
        load_ir(IR_MBIST_RUN);
        start_cycle = cycle;

        // Poll done through MBIST_RUN's own register. The first scan comes
        // right after the start, so a done stuck high is seen there.
        done_cycle = -1;
        polls = 0;
        while (done_cycle < 0 && cycle - start_cycle < DONE_LIMIT) begin
            scan_dr(1, value);
            polls++;
            if (value[0] === 1'b1) begin
                done_cycle = cycle;
            end else if (value[0] !== 1'b0) begin
                break;
            end
        end
        if ($isunknown(value[0])) begin
            fail($sformatf("MBIST_RUN read done as %b in poll %0d", value[0], polls));
        end else if (done_cycle < 0) begin
            fail($sformatf("done still low %0d clk cycles after MBIST_RUN", DONE_LIMIT));
        end else if (polls == 1) begin
            fail("done read high in the first poll after MBIST_RUN");
        end else if (done_cycle - start_cycle < MARCH_CYCLES) begin
            fail($sformatf("done after %0d clk cycles, a full March C- takes at least %0d",
                           done_cycle - start_cycle, MARCH_CYCLES));
        end else begin
            $display("done read high in poll %0d, %0d clk cycles after MBIST_RUN", polls, done_cycle - start_cycle);
        end

        // results, shifted out from done
        load_ir(IR_MBIST_STATUS);
        scan_dr(13, value);
        status = value[12:0];
        $display("MBIST_STATUS read %b, done in bit 0", status);
        if (status[0] !== 1'b1) begin
            fail($sformatf("MBIST_STATUS reads done as %b", status[0]));
        end
        if (status[12:1] !== expected) begin
            fail($sformatf("fail bits %b, expected %b", status[12:1], expected));
        end

        if (errors != 0) begin
            $display("bist check: failed with %0d error%s", errors, errors == 1 ? "" : "s");
        end else if (expected == '0) begin
            $display("bist check: %0d macros pass, done read through the TAP", MACROS);
        end else begin
            $display("bist check: macro %0d fails as planted, %0d macros pass, done read through the TAP",
                     expected_bit, MACROS - 1);
        end
        $finish;
    end

endmodule
