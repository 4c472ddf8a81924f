// Lane back end: range coder, context macro with its BIST collar, byte
// emitter and chunk slots
module lane_back #(
    parameter int LANE_ID = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    // operations from the binarizer
    input  logic        op_valid,
    output logic        op_stall,
    input  logic        op_bin,
    input  logic [7:0]  op_ctx,
    input  logic        op_flush,
    input  logic        op_eot,
    input  logic        op_frame,

    // context initialization and status
    input  logic        init_start,
    output logic [7:0]  init_left,
    output logic        back_idle,
    output logic        bin_fire,

    // chunks to the packer
    output logic        chunk_valid,
    output logic        chunk_eot,
    input  logic [1:0]  chunk_sel,
    output logic [63:0] chunk_data,
    input  logic        chunk_pop,

    // memory BIST
    input  logic        bist_sel,
    input  logic        bist_we,
    input  logic        bist_re,
    input  logic        bist_val,
    input  logic        bist_ckb,
    input  logic        bist_clr,
    input  logic [7:0]  bist_addr,
    output logic        bist_fail
);

    // coder to collar
    logic        func_ren;
    logic [6:0]  func_raddr;
    logic        func_wen;
    logic [6:0]  func_waddr;
    logic [63:0] func_wdata;
    logic [63:0] func_wmask;

    // collar to macro
    logic        mem_ren;
    logic [6:0]  mem_raddr;
    logic [63:0] mem_rdata;
    logic        mem_wen;
    logic [6:0]  mem_waddr;
    logic [63:0] mem_wdata;
    logic [63:0] mem_wmask;

    // coder to emitter
    logic        run_full;
    logic        run_valid;
    logic [7:0]  run_cache;
    logic        run_carry;
    logic [16:0] run_count;
    logic        run_eot;
    logic        run_frame;

    lane_coder u_coder (
        .clk        (clk),
        .rst        (rst),
        .op_valid   (op_valid),
        .op_stall   (op_stall),
        .op_bin     (op_bin),
        .op_ctx     (op_ctx),
        .op_flush   (op_flush),
        .op_eot     (op_eot),
        .op_frame   (op_frame),
        .init_start (init_start),
        .init_left  (init_left),
        .back_idle  (back_idle),
        .bin_fire   (bin_fire),
        .mem_ren    (func_ren),
        .mem_raddr  (func_raddr),
        .mem_rdata  (mem_rdata),
        .mem_wen    (func_wen),
        .mem_waddr  (func_waddr),
        .mem_wdata  (func_wdata),
        .mem_wmask  (func_wmask),
        .run_full   (run_full),
        .run_valid  (run_valid),
        .run_cache  (run_cache),
        .run_carry  (run_carry),
        .run_count  (run_count),
        .run_eot    (run_eot),
        .run_frame  (run_frame)
    );

    mbist_collar_2p u_collar (
        .clk        (clk),
        .rst        (rst),
        .bist_sel   (bist_sel),
        .bist_we    (bist_we),
        .bist_re    (bist_re),
        .bist_val   (bist_val),
        .bist_ckb   (bist_ckb),
        .bist_clr   (bist_clr),
        .bist_addr  (bist_addr),
        .bist_fail  (bist_fail),
        .func_ren   (func_ren),
        .func_raddr (func_raddr),
        .func_wen   (func_wen),
        .func_waddr (func_waddr),
        .func_wdata (func_wdata),
        .func_wmask (func_wmask),
        .mem_ren    (mem_ren),
        .mem_raddr  (mem_raddr),
        .mem_wen    (mem_wen),
        .mem_waddr  (mem_waddr),
        .mem_wdata  (mem_wdata),
        .mem_wmask  (mem_wmask),
        .mem_rdata  (mem_rdata)
    );

    sram_128x64_2p u_mem (
        .clk   (clk),
        .ren   (mem_ren),
        .raddr (mem_raddr),
        .rdata (mem_rdata),
        .wen   (mem_wen),
        .waddr (mem_waddr),
        .wdata (mem_wdata),
        .wmask (mem_wmask)
    );

    lane_bytes #(
        .LANE_ID (LANE_ID)
    ) u_bytes (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .run_valid   (run_valid),
        .run_cache   (run_cache),
        .run_carry   (run_carry),
        .run_count   (run_count),
        .run_eot     (run_eot),
        .run_frame   (run_frame),
        .run_full    (run_full),
        .chunk_valid (chunk_valid),
        .chunk_eot   (chunk_eot),
        .chunk_sel   (chunk_sel),
        .chunk_data  (chunk_data),
        .chunk_pop   (chunk_pop)
    );

endmodule
