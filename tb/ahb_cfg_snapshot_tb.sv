// Counter reads across a fabric reset, on the configuration slave alone
`timescale 1ns/1ps

module ahb_cfg_snapshot_tb;

    localparam real CLK_PERIOD_NS = 1.111;
    localparam real HCLK_PERIOD_NS = 2.5;
    localparam logic [11:0] ADDR_BIN_COUNT = 12'h014;
    localparam int BINS_A_CYCLE = 7;
    // The counter lags the bins by its step register and its adder.
    localparam int LAG_COUNTS = 3 * BINS_A_CYCLE;
    localparam int TRIALS = 3000;
    localparam int WAIT_LIMIT = 200;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        ahb_hresetn = 1'b0;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic        core_rst = 1'b1;
    logic        cfg_enable;
    logic [2:0]  bins_coded = '0;

    int unsigned bins_total = 0;
    int          errors = 0;
    int          stale = 0;
    int          idle_waits_low = WAIT_LIMIT;
    int          idle_waits_high = 0;
    int          reset_waits_low = WAIT_LIMIT;
    int          reset_waits_high = 0;
    int          behind_waits_low = WAIT_LIMIT;
    int          behind_waits_high = 0;
    int          seed = 1;

    always #(CLK_PERIOD_NS / 2) clk = ~clk;
    always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

    ahb_cfg #(
        .LANES (4)
    ) dut (
        .hclk          (hclk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .clk           (clk),
        .core_rst      (core_rst),
        .bist_active   (1'b0),
        .cfg_enable    (cfg_enable),
        .tile_sent     (1'b0),
        .bins_coded    (bins_coded),
        .input_error   (1'b0)
    );

    // bins coded on every clk cycle once the core is up
    always @(posedge clk) begin
        if (!core_rst) begin
            bins_total <= bins_total + BINS_A_CYCLE;
        end
    end

    // address phase of a read of BIN_COUNT at the next hclk edge
    task automatic start_read(output int unsigned count_at_address);
        ahb_hsel = 1'b1;
        ahb_haddr = ADDR_BIN_COUNT;
        ahb_htrans = 2'b10;
        @(posedge hclk);
        count_at_address = bins_total;
        #0.1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
    endtask

    // A write to another slave (HSEL low) presented behind a read, which the master holds until
    // the read completes. Its HWRITE belongs to no transfer of this slave.
    task automatic present_write_behind();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
    endtask

    task automatic finish_read(output logic [31:0] value, output int unsigned count_at_end, output int waits);
        waits = 0;
        while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
            @(posedge hclk);
            waits++;
            #0.1;
        end
        value = ahb_hrdata;
        count_at_end = bins_total;
    endtask

    initial begin
        int unsigned first_count;
        int unsigned address_count;
        int unsigned end_count;
        logic [31:0] value;
        int waits;
        int hold;
        int reset_length;
        real offset_ns;

        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        bins_coded = 3'(BINS_A_CYCLE);

        repeat (4) @(posedge hclk);
        #0.1;
        ahb_hresetn = 1'b1;
        repeat (4) @(posedge clk);
        #0.1;
        core_rst = 1'b0;
        repeat (20) @(posedge hclk);
        #0.1;

        for (int trial = 0; trial < TRIALS; trial++) begin
            // a read cut by the fabric reset after a drawn wait
            hold = $urandom_range(0, 12);
            reset_length = $urandom_range(1, 6);
            offset_ns = real'($urandom_range(0, 99)) / 100.0 * CLK_PERIOD_NS;
            #(offset_ns);
            @(posedge hclk);
            #0.1;
            start_read(first_count);
            repeat (hold) @(posedge hclk);
            #0.1;
            ahb_hresetn = 1'b0;
            repeat (reset_length) @(posedge hclk);
            #0.1;
            ahb_hresetn = 1'b1;

            // a read in the first cycle after the release
            start_read(address_count);
            finish_read(value, end_count, waits);
            if (waits >= WAIT_LIMIT) begin
                $display("ERROR: trial %0d: no answer within %0d hclk cycles", trial, WAIT_LIMIT);
                errors++;
            end else if (int'(value) + LAG_COUNTS < int'(address_count) || value > end_count) begin
                $display("ERROR: trial %0d: BIN_COUNT read %0d after the fabric reset (held %0d cycles after the cut read, reset %0d cycles), expected %0d to %0d; the cut read began at %0d",
                    trial, value, hold, reset_length, address_count - LAG_COUNTS, end_count, first_count);
                errors++;
                stale++;
            end
            reset_waits_low = (waits < reset_waits_low) ? waits : reset_waits_low;
            reset_waits_high = (waits > reset_waits_high) ? waits : reset_waits_high;
            repeat ($urandom_range(4, 20)) @(posedge hclk);
            #0.1;

            // a read with the handshake idle
            #(real'($urandom_range(0, 99)) / 100.0 * CLK_PERIOD_NS);
            @(posedge hclk);
            #0.1;
            start_read(address_count);
            finish_read(value, end_count, waits);
            if (waits >= WAIT_LIMIT || int'(value) + LAG_COUNTS < int'(address_count) || value > end_count) begin
                $display("ERROR: trial %0d: BIN_COUNT read %0d with the handshake idle after %0d wait states, expected %0d to %0d",
                    trial, value, waits, address_count - LAG_COUNTS, end_count);
                errors++;
            end
            idle_waits_low = (waits < idle_waits_low) ? waits : idle_waits_low;
            idle_waits_high = (waits > idle_waits_high) ? waits : idle_waits_high;

            // a second read in the cycle where the first completes, with a write behind it
            start_read(address_count);
            present_write_behind();
            finish_read(value, end_count, waits);
            ahb_htrans = 2'b00;
            ahb_hwrite = 1'b0;
            if (waits >= WAIT_LIMIT || int'(value) + LAG_COUNTS < int'(address_count) || value > end_count) begin
                $display("ERROR: trial %0d: BIN_COUNT read %0d right behind another after %0d wait states, expected %0d to %0d",
                    trial, value, waits, address_count - LAG_COUNTS, end_count);
                errors++;
            end
            behind_waits_low = (waits < behind_waits_low) ? waits : behind_waits_low;
            behind_waits_high = (waits > behind_waits_high) ? waits : behind_waits_high;
            repeat ($urandom_range(4, 20)) @(posedge hclk);
            #0.1;
            if (errors >= 20) begin
                break;
            end
        end

        $display("FIGURE ahb_snapshot_stale_reads %0d", stale);
        $display("FIGURE ahb_counter_read_waits %0d to %0d with the handshake idle, %0d to %0d right behind another counter read, %0d to %0d in the first cycle after a fabric reset",
            idle_waits_low, idle_waits_high, behind_waits_low, behind_waits_high, reset_waits_low, reset_waits_high);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
