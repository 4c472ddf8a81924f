// Tile buffer
//
// Two slots of four macros, banked by pixel parity (bank 2*(y%2) + x%2). The
// input writes two banks of one slot while the front end reads the other
// slot, and the read data of each bank is taken from the slot that was read
// in the cycle before. Every macro sits behind its own BIST collar.
module tile_buf (
    input  logic             clk,
    input  logic             rst,

    input  logic             wr_en,
    input  logic             wr_slot,
    input  logic             wr_row_odd,
    input  logic [7:0]       wr_addr,
    input  logic [63:0]      wr_data_even,
    input  logic [63:0]      wr_data_odd,

    input  logic             rd_slot,
    input  logic [3:0]       rd_en,
    input  logic [3:0][7:0]  rd_addr,
    output logic [3:0][63:0] rd_data,

    input  logic             bist_sel,
    input  logic             bist_we,
    input  logic             bist_re,
    input  logic             bist_val,
    input  logic             bist_ckb,
    input  logic             bist_clr,
    input  logic [7:0]       bist_addr,
    output logic [7:0]       bist_fail
);

    // functional port of each macro, by slot and bank
    logic [1:0][3:0]       func_ce;
    logic [1:0][3:0]       func_we;
    logic [1:0][3:0][7:0]  func_addr;
    logic [3:0][63:0]      func_wdata;

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            for (int bank = 0; bank < 4; bank++) begin
                func_we[slot][bank] = wr_en & (wr_slot == slot[0]) & (wr_row_odd == bank[1]);
                func_ce[slot][bank] = func_we[slot][bank] | (rd_en[bank] & (rd_slot == slot[0]));
                func_addr[slot][bank] = (wr_en & (wr_slot == slot[0])) ? wr_addr : rd_addr[bank];
            end
        end
    end

    assign func_wdata[0] = wr_data_even;
    assign func_wdata[1] = wr_data_odd;
    assign func_wdata[2] = wr_data_even;
    assign func_wdata[3] = wr_data_odd;

    // The input and the front end never share a slot.
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wr_en && (|rd_en) && (wr_slot == rd_slot)));

    // macro ports behind the collars
    logic [1:0][3:0]       mem_ce;
    logic [1:0][3:0]       mem_we;
    logic [1:0][3:0][7:0]  mem_addr;
    logic [1:0][3:0][63:0] mem_wdata;
    logic [1:0][3:0][63:0] mem_rdata;

    // slot 0, bank 0
    mbist_collar_sp u_collar_s0b0 (
        .clk        (clk),
        .rst        (rst),
        .bist_sel   (bist_sel),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_val   (bist_val),
        .bist_ckb   (bist_ckb),
        .bist_clr   (bist_clr),
        .bist_addr  (bist_addr),
        .bist_fail  (bist_fail[0]),
        .func_ce    (func_ce[0][0]),
        .func_we    (func_we[0][0]),
        .func_addr  (func_addr[0][0]),
        .func_wdata (func_wdata[0]),
        .mem_ce     (mem_ce[0][0]),
        .mem_we     (mem_we[0][0]),
        .mem_addr   (mem_addr[0][0]),
        .mem_wdata  (mem_wdata[0][0]),
        .mem_rdata  (mem_rdata[0][0])
    );

    sram_256x64 u_mem_s0b0 (
        .clk   (clk),
        .ce    (mem_ce[0][0]),
        .we    (mem_we[0][0]),
        .addr  (mem_addr[0][0]),
        .wdata (mem_wdata[0][0]),
        .rdata (mem_rdata[0][0])
    );

    // slot 0, bank 1
    mbist_collar_sp u_collar_s0b1 (
        .clk        (clk),
        .rst        (rst),
        .bist_sel   (bist_sel),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_val   (bist_val),
        .bist_ckb   (bist_ckb),
        .bist_clr   (bist_clr),
        .bist_addr  (bist_addr),
        .bist_fail  (bist_fail[1]),
        .func_ce    (func_ce[0][1]),
        .func_we    (func_we[0][1]),
        .func_addr  (func_addr[0][1]),
        .func_wdata (func_wdata[1]),
        .mem_ce     (mem_ce[0][1]),
        .mem_we     (mem_we[0][1]),
        .mem_addr   (mem_addr[0][1]),
        .mem_wdata  (mem_wdata[0][1]),
        .mem_rdata  (mem_rdata[0][1])
    );

    sram_256x64 u_mem_s0b1 (
        .clk   (clk),
        .ce    (mem_ce[0][1]),
        .we    (mem_we[0][1]),
        .addr  (mem_addr[0][1]),
        .wdata (mem_wdata[0][1]),
        .rdata (mem_rdata[0][1])
    );

    // slot 0, bank 2
    mbist_collar_sp u_collar_s0b2 (
        .clk        (clk),
        .rst        (rst),
        .bist_sel   (bist_sel),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_val   (bist_val),
        .bist_ckb   (bist_ckb),
        .bist_clr   (bist_clr),
        .bist_addr  (bist_addr),
        .bist_fail  (bist_fail[2]),
        .func_ce    (func_ce[0][2]),
        .func_we    (func_we[0][2]),
        .func_addr  (func_addr[0][2]),
        .func_wdata (func_wdata[2]),
        .mem_ce     (mem_ce[0][2]),
        .mem_we     (mem_we[0][2]),
        .mem_addr   (mem_addr[0][2]),
        .mem_wdata  (mem_wdata[0][2]),
        .mem_rdata  (mem_rdata[0][2])
    );

    sram_256x64 u_mem_s0b2 (
        .clk   (clk),
        .ce    (mem_ce[0][2]),
        .we    (mem_we[0][2]),
        .addr  (mem_addr[0][2]),
        .wdata (mem_wdata[0][2]),
        .rdata (mem_rdata[0][2])
    );

    // slot 0, bank 3
    mbist_collar_sp u_collar_s0b3 (
        .clk        (clk),
        .rst        (rst),
        .bist_sel   (bist_sel),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_val   (bist_val),
        .bist_ckb   (bist_ckb),
        .bist_clr   (bist_clr),
        .bist_addr  (bist_addr),
        .bist_fail  (bist_fail[3]),
        .func_ce    (func_ce[0][3]),
        .func_we    (func_we[0][3]),
        .func_addr  (func_addr[0][3]),
        .func_wdata (func_wdata[3]),
        .mem_ce     (mem_ce[0][3]),
        .mem_we     (mem_we[0][3]),
        .mem_addr   (mem_addr[0][3]),
        .mem_wdata  (mem_wdata[0][3]),
        .mem_rdata  (mem_rdata[0][3])
    );

    sram_256x64 u_mem_s0b3 (
        .clk   (clk),
        .ce    (mem_ce[0][3]),
        .we    (mem_we[0][3]),
        .addr  (mem_addr[0][3]),
        .wdata (mem_wdata[0][3]),
        .rdata (mem_rdata[0][3])
    );

    // slot 1, bank 0
    mbist_collar_sp u_collar_s1b0 (
        .clk        (clk),
        .rst        (rst),
        .bist_sel   (bist_sel),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_val   (bist_val),
        .bist_ckb   (bist_ckb),
        .bist_clr   (bist_clr),
        .bist_addr  (bist_addr),
        .bist_fail  (bist_fail[4]),
        .func_ce    (func_ce[1][0]),
        .func_we    (func_we[1][0]),
        .func_addr  (func_addr[1][0]),
        .func_wdata (func_wdata[0]),
        .mem_ce     (mem_ce[1][0]),
        .mem_we     (mem_we[1][0]),
        .mem_addr   (mem_addr[1][0]),
        .mem_wdata  (mem_wdata[1][0]),
        .mem_rdata  (mem_rdata[1][0])
    );

    sram_256x64 u_mem_s1b0 (
        .clk   (clk),
        .ce    (mem_ce[1][0]),
        .we    (mem_we[1][0]),
        .addr  (mem_addr[1][0]),
        .wdata (mem_wdata[1][0]),
        .rdata (mem_rdata[1][0])
    );

    // slot 1, bank 1
    mbist_collar_sp u_collar_s1b1 (
        .clk        (clk),
        .rst        (rst),
        .bist_sel   (bist_sel),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_val   (bist_val),
        .bist_ckb   (bist_ckb),
        .bist_clr   (bist_clr),
        .bist_addr  (bist_addr),
        .bist_fail  (bist_fail[5]),
        .func_ce    (func_ce[1][1]),
        .func_we    (func_we[1][1]),
        .func_addr  (func_addr[1][1]),
        .func_wdata (func_wdata[1]),
        .mem_ce     (mem_ce[1][1]),
        .mem_we     (mem_we[1][1]),
        .mem_addr   (mem_addr[1][1]),
        .mem_wdata  (mem_wdata[1][1]),
        .mem_rdata  (mem_rdata[1][1])
    );

    sram_256x64 u_mem_s1b1 (
        .clk   (clk),
        .ce    (mem_ce[1][1]),
        .we    (mem_we[1][1]),
        .addr  (mem_addr[1][1]),
        .wdata (mem_wdata[1][1]),
        .rdata (mem_rdata[1][1])
    );

    // slot 1, bank 2
    mbist_collar_sp u_collar_s1b2 (
        .clk        (clk),
        .rst        (rst),
        .bist_sel   (bist_sel),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_val   (bist_val),
        .bist_ckb   (bist_ckb),
        .bist_clr   (bist_clr),
        .bist_addr  (bist_addr),
        .bist_fail  (bist_fail[6]),
        .func_ce    (func_ce[1][2]),
        .func_we    (func_we[1][2]),
        .func_addr  (func_addr[1][2]),
        .func_wdata (func_wdata[2]),
        .mem_ce     (mem_ce[1][2]),
        .mem_we     (mem_we[1][2]),
        .mem_addr   (mem_addr[1][2]),
        .mem_wdata  (mem_wdata[1][2]),
        .mem_rdata  (mem_rdata[1][2])
    );

    sram_256x64 u_mem_s1b2 (
        .clk   (clk),
        .ce    (mem_ce[1][2]),
        .we    (mem_we[1][2]),
        .addr  (mem_addr[1][2]),
        .wdata (mem_wdata[1][2]),
        .rdata (mem_rdata[1][2])
    );

    // slot 1, bank 3
    mbist_collar_sp u_collar_s1b3 (
        .clk        (clk),
        .rst        (rst),
        .bist_sel   (bist_sel),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_val   (bist_val),
        .bist_ckb   (bist_ckb),
        .bist_clr   (bist_clr),
        .bist_addr  (bist_addr),
        .bist_fail  (bist_fail[7]),
        .func_ce    (func_ce[1][3]),
        .func_we    (func_we[1][3]),
        .func_addr  (func_addr[1][3]),
        .func_wdata (func_wdata[3]),
        .mem_ce     (mem_ce[1][3]),
        .mem_we     (mem_we[1][3]),
        .mem_addr   (mem_addr[1][3]),
        .mem_wdata  (mem_wdata[1][3]),
        .mem_rdata  (mem_rdata[1][3])
    );

    sram_256x64 u_mem_s1b3 (
        .clk   (clk),
        .ce    (mem_ce[1][3]),
        .we    (mem_we[1][3]),
        .addr  (mem_addr[1][3]),
        .wdata (mem_wdata[1][3]),
        .rdata (mem_rdata[1][3])
    );

    // read data from the slot read in the cycle before
    logic rd_slot_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            rd_slot_q <= 1'b0;
        end else begin
            rd_slot_q <= rd_slot;
        end
    end

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            rd_data[bank] = rd_slot_q ? mem_rdata[1][bank] : mem_rdata[0][bank];
        end
    end

endmodule
