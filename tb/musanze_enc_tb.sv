`timescale 1ns / 1ps

// Top-level testbench of musanze_enc, checked against the reference model's vectors
module musanze_enc_tb;

    localparam int MAX_BEATS = 16384;
    localparam int MAX_CHUNKS = 16384;
    localparam int MAX_TILES = 64;
    localparam int MODEL_LANES = 4;
    localparam int MAX_ERRORS = 10;
    localparam int RESET_GRACE = 4;
    localparam int STALL_LIMIT = 20000;
    localparam int CYCLE_LIMIT = 250000;
    localparam int AHB_WAIT_LIMIT = 64;
    localparam int XFER_SLAVE = 0;
    localparam int XFER_OTHER = 1;
    localparam int XFER_IDLE = 2;
    localparam int BIST_TCK_LIMIT = 600;
    localparam int MARCH_CYCLES = 5120;
    // The plan gives no delay from Update-IR of MBIST_RUN to quiet ports. The bench allows what
    // the directed bist run does, one tck cycle and 20 clk cycles.
    localparam int BIST_GRACE = 38;

    localparam real HCLK_PERIOD_NS = 2.5;
    localparam real DRIVE_DELAY_NS = 0.1;
    localparam real TCK_PERIOD_NS = 20.0;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CONFIG = 12'h004;
    localparam logic [11:0] ADDR_CTRL = 12'h008;
    localparam logic [11:0] ADDR_STATUS = 12'h00C;
    localparam logic [11:0] ADDR_TILE_COUNT = 12'h010;
    localparam logic [11:0] ADDR_BIN_COUNT = 12'h014;
    localparam logic [11:0] ADDR_ERROR_COUNT = 12'h018;

    localparam logic [31:0] ID_VALUE = 32'h4D45_4E43;
    localparam logic [31:0] CONFIG_VALUE = 32'h0000_0604;
    localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
    localparam logic [31:0] IDCODE_VALUE = 32'h10E4_C001;

    localparam logic [3:0] IR_CAPTURE = 4'b0101;
    localparam logic [3:0] IR_IDCODE = 4'b0010;
    localparam logic [3:0] IR_BYPASS = 4'b1111;
    localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

    localparam logic [2:0] SIZE_BYTE = 3'd0;
    localparam logic [2:0] SIZE_HALF = 3'd1;
    localparam logic [2:0] SIZE_WORD = 3'd2;

    // ports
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

    // single slave, so the bus ready is the slave's own
    assign ahb_hready = ahb_hreadyout;

    musanze_enc dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .s_axis_pix_tdata  (s_axis_pix_tdata),
        .s_axis_pix_tvalid (s_axis_pix_tvalid),
        .s_axis_pix_tready (s_axis_pix_tready),
        .s_axis_pix_tlast  (s_axis_pix_tlast),
        .s_axis_pix_tuser  (s_axis_pix_tuser),
        .m_axis_enc_tdata  (m_axis_enc_tdata),
        .m_axis_enc_tvalid (m_axis_enc_tvalid),
        .m_axis_enc_tready (m_axis_enc_tready),
        .m_axis_enc_tlast  (m_axis_enc_tlast),
        .hclk              (hclk),
        .ahb_hresetn       (ahb_hresetn),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hresp         (ahb_hresp),
        .tck               (tck),
        .tms               (tms),
        .tdi               (tdi),
        .tdo               (tdo),
        .trst_n            (trst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // run state
    string test_name;
    string case_name;
    int errors;
    bit finished;
    int cycle;
    int progress_cycle;
    string stage;
    int error_limit;

    // clocks
    real clk_period_ns;
    real clk_high_ns;
    bit tck_run;
    int tck_cycles;

    initial begin
        clk = 1'b0;
        clk_period_ns = 1.111;
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        clk_high_ns = real'(int'(clk_period_ns * 500.0)) / 1000.0;
        #0.25;
        forever begin
            #(clk_high_ns);
            clk = 1'b1;
            #(clk_period_ns - clk_high_ns);
            clk = 1'b0;
        end
    end

    initial begin
        hclk = 1'b0;
        #0.87;
        forever begin
            #(HCLK_PERIOD_NS / 2.0);
            hclk = 1'b1;
            #(HCLK_PERIOD_NS / 2.0);
            hclk = 1'b0;
        end
    end

    // The test clock can be stopped, which the TAP reset run needs.
    initial begin
        tck = 1'b0;
        #3.1;
        forever begin
            if (!tck_run) begin
                wait (tck_run);
            end
            #(TCK_PERIOD_NS / 2.0);
            tck = 1'b1;
            #(TCK_PERIOD_NS / 2.0);
            tck = 1'b0;
        end
    end

    // errors and verdict
    function automatic void report_error(string text);
        if (finished) begin
            return;
        end
        errors++;
        $display("ERROR at %0.3f ns: %s", $realtime, text);
        if (errors >= error_limit) begin
            finished = 1'b1;
            $display("BENCH FAIL: %0d errors in %s", errors, test_name);
            $finish;
        end
    endfunction

    function automatic void stop_on_error(string text);
        report_error(text);
        if (!finished) begin
            finished = 1'b1;
            $display("BENCH FAIL: %0d errors in %s", errors, test_name);
            $finish;
        end
    endfunction

    function automatic void note_progress();
        progress_cycle = cycle;
    endfunction

    // random numbers of the bench's own, the same in every simulator
    localparam int INPUT_STREAM = 0;
    localparam int OUTPUT_STREAM = 1;
    localparam int BUS_STREAM = 2;
    localparam int RESET_STREAM = 3;
    logic [31:0] random_state [4];

    function automatic logic [31:0] next_random(input int stream);
        logic [31:0] value;
        value = random_state[stream];
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        random_state[stream] = value;
        return value;
    endfunction

    // vectors
    logic [67:0]  beat_mem [MAX_BEATS];
    logic [271:0] chunk_mem [MAX_CHUNKS];
    logic [63:0]  tile_mem [MAX_TILES];
    logic [31:0]  counts [3];

    int n_beats;
    int n_tiles;
    int n_chunks;
    int case_errors;
    int tile_index_of [MAX_TILES];
    bit tile_frame [MAX_TILES];
    longint tile_bins [MAX_TILES];
    int lane_first [MAX_TILES][8];
    int lane_count [MAX_TILES][8];
    int tile_chunks [MAX_TILES];

    // Applies the pixel input table to beats first to n_beats - 1, from the state after the core
    // reset, and counts the malformed tiles and the tiles that are coded.
    function automatic void judge_input(input int first, output int malformed, output int coded);
        judge_span(first, n_beats, malformed, coded);
    endfunction

    // the same for beats first to last - 1
    function automatic void judge_span(input int first, input int last, output int malformed, output int coded);
        bit synced;
        int beat;
        synced = 1'b0;
        beat = 0;
        malformed = 0;
        coded = 0;
        for (int i = first; i < last && i < n_beats; i++) begin
            logic tuser;
            logic tlast;
            tuser = beat_mem[i][65];
            tlast = beat_mem[i][64];
            if (synced || tuser) begin
                synced = 1'b1;
                if (tuser && beat != 0) begin
                    malformed++;
                    beat = 0;
                end
                if (beat == 1023) begin
                    coded++;
                    if (!tlast) begin
                        malformed++;
                    end
                    beat = 0;
                end else if (tlast) begin
                    malformed++;
                    beat = 0;
                end else begin
                    beat++;
                end
            end
        end
    endfunction

    string case_folder;

    task automatic load_case(input string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        case_name = name;

        // A generated case from another folder, for the random runs
        if (name == "random") begin
            if (!$value$plusargs("case_dir=%s", folder)) begin
                stop_on_error("a random run needs +case_dir=FOLDER");
                return;
            end
            folder = {folder, "/"};
        end
        case_folder = folder;

        // Markers in bits that the format keeps at zero show a file that was not read.
        for (int i = 0; i < MAX_BEATS; i++) begin
            beat_mem[i] = {2'b11, 66'd0};
        end
        for (int i = 0; i < MAX_CHUNKS; i++) begin
            chunk_mem[i] = {16'hFFFF, 256'd0};
        end
        for (int i = 0; i < MAX_TILES; i++) begin
            tile_mem[i] = {16'hFFFF, 7'h7F, 41'd0};
        end
        for (int i = 0; i < 3; i++) begin
            counts[i] = '0;
        end

        $readmemh({folder, "beats.hex"}, beat_mem);
        $readmemh({folder, "chunks.hex"}, chunk_mem);
        $readmemh({folder, "tiles.hex"}, tile_mem);
        $readmemh({folder, "counts.hex"}, counts);

        n_beats = int'(counts[0]);
        n_tiles = int'(counts[1]);
        n_chunks = int'(counts[2]);
        if ($isunknown({counts[0], counts[1], counts[2]}) || n_beats < 1 || n_tiles < 1 || n_chunks < 1) begin
            stop_on_error($sformatf("no vectors for case %s in %s", name, folder));
            return;
        end
        if (n_beats > MAX_BEATS || n_tiles > MAX_TILES || n_chunks > MAX_CHUNKS) begin
            stop_on_error($sformatf("case %s is larger than the bench holds", name));
            return;
        end
        for (int i = 0; i < n_beats; i++) begin
            if (beat_mem[i][67:66] !== 2'b00) begin
                stop_on_error($sformatf("beats.hex of %s has no valid line %0d", name, i));
                return;
            end
        end
        index_vectors(name);
        if (finished) begin
            return;
        end
        begin
            int coded;
            judge_input(0, case_errors, coded);
            if (coded != n_tiles) begin
                stop_on_error($sformatf("beats.hex of %s makes %0d tiles by the pixel input table, tiles.hex has %0d", name, coded, n_tiles));
                return;
            end
        end
        $display("case %s: %0d beats, %0d coded tiles, %0d chunks, %0d malformed tiles", name, n_beats, n_tiles, n_chunks, case_errors);
    endtask

    // Checks tiles.hex and chunks.hex as read and indexes each tile's chunks by lane.
    task automatic index_vectors(input string name);
        int position;
        for (int t = 0; t < n_tiles; t++) begin
            if ($isunknown(tile_mem[t]) || tile_mem[t][47:41] !== 7'd0 || tile_mem[t][39:32] !== 8'd0) begin
                stop_on_error($sformatf("tiles.hex of %s has no valid line %0d", name, t));
                return;
            end
            tile_index_of[t] = int'(tile_mem[t][63:48]);
            tile_frame[t] = tile_mem[t][40];
            tile_bins[t] = longint'(tile_mem[t][31:0]);
            tile_chunks[t] = 0;
            for (int lane = 0; lane < 8; lane++) begin
                lane_first[t][lane] = 0;
                lane_count[t][lane] = 0;
            end
        end

        // Chunks come ordered by tile, lane and lane order.
        position = 0;
        for (int i = 0; i < n_chunks; i++) begin
            int lane;
            int payload;
            if ($isunknown(chunk_mem[i])) begin
                stop_on_error($sformatf("chunks.hex of %s has no valid line %0d", name, i));
                return;
            end
            while (position < n_tiles && tile_index_of[position] != int'(chunk_mem[i][271:256])) begin
                position++;
            end
            if (position == n_tiles) begin
                stop_on_error($sformatf("chunk %0d of %s names tile %0d, out of the order of tiles.hex", i, name, chunk_mem[i][271:256]));
                return;
            end
            lane = int'(chunk_mem[i][2:0]);
            payload = int'(chunk_mem[i][15:8]);
            if (lane >= MODEL_LANES || chunk_mem[i][7:5] != 3'd0 || payload < 1 || payload > 30) begin
                stop_on_error($sformatf("chunk %0d of %s has a bad header", i, name));
                return;
            end
            if (lane_count[position][lane] == 0) begin
                lane_first[position][lane] = i;
            end else if (lane_first[position][lane] + lane_count[position][lane] != i) begin
                stop_on_error($sformatf("chunks of lane %0d in tile %0d of %s are not together", lane, position, name));
                return;
            end
            lane_count[position][lane]++;
            tile_chunks[position]++;
        end
        for (int t = 0; t < n_tiles; t++) begin
            for (int lane = 0; lane < MODEL_LANES; lane++) begin
                int last;
                if (lane_count[t][lane] == 0) begin
                    stop_on_error($sformatf("tile %0d of %s has no chunk of lane %0d", t, name, lane));
                    return;
                end
                last = lane_first[t][lane] + lane_count[t][lane] - 1;
                if (chunk_mem[last][4] !== 1'b1) begin
                    stop_on_error($sformatf("last chunk of lane %0d in tile %0d of %s has no end-of-tile flag", lane, t, name));
                    return;
                end
            end
        end
    endtask

    function automatic longint bins_of_tiles(input int first, input int last);
        longint sum;
        sum = 0;
        for (int t = first; t <= last; t++) begin
            sum += tile_bins[t];
        end
        return sum;
    endfunction

    // beat index of the n-th frame start in the input, counted from 0
    function automatic int frame_start_beat(input int frame);
        int seen;
        seen = 0;
        for (int i = 0; i < n_beats; i++) begin
            if (beat_mem[i][65]) begin
                if (seen == frame) begin
                    return i;
                end
                seen++;
            end
        end
        return -1;
    endfunction

    // position in tiles.hex of the n-th tile that starts a frame
    function automatic int frame_start_tile(input int frame);
        int seen;
        seen = 0;
        for (int t = 0; t < n_tiles; t++) begin
            if (tile_frame[t]) begin
                if (seen == frame) begin
                    return t;
                end
                seen++;
            end
        end
        return -1;
    endfunction

    // pixel input
    bit input_gaps;
    int beats_taken;
    int tiles_taken;
    bit input_busy;
    int send_index;

    // Inputs change a little after the clock edge, since Verilator lets a process that wakes on
    // the edge update its outputs before the design samples them.
    function automatic void drive_input_idle();
        s_axis_pix_tvalid = 1'b0;
        s_axis_pix_tdata = {next_random(INPUT_STREAM), next_random(INPUT_STREAM)};
        s_axis_pix_tlast = random_state[INPUT_STREAM][7];
        s_axis_pix_tuser = random_state[INPUT_STREAM][9];
    endfunction

    // Sends beats first to last - 1 of the case, with the first one in the current clk cycle.
    task automatic send_beats(input int first, input int last);
        int index;
        index = first;
        input_busy = 1'b1;
        while (index < last) begin
            send_index = index;
            if (input_gaps && next_random(INPUT_STREAM) % 4 == 0) begin
                int gap;
                gap = 1 + int'(next_random(INPUT_STREAM) % 4);
                if (next_random(INPUT_STREAM) % 64 == 0) begin
                    gap = 50 + int'(next_random(INPUT_STREAM) % 350);
                end
                repeat (gap) begin
                    #(DRIVE_DELAY_NS);
                    drive_input_idle();
                    @(posedge clk);
                end
            end
            #(DRIVE_DELAY_NS);
            s_axis_pix_tvalid = 1'b1;
            s_axis_pix_tdata = beat_mem[index][63:0];
            s_axis_pix_tlast = beat_mem[index][64];
            s_axis_pix_tuser = beat_mem[index][65];
            @(posedge clk);
            while (s_axis_pix_tready !== 1'b1) begin
                @(posedge clk);
            end
            beats_taken++;
            if (beat_mem[index][64]) begin
                tiles_taken++;
            end
            note_progress();
            index++;
        end
        send_index = last;
        #(DRIVE_DELAY_NS);
        drive_input_idle();
        input_busy = 1'b0;
    endtask

    // Malformed-tile stream of the counter runs
    // Every beat carries tlast, so each beat taken after a frame start is a one-beat tile that
    // ERROR_COUNT counts, one a clk cycle. After a core reset the stream presents tuser until a
    // beat is taken again.
    localparam int STREAM_HISTORY = 4096;
    bit error_stream;
    bit stream_synced;
    bit stream_in_reset;
    bit stream_wants_tuser;
    int stream_errors;
    int stream_errors_at [STREAM_HISTORY];
    bit rst_low_at [STREAM_HISTORY];

    // At each clk edge: the tiles that the port has delivered to ERROR_COUNT so far. The count
    // goes on while rst_n is low, since beats taken before the core takes the reset may still
    // be counted, and starts again from 0 at the release.
    function automatic void error_stream_step();
        rst_low_at[cycle % STREAM_HISTORY] = rst_n !== 1'b1;
        if (rst_n !== 1'b1) begin
            stream_in_reset = 1'b1;
            stream_wants_tuser = 1'b1;
        end else if (stream_in_reset) begin
            stream_in_reset = 1'b0;
            stream_synced = 1'b0;
            stream_errors = 0;
        end
        if (error_stream && s_axis_pix_tvalid === 1'b1 && s_axis_pix_tready === 1'b1 && s_axis_pix_tlast === 1'b1
            && (stream_synced || s_axis_pix_tuser === 1'b1)) begin
            stream_errors++;
            stream_synced = 1'b1;
            if (rst_n === 1'b1 && s_axis_pix_tuser === 1'b1) begin
                stream_wants_tuser = 1'b0;
            end
        end
        stream_errors_at[cycle % STREAM_HISTORY] = stream_errors;
    endfunction

    task automatic drive_error_stream();
        input_busy = 1'b1;
        while (error_stream) begin
            #(DRIVE_DELAY_NS);
            s_axis_pix_tvalid = 1'b1;
            s_axis_pix_tdata = {next_random(INPUT_STREAM), next_random(INPUT_STREAM)};
            s_axis_pix_tlast = 1'b1;
            s_axis_pix_tuser = stream_wants_tuser;
            @(posedge clk);
            note_progress();
        end
        #(DRIVE_DELAY_NS);
        drive_input_idle();
        input_busy = 1'b0;
    endtask

    // ERROR_COUNT moves one to three clk cycles after the beat that it counts, so after edge c
    // it holds a value from the counts at edges c - 3 to c - 1.
    function automatic void count_bounds(input int c, output longint low, output longint high);
        low = stream_errors_at[(c - 1) % STREAM_HISTORY];
        high = low;
        for (int k = 2; k <= 3; k++) begin
            low = stream_errors_at[(c - k) % STREAM_HISTORY] < low ? stream_errors_at[(c - k) % STREAM_HISTORY] : low;
            high = stream_errors_at[(c - k) % STREAM_HISTORY] > high ? stream_errors_at[(c - k) % STREAM_HISTORY] : high;
        end
    endfunction

    function automatic longint stream_low(input int c);
        longint low;
        longint high;
        count_bounds(c, low, high);
        return low;
    endfunction

    function automatic longint stream_high(input int c);
        longint low;
        longint high;
        count_bounds(c, low, high);
        return high;
    endfunction

    // whether ERROR_COUNT held value at some time from clk edge first to clk edge last
    function automatic bit error_count_held(input longint value, input int first, input int last);
        for (int c = first; c <= last; c++) begin
            longint low;
            longint high;
            count_bounds(c, low, high);
            if (value >= low && value <= high) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // whether rst_n was low at any clk edge from first to last
    function automatic bit rst_low_between(input int first, input int last);
        for (int c = first; c <= last; c++) begin
            if (rst_low_at[c % STREAM_HISTORY]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit rst_low_throughout(input int first, input int last);
        for (int c = first; c <= last; c++) begin
            if (!rst_low_at[c % STREAM_HISTORY]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // coded output backpressure
    bit output_stalls;
    bit output_hold;

    initial begin
        int phase_left;
        int phase_kind;
        phase_left = 0;
        phase_kind = 3;
        forever begin
            @(posedge clk);
            #(DRIVE_DELAY_NS);
            if (output_hold) begin
                m_axis_enc_tready = 1'b0;
            end else if (!output_stalls) begin
                m_axis_enc_tready = 1'b1;
            end else begin
                if (phase_left == 0) begin
                    phase_left = 20 + int'(next_random(OUTPUT_STREAM) % 1500);
                    phase_kind = int'(next_random(OUTPUT_STREAM) % 5);
                end
                phase_left--;
                case (phase_kind)
                    0: m_axis_enc_tready = 1'b0;
                    1: m_axis_enc_tready = (next_random(OUTPUT_STREAM) % 4 == 0);
                    2: m_axis_enc_tready = (next_random(OUTPUT_STREAM) % 4 != 0);
                    3: m_axis_enc_tready = next_random(OUTPUT_STREAM) % 2 == 0;
                    default: m_axis_enc_tready = 1'b1;
                endcase
            end
        end
    end

    // coded output check
    bit judging;
    bit bist_quiet;
    int rst_low_edges;
    int out_tile;
    int out_tile_end;
    int out_beat;
    int chunks_seen;
    int out_beats_seen;
    int tiles_out;
    int lane_seen [8];
    logic [255:0] chunk_beats;
    bit stalled_before;
    logic [63:0] stalled_data;
    logic stalled_last;
    int tile_done_cycle [MAX_TILES];
    logic first_chunk_frame [MAX_TILES][8];
    int release_cycle;
    int last_tlast_cycle;
    int reset_in_beats;
    int reset_out_beats;
    int reset_out_tlast;
    int reset_last_transfer_edge;

    // BIST requests of the random runs
    bit bist_tracking;
    bit bist_window;
    int bist_edges;
    int bist_start_cycle;
    int bist_end_cycle;
    int bist_end_index;
    int bist_request_beats;
    int bist_in_beats;
    int bist_out_beats;
    int bist_last_transfer_edge;
    int bist_last_open_edge;
    string bist_traffic;
    bit chunks_unchecked;

    // Restarts the expected output at tile position first, so that tiles first to last - 1 follow.
    function automatic void expect_tiles(input int first, input int last);
        out_tile = first;
        out_tile_end = last;
        out_beat = 0;
        for (int lane = 0; lane < 8; lane++) begin
            lane_seen[lane] = 0;
        end
        for (int t = first; t < last && t < MAX_TILES; t++) begin
            for (int lane = 0; lane < 8; lane++) begin
                first_chunk_frame[t][lane] = 1'bx;
            end
        end
    endfunction

    function automatic string where_chunk_is(input logic [255:0] chunk);
        for (int i = 0; i < n_chunks; i++) begin
            if (chunk_mem[i][255:0] == chunk) begin
                return $sformatf("it equals chunk %0d of the vectors (tile %0d, lane %0d)", i, chunk_mem[i][271:256], chunk_mem[i][2:0]);
            end
        end
        return "it equals no chunk of the vectors";
    endfunction

    function automatic void check_chunk(input logic [255:0] chunk, input logic last);
        int lane;
        int index;
        bit complete;
        lane = int'(chunk[2:0]);
        chunks_seen++;
        if (out_tile >= out_tile_end) begin
            report_error($sformatf("chunk after the last expected tile: %h; %s", chunk, where_chunk_is(chunk)));
            return;
        end
        if (lane >= MODEL_LANES || lane_seen[lane] >= lane_count[out_tile][lane]) begin
            report_error($sformatf("tile %0d: chunk of lane %0d beyond the %0d expected, or a chunk of a later tile before this one is complete: %h; %s",
                out_tile, lane, lane_count[out_tile][lane & 7], chunk, where_chunk_is(chunk)));
            return;
        end
        index = lane_first[out_tile][lane] + lane_seen[lane];
        if (lane_seen[lane] == 0) begin
            first_chunk_frame[out_tile][lane] = chunk[3];
        end
        if (chunk !== chunk_mem[index][255:0]) begin
            report_error($sformatf("tile %0d lane %0d chunk %0d differs:\n  expected %h\n  seen     %h\n  %s",
                out_tile, lane, lane_seen[lane], chunk_mem[index][255:0], chunk, where_chunk_is(chunk)));
        end
        lane_seen[lane]++;
        complete = 1'b1;
        for (int l = 0; l < MODEL_LANES; l++) begin
            if (lane_seen[l] != lane_count[out_tile][l]) begin
                complete = 1'b0;
            end
        end
        if (complete && last !== 1'b1) begin
            report_error($sformatf("tile %0d: no tlast on the last beat of its last chunk", out_tile));
        end
        if (!complete && last === 1'b1) begin
            report_error($sformatf("tile %0d: tlast before the tile is complete (lane %0d chunk %0d)", out_tile, lane, lane_seen[lane] - 1));
        end
        if (complete) begin
            tile_done_cycle[out_tile] = cycle;
            last_tlast_cycle = cycle;
            out_tile++;
            for (int l = 0; l < 8; l++) begin
                lane_seen[l] = 0;
            end
        end
    endfunction

    // With a planted macro fault the coding differs from the model's, so only tiles are counted.
    function automatic void count_chunk(input logic last);
        chunks_seen++;
        if (last === 1'b1) begin
            last_tlast_cycle = cycle;
            out_tile++;
        end
    endfunction

    // output monitor
    initial begin
        forever begin
            @(posedge clk);
            cycle++;
            error_stream_step();
            if (rst_n === 1'b0) begin
                rst_low_edges++;
            end else begin
                rst_low_edges = 0;
            end
            if (rst_low_edges >= RESET_GRACE) begin
                judging = 1'b1;
            end

            if (rst_n !== 1'b1) begin
                // rst_n reaches the flip-flops through the core reset's synchronizer, so allow a few edges
                out_beat = 0;
                stalled_before = 1'b0;
                if (s_axis_pix_tvalid === 1'b1 && s_axis_pix_tready === 1'b1) begin
                    reset_in_beats++;
                    reset_last_transfer_edge = rst_low_edges;
                end
                if (m_axis_enc_tvalid === 1'b1 && m_axis_enc_tready === 1'b1) begin
                    reset_out_beats++;
                    reset_out_tlast += int'(m_axis_enc_tlast === 1'b1);
                    reset_last_transfer_edge = rst_low_edges;
                end
                if (rst_low_edges >= RESET_GRACE) begin
                    if (s_axis_pix_tready !== 1'b0) begin
                        report_error($sformatf("s_axis_pix_tready is %b during the core reset", s_axis_pix_tready));
                    end
                    if (m_axis_enc_tvalid !== 1'b0) begin
                        report_error($sformatf("m_axis_enc_tvalid is %b during the core reset", m_axis_enc_tvalid));
                    end
                end
            end else if (judging) begin
                if (bist_window) begin
                    bist_edges++;
                end
                if ($isunknown(m_axis_enc_tvalid)) begin
                    report_error("m_axis_enc_tvalid is unknown");
                end
                if ($isunknown(s_axis_pix_tready)) begin
                    report_error("s_axis_pix_tready is unknown");
                end
                if (bist_quiet && (s_axis_pix_tready !== 1'b0 || m_axis_enc_tvalid !== 1'b0)) begin
                    report_error($sformatf("tready %b and tvalid %b while BIST runs", s_axis_pix_tready, m_axis_enc_tvalid));
                end
                // Past its grace edges a BIST request keeps both ports quiet, and the chunk it cut is dropped.
                if (bist_window && bist_edges > BIST_GRACE) begin
                    if (s_axis_pix_tready !== 1'b0 || m_axis_enc_tvalid !== 1'b0) begin
                        report_error($sformatf("tready %b and tvalid %b at clk edge %0d after the BIST request", s_axis_pix_tready, m_axis_enc_tvalid, bist_edges));
                    end
                    out_beat = 0;
                end
                if (bist_window) begin
                    if (s_axis_pix_tready === 1'b1 || m_axis_enc_tvalid === 1'b1) begin
                        bist_last_open_edge = bist_edges;
                    end
                    if (s_axis_pix_tvalid === 1'b1 && s_axis_pix_tready === 1'b1) begin
                        bist_in_beats++;
                        bist_last_transfer_edge = bist_edges;
                    end
                    if (m_axis_enc_tvalid === 1'b1 && m_axis_enc_tready === 1'b1) begin
                        bist_out_beats++;
                        bist_last_transfer_edge = bist_edges;
                    end
                end
                if (stalled_before && !bist_window) begin
                    if (m_axis_enc_tvalid !== 1'b1 || m_axis_enc_tdata !== stalled_data || m_axis_enc_tlast !== stalled_last) begin
                        report_error($sformatf("output changed while stalled: tvalid %b, tdata %h tlast %b after %h tlast %b",
                            m_axis_enc_tvalid, m_axis_enc_tdata, m_axis_enc_tlast, stalled_data, stalled_last));
                    end
                end
                if (m_axis_enc_tvalid === 1'b1 && $isunknown({m_axis_enc_tdata, m_axis_enc_tlast})) begin
                    report_error($sformatf("unknown output beat: tdata %h tlast %b", m_axis_enc_tdata, m_axis_enc_tlast));
                end
                if (m_axis_enc_tvalid === 1'b1 && m_axis_enc_tready === 1'b1) begin
                    chunk_beats[64 * out_beat +: 64] = m_axis_enc_tdata;
                    out_beats_seen++;
                    note_progress();
                    if (out_beat < 3 && m_axis_enc_tlast === 1'b1) begin
                        report_error($sformatf("tlast on beat %0d of a chunk", out_beat));
                    end
                    if (out_beat == 3) begin
                        if (chunks_unchecked) begin
                            count_chunk(m_axis_enc_tlast);
                        end else begin
                            check_chunk(chunk_beats, m_axis_enc_tlast);
                        end
                        if (m_axis_enc_tlast === 1'b1) begin
                            tiles_out++;
                        end
                        out_beat = 0;
                    end else begin
                        out_beat++;
                    end
                end
                stalled_before = m_axis_enc_tvalid === 1'b1 && m_axis_enc_tready !== 1'b1;
                stalled_data = m_axis_enc_tdata;
                stalled_last = m_axis_enc_tlast;
            end
        end
    end

    // watchdog
    initial begin
        forever begin
            @(posedge clk);
            if (!finished && cycle - progress_cycle > STALL_LIMIT) begin
                stop_on_error($sformatf("no progress for %0d cycles while %s; %0d beats taken, %0d tiles out", STALL_LIMIT, stage, beats_taken, tiles_out));
            end
            if (!finished && cycle > CYCLE_LIMIT) begin
                stop_on_error($sformatf("run longer than %0d cycles while %s", CYCLE_LIMIT, stage));
            end
        end
    end

    // configuration bus
    bit ahb_busy;
    bit ahb_judging;
    logic [11:0] xfer_addr [16];
    logic        xfer_write [16];
    // XFER_SLAVE is a transfer to this slave, XFER_OTHER a write to another slave (HSEL low) and
    // XFER_IDLE an IDLE to this slave with HWRITE high, both of which this slave must ignore.
    int          xfer_kind [16];
    logic [2:0]  xfer_size [16];
    logic [31:0] xfer_wdata [16];
    logic [31:0] xfer_rdata [16];
    int          xfer_waits [16];
    int          xfer_address_cycle [16];
    int          xfer_end_cycle [16];
    int          first_address_waits;

    // Between transfers the bus carries idle cycles and transfers to other slaves, which must be ignored.
    function automatic void drive_bus_idle();
        logic [31:0] value;
        value = next_random(BUS_STREAM);
        ahb_hsel = value[0];
        ahb_htrans = value[0] ? 2'b00 : {value[1], 1'b0};
        ahb_haddr = value[1] ? ADDR_CTRL : value[13:2];
        ahb_hwrite = value[14];
        ahb_hsize = SIZE_WORD;
        ahb_hwdata = next_random(BUS_STREAM) & 32'hFFFF_FFFE;
    endfunction

    initial begin
        forever begin
            @(posedge hclk);
            if (ahb_judging && ahb_hresp !== 1'b0) begin
                report_error($sformatf("ahb_hresp is %b", ahb_hresp));
            end
            #(DRIVE_DELAY_NS);
            if (!ahb_busy) begin
                drive_bus_idle();
            end
        end
    end

    function automatic void drive_address(input int i);
        ahb_hsel = xfer_kind[i] != XFER_OTHER;
        ahb_htrans = xfer_kind[i] == XFER_IDLE ? 2'b00 : 2'b10;
        ahb_haddr = xfer_addr[i];
        ahb_hwrite = xfer_write[i];
        ahb_hsize = xfer_size[i];
    endfunction

    // Runs transfers 0 to count - 1 back to back. With in_cycle set the caller stands in the hclk
    // cycle of the first address phase, else that phase starts after the next edge.
    task automatic ahb_run(input int count, input bit in_cycle);
        ahb_busy = 1'b1;
        if (!in_cycle) begin
            @(posedge hclk);
        end
        #(DRIVE_DELAY_NS);
        drive_address(0);
        for (int i = 0; i <= count; i++) begin
            int waits;
            waits = 0;
            @(posedge hclk);
            while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
                waits++;
                @(posedge hclk);
            end
            if (waits >= AHB_WAIT_LIMIT) begin
                report_error($sformatf("ahb_hreadyout low for %0d cycles in transfer %0d at %h", waits, i == 0 ? 0 : i - 1, xfer_addr[i == 0 ? 0 : i - 1]));
            end
            if (i < count) begin
                xfer_address_cycle[i] = cycle;
            end
            if (i > 0) begin
                xfer_end_cycle[i - 1] = cycle;
            end
            if (i == 0) begin
                first_address_waits = waits;
            end else begin
                xfer_rdata[i - 1] = ahb_hrdata;
                xfer_waits[i - 1] = waits;
                if (ahb_hresp !== 1'b0) begin
                    report_error($sformatf("ahb_hresp is %b at the end of a transfer at %h", ahb_hresp, xfer_addr[i - 1]));
                end
            end
            if (i < count) begin
                #(DRIVE_DELAY_NS);
                ahb_hwdata = xfer_write[i] ? xfer_wdata[i] : next_random(BUS_STREAM);
                if (i + 1 < count) begin
                    drive_address(i + 1);
                end else begin
                    ahb_hsel = 1'b0;
                    ahb_htrans = 2'b00;
                end
            end
        end
        note_progress();
        ahb_busy = 1'b0;
    endtask

    function automatic void queue_transfer(input int i, input logic [11:0] addr, input bit write, input logic [2:0] size, input logic [31:0] data);
        xfer_addr[i] = addr;
        xfer_write[i] = write;
        xfer_size[i] = size;
        xfer_wdata[i] = data;
        xfer_rdata[i] = 'x;
        xfer_waits[i] = 0;
        xfer_kind[i] = XFER_SLAVE;
    endfunction

    // A write of 0 to CTRL that this slave must not take, on another slave's select or as an IDLE.
    function automatic void queue_ignored_write(input int i, input int kind);
        queue_transfer(i, ADDR_CTRL, 1'b1, SIZE_WORD, 32'd0);
        xfer_kind[i] = kind;
    endfunction

    task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output int waits);
        queue_transfer(0, addr, 1'b0, SIZE_WORD, '0);
        ahb_run(1, 1'b0);
        data = xfer_rdata[0];
        waits = xfer_waits[0];
    endtask

    task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
        queue_transfer(0, addr, 1'b1, size, data);
        ahb_run(1, 1'b0);
    endtask

    task automatic check_register(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string name);
        logic [31:0] data;
        int waits;
        ahb_read(addr, data, waits);
        if ((data & mask) !== (expected & mask)) begin
            report_error($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
        end
        if ((addr == ADDR_CTRL || addr == ADDR_STATUS) && waits != 0) begin
            report_error($sformatf("%s took %0d wait states, expected none", name, waits));
        end
    endtask

    task automatic check_counters(input int tiles, input longint bin_total, input int malformed);
        check_register(ADDR_TILE_COUNT, tiles, 32'hFFFF_FFFF, "TILE_COUNT");
        check_register(ADDR_BIN_COUNT, bin_total[31:0], 32'hFFFF_FFFF, "BIN_COUNT");
        check_register(ADDR_ERROR_COUNT, malformed, 32'hFFFF_FFFF, "ERROR_COUNT");
    endtask

    // Reads a counter while it may change and checks that the value lies between the bench's own
    // counts before the address phase and after the completion.
    task automatic check_counter_in_flight(input logic [11:0] addr);
        logic [31:0] data;
        int waits;
        longint low;
        longint high;
        if (addr == ADDR_TILE_COUNT) begin
            low = longint'(tiles_out);
        end else begin
            low = bins_of_tiles(0, tiles_out - 1);
        end
        ahb_read(addr, data, waits);
        if (addr == ADDR_TILE_COUNT) begin
            high = longint'(tiles_out);
        end else begin
            high = bins_of_tiles(0, tiles_taken - 1);
        end
        if ($isunknown(data) || longint'(data) < low || longint'(data) > high) begin
            report_error($sformatf("counter at %h read %0d during traffic, expected %0d to %0d", addr, data, low, high));
        end else begin
            $display("counter at %h read %0d during traffic (bounds %0d to %0d, %0d wait states)", addr, data, low, high, waits);
        end
    endtask

    // test access port
    function automatic void open_bist_window();
        bist_window = 1'b1;
        bist_edges = 0;
        bist_start_cycle = cycle;
        bist_request_beats = beats_taken;
        bist_traffic = traffic_now();
    endfunction

    function automatic void close_bist_window();
        bist_window = 1'b0;
        bist_end_cycle = cycle;
        bist_end_index = send_index;
        $display("ports after the BIST request at cycle %0d: %0d beats in and %0d beats out, the last at edge %0d; ready or valid last high at edge %0d",
            bist_start_cycle, bist_in_beats, bist_out_beats, bist_last_transfer_edge, bist_last_open_edge);
        bist_in_beats = 0;
        bist_out_beats = 0;
        bist_last_transfer_edge = 0;
        bist_last_open_edge = 0;
    endfunction

    // at the falling tck edge of Update-IR
    function automatic void instruction_updated(input logic [3:0] code);
        if (bist_tracking) begin
            if (code == IR_MBIST_RUN) begin
                open_bist_window();
            end else if (bist_window) begin
                close_bist_window();
            end
        end
    endfunction

    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        tck_run = 1'b1;
        @(posedge tck);
        tck_cycles++;
        tdo_value = tdo;
        @(negedge tck);
        note_progress();
    endtask

    task automatic tap_reset_by_tms();
        logic unused;
        @(negedge tck);
        repeat (5) begin
            tap_step(1'b1, 1'b0, unused);
        end
        tap_step(1'b0, 1'b0, unused);
    endtask

    // From Run-Test/Idle through an instruction scan and back
    task automatic tap_load_ir(input logic [3:0] code);
        logic [3:0] captured;
        logic bit_out;
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, code[i], bit_out);
            captured[i] = bit_out;
        end
        tap_step(1'b1, 1'b0, bit_out);
        instruction_updated(code);
        tap_step(1'b0, 1'b0, bit_out);
        if (captured !== IR_CAPTURE) begin
            report_error($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
        end
    endtask

    // From Run-Test/Idle through a data scan of width bits and back
    task automatic tap_scan_dr(input int width, input logic [31:0] data_in, output logic [31:0] data_out);
        logic bit_out;
        data_out = '0;
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        for (int i = 0; i < width; i++) begin
            tap_step(i == width - 1, data_in[i], bit_out);
            data_out[i] = bit_out;
        end
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
    endtask

    task automatic check_idcode(input string when);
        logic [31:0] value;
        tap_scan_dr(32, 32'h0, value);
        if (value !== IDCODE_VALUE) begin
            report_error($sformatf("IDCODE %s reads %h, expected %h", when, value, IDCODE_VALUE));
        end
    endtask

    // Polls done through MBIST_RUN's own register while the run goes on. The first scan comes
    // right after the run starts and must read 0.
    task automatic poll_bist_done(input int start_cycle, output int done_cycle);
        logic [31:0] value;
        int start_tck;
        int polls;
        start_tck = tck_cycles;
        polls = 0;
        done_cycle = -1;
        while (done_cycle < 0 && tck_cycles - start_tck < BIST_TCK_LIMIT) begin
            tap_scan_dr(1, 32'h0, value);
            if (value[0] === 1'b1) begin
                done_cycle = cycle;
            end else if (value[0] !== 1'b0) begin
                report_error($sformatf("MBIST_RUN reads %b", value[0]));
            end
            if (polls == 0 && done_cycle >= 0) begin
                report_error("MBIST_RUN reads done high in the first scan after the run started");
            end
            polls++;
        end
        if (done_cycle < 0) begin
            report_error($sformatf("MBIST_RUN still reads done low after %0d test clock cycles", BIST_TCK_LIMIT));
        end else begin
            $display("BIST done seen in poll %0d, %0d clk cycles after MBIST_RUN", polls, done_cycle - start_cycle);
        end
    endtask

    task automatic read_bist_status(output logic [12:0] status);
        logic [31:0] value;
        tap_scan_dr(13, 32'h0, value);
        status = value[12:0];
    endtask

    // clk cycles from the core reset's release
    function automatic int run_cycles();
        if (last_tlast_cycle > release_cycle) begin
            return last_tlast_cycle - release_cycle;
        end
        return cycle - release_cycle;
    endfunction

    // a little after the next rising edge of hclk
    task automatic next_hclk_cycle();
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
    endtask

    // start-up
    task automatic start_up();
        stage = "reset";
        repeat (16) @(posedge clk);
        #3.3;
        trst_n = 1'b1;
        next_hclk_cycle();
        ahb_hresetn = 1'b1;
        @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        @(posedge clk);
        release_cycle = cycle;
        @(posedge hclk);
        ahb_judging = 1'b1;
        check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        check_register(ADDR_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG");
        @(posedge clk);
    endtask

    // Waits until the expected tiles are out and the input is sent, then for a quiet spell.
    task automatic wait_output_done();
        stage = "waiting for the coded output";
        while (out_tile < out_tile_end || input_busy) begin
            @(posedge clk);
        end
        stage = "checking that the output stays quiet";
        repeat (400) begin
            @(posedge clk);
            note_progress();
        end
        if (out_beat != 0) begin
            report_error($sformatf("a partial chunk of %0d beats is left", out_beat));
        end
    endtask

    task automatic run_stream();
        expect_tiles(0, n_tiles);
        @(posedge clk);
        fork
            send_beats(0, n_beats);
        join_none
        wait_output_done();
        if (beats_taken != n_beats) begin
            report_error($sformatf("%0d beats taken, expected %0d", beats_taken, n_beats));
        end
    endtask

    task automatic closing_counts(input int first_tile, input int malformed);
        stage = "reading the counters";
        check_counters(n_tiles - first_tile, bins_of_tiles(first_tile, n_tiles - 1), malformed);
        if (tiles_out != n_tiles - first_tile) begin
            report_error($sformatf("%0d tiles seen on the output, expected %0d", tiles_out, n_tiles - first_tile));
        end
    endtask

    // runs
    task automatic run_workload();
        logic [31:0] config_value;
        int waits;
        int lanes;
        int window;
        longint window_bins;
        ahb_read(ADDR_CONFIG, config_value, waits);
        lanes = int'(config_value[3:0]);
        run_stream();
        closing_counts(0, case_errors);
        // Steady window: from the tlast beat of tile 1 to the tlast beat of tile 8, the time in which
        // tiles 2 to 8 are coded, so that the first tile's start and the last tile's drain stay out.
        if (n_tiles < 10 || lanes < 1) begin
            report_error($sformatf("no steady window with %0d tiles and %0d lanes", n_tiles, lanes));
        end else begin
            window = tile_done_cycle[8] - tile_done_cycle[1];
            window_bins = bins_of_tiles(2, 8);
            $display("FIGURE bins_per_lane_cycle %0.4f", real'(window_bins) / (real'(lanes) * real'(window)));
            $display("FIGURE mpixel_per_s %0.1f", real'(7 * 4096) * 900.0 / real'(window));
            $display("steady window: %0d cycles, %0d bins, %0d lanes", window, window_bins, lanes);
        end
    endtask

    task automatic run_reset_core();
        int frame_beat;
        int frame_tile;
        int frame_errors;
        int frame_coded;
        int chunks_before;
        bit ready_lost;
        frame_beat = frame_start_beat(1);
        frame_tile = frame_start_tile(1);
        if (frame_beat < 1024 || frame_tile < 1) begin
            stop_on_error("the case has no second frame");
        end
        expect_tiles(0, frame_tile);
        @(posedge clk);

        // frame 0's first tile and half of its second
        stage = "sending frame 0";
        send_beats(0, 1024 + 512);
        stage = "waiting for output of frame 0";
        while (chunks_seen == 0) begin
            @(posedge clk);
        end
        chunks_before = chunks_seen;
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        $display("core reset at %0.3f ns with %0d chunks out", $realtime, chunks_before);

        // The registers answer while the core is in reset.
        stage = "core reset";
        repeat (10) @(posedge hclk);
        check_register(ADDR_STATUS, 32'h0, 32'h1, "STATUS in core reset");
        check_register(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL in core reset");
        ahb_write(ADDR_CTRL, 32'h0, SIZE_WORD);
        check_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL written with 0 in core reset");
        ahb_write(ADDR_CTRL, 32'h1, SIZE_WORD);
        check_register(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL written with 1 in core reset");
        begin
            logic [31:0] data;
            int waits;
            ahb_read(ADDR_TILE_COUNT, data, waits);
            if (data !== 32'd0 || waits != 0) begin
                report_error($sformatf("TILE_COUNT in core reset reads %h after %0d wait states, expected 0 at once", data, waits));
            end
        end
        repeat (40) @(posedge clk);
        if (chunks_seen != chunks_before) begin
            report_error("chunks came out during the core reset");
        end

        // Frame 1 from its first beat, presented as the reset ends
        expect_tiles(frame_tile, n_tiles);
        tiles_out = 0;
        @(posedge clk);
        #0.4;
        rst_n = 1'b1;
        release_cycle = cycle + 1;
        fork
            send_beats(frame_beat, n_beats);
        join_none
        @(posedge clk);
        if (s_axis_pix_tready === 1'b1) begin
            report_error("s_axis_pix_tready high at the first clk edge after the core reset, before its synchronizer");
        end
        wait_output_done();
        judge_input(frame_beat, frame_errors, frame_coded);
        if (frame_coded != n_tiles - frame_tile) begin
            stop_on_error($sformatf("beats of frame 1 make %0d tiles, tiles.hex has %0d", frame_coded, n_tiles - frame_tile));
        end
        closing_counts(frame_tile, frame_errors);
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS");

        // In scan mode rst_n drives the core reset directly, past its synchronizer.
        stage = "scan mode with rst_n high";
        @(posedge clk);
        #0.3;
        scan_mode = 1'b1;
        ready_lost = 1'b0;
        repeat (8) begin
            @(posedge clk);
            #0.2;
            ready_lost |= s_axis_pix_tready !== 1'b1;
        end
        if (ready_lost) begin
            report_error("s_axis_pix_tready fell after scan_mode rose with rst_n high");
        end
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS in scan mode with rst_n high");

        stage = "core reset in scan mode";
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        @(posedge clk);
        #0.2;
        if (s_axis_pix_tready !== 1'b0) begin
            report_error("s_axis_pix_tready still high one clk edge after rst_n fell in scan mode");
        end
        repeat (RESET_GRACE + 4) @(posedge clk);
        check_register(ADDR_STATUS, 32'h0, 32'h1, "STATUS in core reset in scan mode");

        // frame 1 again, coded with scan_mode still high
        stage = "frame 1 in scan mode";
        expect_tiles(frame_tile, n_tiles);
        tiles_out = 0;
        @(posedge clk);
        #0.4;
        rst_n = 1'b1;
        fork
            send_beats(frame_beat, n_beats);
        join_none
        wait_output_done();
        closing_counts(frame_tile, frame_errors);
        scan_mode = 1'b0;
    endtask

    task automatic run_reset_ahb();
        expect_tiles(0, n_tiles);
        @(posedge clk);
        fork
            send_beats(0, n_beats);
        join_none

        // stop the input at the next tile boundary so that CTRL differs from its reset value
        stage = "waiting for tile 1 on the input";
        while (beats_taken < 1024 + 300) begin
            @(posedge clk);
        end
        ahb_write(ADDR_CTRL, 32'h0, SIZE_WORD);
        check_register(ADDR_CTRL, 32'h0, 32'h1, "CTRL after writing 0");
        stage = "waiting for output";
        while (chunks_seen < 2) begin
            @(posedge clk);
        end

        // First pulse: a counter read in flight and a write during the reset are dropped.
        stage = "fabric reset";
        ahb_busy = 1'b1;
        next_hclk_cycle();
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = ADDR_TILE_COUNT;
        ahb_hwrite = 1'b0;
        ahb_hsize = SIZE_WORD;
        next_hclk_cycle();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        next_hclk_cycle();
        if (ahb_hreadyout !== 1'b0) begin
            $display("note: the counter read was not in flight when the fabric reset came");
        end
        ahb_hresetn = 1'b0;
        next_hclk_cycle();
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = ADDR_CTRL;
        ahb_hwrite = 1'b1;
        next_hclk_cycle();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h0;
        repeat (3) begin
            next_hclk_cycle();
        end
        ahb_hresetn = 1'b1;
        queue_transfer(0, ADDR_CTRL, 1'b0, SIZE_WORD, '0);
        ahb_run(1, 1'b1);
        if (first_address_waits != 0 || xfer_waits[0] != 0) begin
            report_error($sformatf("read of CTRL in the first cycle after the fabric reset waited %0d and %0d cycles", first_address_waits, xfer_waits[0]));
        end
        if (xfer_rdata[0] !== CTRL_RESET) begin
            report_error($sformatf("CTRL reads %h after the fabric reset, expected %h", xfer_rdata[0], CTRL_RESET));
        end

        // Second pulse: a write and a read in the first cycles after the release.
        stage = "waiting for tile 3 on the input";
        while (beats_taken < 3 * 1024 + 200) begin
            @(posedge clk);
        end
        stage = "fabric reset";
        ahb_busy = 1'b1;
        next_hclk_cycle();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hresetn = 1'b0;
        repeat (4) begin
            next_hclk_cycle();
        end
        ahb_hresetn = 1'b1;
        queue_transfer(0, ADDR_CTRL, 1'b1, SIZE_WORD, 32'h0);
        queue_transfer(1, ADDR_CTRL, 1'b0, SIZE_WORD, '0);
        queue_transfer(2, ADDR_CTRL, 1'b1, SIZE_WORD, 32'h1);
        queue_transfer(3, ADDR_CTRL, 1'b0, SIZE_WORD, '0);
        ahb_run(4, 1'b1);
        if (first_address_waits != 0) begin
            report_error($sformatf("write of CTRL in the first cycle after the fabric reset waited %0d cycles", first_address_waits));
        end
        if (xfer_rdata[1] !== 32'h0 || xfer_rdata[3] !== 32'h1) begin
            report_error($sformatf("CTRL reads %h and %h after writes of 0 and 1 right after the fabric reset", xfer_rdata[1], xfer_rdata[3]));
        end

        wait_output_done();
        closing_counts(0, case_errors);
        check_register(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL");
    endtask

    task automatic run_reset_tap();
        logic bit_out;
        logic [31:0] value;
        expect_tiles(0, n_tiles);
        @(posedge clk);
        fork
            send_beats(0, n_beats);
        join_none

        // Leave BYPASS as the instruction and the controller in Pause-DR, so that a reset that
        // fails shows in the first scan.
        stage = "test access before the TAP reset";
        tap_reset_by_tms();
        check_idcode("after reset");
        tap_load_ir(IR_BYPASS);
        tap_scan_dr(8, 32'h5A, value);
        if (value[7:1] !== 7'h5A || value[0] !== 1'b0) begin
            report_error($sformatf("BYPASS passes %h for %h", value[7:0], 8'h5A));
        end
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);

        stage = "waiting for tile 1 on the input";
        while (beats_taken < 1024 + 300) begin
            @(posedge clk);
        end

        // TAP reset with the test clock stopped
        stage = "TAP reset";
        tck_run = 1'b0;
        #(2.5 * TCK_PERIOD_NS);
        if (tck !== 1'b0) begin
            stop_on_error("the test clock did not stop");
        end
        #7.7;
        trst_n = 1'b0;
        #45.0;
        trst_n = 1'b1;
        #13.0;

        // first TCK cycle: Test-Logic-Reset to Run-Test/Idle, then the IDCODE scan
        tap_step(1'b0, 1'b0, bit_out);
        check_idcode("in the first scan after the TAP reset");
        tap_load_ir(IR_BYPASS);
        tap_load_ir(IR_IDCODE);
        check_idcode("after loading IDCODE");

        wait_output_done();
        closing_counts(0, case_errors);
    endtask

    task automatic run_malformed();
        run_stream();
        closing_counts(0, case_errors);
    endtask

    task automatic run_ahb_regs();
        stage = "register checks";

        // values after reset
        check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        check_register(ADDR_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG");
        check_register(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL");
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS");
        check_counters(0, 0, 0);

        // CTRL write and read back, and narrow writes
        ahb_write(ADDR_CTRL, 32'h0, SIZE_WORD);
        check_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writing 0");
        ahb_write(ADDR_CTRL, 32'h1, SIZE_WORD);
        check_register(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writing 1");
        ahb_write(ADDR_CTRL | 12'h1, 32'h0, SIZE_BYTE);
        check_register(ADDR_CTRL, 32'h1, 32'h1, "CTRL after a byte write of 0 to byte 1");
        ahb_write(ADDR_CTRL | 12'h2, 32'h0, SIZE_HALF);
        check_register(ADDR_CTRL, 32'h1, 32'h1, "CTRL after a halfword write of 0 to bytes 2 and 3");
        ahb_write(ADDR_CTRL, 32'hFFFF_FF00, SIZE_BYTE);
        check_register(ADDR_CTRL, 32'h0, 32'h1, "CTRL after a byte write of 0 to byte 0");
        ahb_write(ADDR_CTRL, 32'h1, SIZE_WORD);
        check_register(ADDR_CTRL, 32'h1, 32'h1, "CTRL after writing 1");

        // read-only and reserved addresses
        ahb_write(ADDR_ID, 32'h0, SIZE_WORD);
        ahb_write(ADDR_CONFIG, 32'h0, SIZE_WORD);
        ahb_write(ADDR_STATUS, 32'h0, SIZE_WORD);
        check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
        check_register(ADDR_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG after a write");
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS after a write");
        ahb_write(12'h01C, 32'hFFFF_FFFF, SIZE_WORD);
        ahb_write(12'h108, 32'h0, SIZE_WORD);
        ahb_write(12'h808, 32'h0, SIZE_WORD);
        check_register(12'h01C, 32'h0, 32'hFFFF_FFFF, "reserved 0x01C");
        check_register(12'h020, 32'h0, 32'hFFFF_FFFF, "reserved 0x020");
        check_register(12'h108, 32'h0, 32'hFFFF_FFFF, "reserved 0x108");
        check_register(12'hFFC, 32'h0, 32'hFFFF_FFFF, "reserved 0xFFC");
        check_register(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writes to reserved addresses");

        // back-to-back transfers with no idle cycle between them
        queue_transfer(0, ADDR_CTRL, 1'b1, SIZE_WORD, 32'h0);
        queue_transfer(1, ADDR_CTRL, 1'b0, SIZE_WORD, '0);
        queue_transfer(2, ADDR_ID, 1'b0, SIZE_WORD, '0);
        queue_transfer(3, ADDR_CTRL, 1'b1, SIZE_WORD, 32'h1);
        queue_transfer(4, ADDR_STATUS, 1'b0, SIZE_WORD, '0);
        queue_transfer(5, ADDR_CTRL, 1'b0, SIZE_WORD, '0);
        queue_transfer(6, ADDR_CONFIG, 1'b0, SIZE_WORD, '0);
        queue_transfer(7, ADDR_ERROR_COUNT, 1'b0, SIZE_WORD, '0);
        queue_transfer(8, ADDR_ID, 1'b0, SIZE_WORD, '0);
        ahb_run(9, 1'b0);
        if (xfer_rdata[1] !== 32'h0 || xfer_rdata[2] !== ID_VALUE || xfer_rdata[4][1:0] !== 2'b01 || xfer_rdata[5] !== 32'h1
            || xfer_rdata[6] !== CONFIG_VALUE || xfer_rdata[7] !== 32'h0 || xfer_rdata[8] !== ID_VALUE) begin
            report_error($sformatf("back-to-back reads gave CTRL %h, ID %h, STATUS %h, CTRL %h, CONFIG %h, ERROR_COUNT %h, ID %h",
                xfer_rdata[1], xfer_rdata[2], xfer_rdata[4], xfer_rdata[5], xfer_rdata[6], xfer_rdata[7], xfer_rdata[8]));
        end
        if (xfer_waits[0] + xfer_waits[1] + xfer_waits[3] + xfer_waits[4] + xfer_waits[5] != 0) begin
            report_error("CTRL or STATUS took wait states in back-to-back transfers");
        end

        // traffic, with counter reads and a stop at a tile boundary
        expect_tiles(0, n_tiles);
        @(posedge clk);
        fork
            send_beats(0, n_beats);
        join_none
        stage = "waiting for tile 1 on the input";
        while (beats_taken < 1024 + 300) begin
            @(posedge clk);
        end
        ahb_write(ADDR_CTRL, 32'h0, SIZE_WORD);
        stage = "waiting for output";
        while (chunks_seen < 3) begin
            @(posedge clk);
        end
        check_counter_in_flight(ADDR_TILE_COUNT);
        check_counter_in_flight(ADDR_BIN_COUNT);
        stage = "waiting for tile 1 on the output";
        while (tiles_out < 2) begin
            @(posedge clk);
        end
        if (beats_taken != 2048) begin
            report_error($sformatf("input stopped after %0d beats with ENABLE at 0, expected 2048", beats_taken));
        end
        stage = "input stopped by ENABLE";
        repeat (500) begin
            @(posedge clk);
            note_progress();
        end
        if (beats_taken != 2048) begin
            report_error($sformatf("input went on to %0d beats with ENABLE at 0", beats_taken));
        end
        check_register(ADDR_TILE_COUNT, 32'd2, 32'hFFFF_FFFF, "TILE_COUNT with the input stopped");
        check_register(ADDR_BIN_COUNT, 32'(bins_of_tiles(0, 1)), 32'hFFFF_FFFF, "BIN_COUNT with the input stopped");
        ahb_write(ADDR_CTRL, 32'h1, SIZE_WORD);
        stage = "waiting for the input to resume";
        while (beats_taken < 2048 + 600) begin
            @(posedge clk);
        end
        while (chunks_seen < tile_chunks[0] + tile_chunks[1] + 2) begin
            @(posedge clk);
        end
        check_counter_in_flight(ADDR_BIN_COUNT);
        check_counter_in_flight(ADDR_TILE_COUNT);
        wait_output_done();
        closing_counts(0, case_errors);
    endtask

    // fail bit of the tile-buffer macro that +sram_fault names
    function automatic logic [11:0] tile_buffer_fault();
        logic [11:0] fails;
        string fault;
        int slot;
        int bank;
        fails = '0;
        fault = "";
        void'($value$plusargs("sram_fault=%s", fault));
        slot = -1;
        bank = -1;
        if ($sscanf(fault, "u_mem_s%db%d", slot, bank) != 2 || slot < 0 || slot > 1 || bank < 0 || bank > 3) begin
            stop_on_error($sformatf("+sram_fault=%s names no tile-buffer macro", fault));
            return fails;
        end
        fails[4 * slot + bank] = 1'b1;
        return fails;
    endfunction

    task automatic run_bist(input bit with_fault);
        logic [12:0] status;
        logic [11:0] expected_fails;
        int start_cycle;
        int done_cycle;
        expected_fails = '0;
        if (with_fault) begin
            expected_fails = tile_buffer_fault();
        end

        stage = "test access before BIST";
        tap_reset_by_tms();
        check_idcode("after reset");

        // BIST holds the datapath in reset, so the ports go quiet once the request has crossed.
        stage = "BIST";
        tap_load_ir(IR_MBIST_RUN);
        start_cycle = cycle;
        repeat (20) @(posedge clk);
        bist_quiet = 1'b1;

        // March C- makes ten operations on each of 256 words, once for each background, so done
        // can't rise in fewer than MARCH_CYCLES clk cycles.
        fork
            poll_bist_done(start_cycle, done_cycle);
            begin
                repeat (200) @(posedge hclk);
                check_register(ADDR_STATUS, 32'h3, 32'h3, "STATUS while BIST runs");
            end
        join
        if (done_cycle >= 0 && done_cycle - start_cycle < MARCH_CYCLES) begin
            report_error($sformatf("BIST done after %0d clk cycles, a full March C- takes at least %0d",
                done_cycle - start_cycle, MARCH_CYCLES));
        end
        bist_quiet = 1'b0;
        tap_load_ir(IR_MBIST_STATUS);
        read_bist_status(status);
        if (status[0] !== 1'b1) begin
            report_error($sformatf("MBIST_STATUS reads done low at the end of the run: status %b", status));
        end
        if (status[12:1] !== expected_fails) begin
            report_error($sformatf("BIST fail bits %b, expected %b", status[12:1], expected_fails));
        end
        $display("MBIST_STATUS %b", status);

        // results stay readable
        tap_load_ir(IR_IDCODE);
        check_idcode("after BIST");
        tap_load_ir(IR_MBIST_STATUS);
        read_bist_status(status);
        if (status !== {expected_fails, 1'b1}) begin
            report_error($sformatf("second read of MBIST_STATUS gives %b", status));
        end
        tap_load_ir(IR_IDCODE);
        repeat (40) @(posedge hclk);
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS after BIST");

        if (!with_fault) begin
            run_stream();
            closing_counts(0, case_errors);
        end
    endtask

    // Frame start after a core reset or BIST. Frame 1 of the case is sent again without its tuser,
    // behind a short tile that carries the tuser and is cut by tlast. That tile is discarded, so
    // frame 1's first tile is the first one coded after the restart and must start a frame.

    // Writes the restart from beat base on and returns the index past its last beat.
    function automatic int place_restart(input int base, input int cut_beats, input int frame_beat);
        int index;
        index = base;
        for (int i = 0; i < cut_beats; i++) begin
            beat_mem[index] = {2'b00, 1'(i == 0), 1'(i == cut_beats - 1), beat_mem[i][63:0]};
            index++;
        end
        for (int i = frame_beat; i < n_beats; i++) begin
            beat_mem[index] = {3'b000, beat_mem[i][64:0]};
            index++;
        end
        return index;
    endfunction

    function automatic void check_frame_flags(input int tile, input string after);
        string lanes;
        lanes = "";
        for (int lane = 0; lane < MODEL_LANES; lane++) begin
            if (first_chunk_frame[tile][lane] !== 1'b1) begin
                lanes = {lanes, $sformatf(" %0d (%b)", lane, first_chunk_frame[tile][lane])};
            end
        end
        if (lanes.len() > 0) begin
            report_error($sformatf("first tile coded after %s: no frame-start flag on the first chunk of lane%s", after, lanes));
        end
    endfunction

    task automatic cut_by_core_reset(input int hold, output string cut);
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        repeat (hold) begin
            @(posedge clk);
        end
        #0.4;
        rst_n = 1'b1;
        release_cycle = cycle + 1;
        cut = $sformatf("a core reset of %0d clk cycles", hold);
    endtask

    // A negative length lets the run finish, polled to done, before BYPASS ends it.
    task automatic cut_by_bist(input int length, output string cut);
        int done_cycle;
        tap_load_ir(IR_MBIST_RUN);
        if (length < 0) begin
            poll_bist_done(bist_start_cycle, done_cycle);
        end else begin
            while (cycle - bist_start_cycle < length) begin
                @(posedge clk);
            end
        end
        tap_load_ir(IR_BYPASS);
        cut = $sformatf("BIST ended by BYPASS %0d clk cycles after MBIST_RUN%s", bist_end_cycle - bist_start_cycle,
            length < 0 ? ", after done" : ", before done");
    endtask

    task automatic run_frame_start(input bit by_bist);
        int frame_beat;
        int frame_tile;
        int frame_tiles;
        int malformed;
        int coded;
        int base;
        int last;
        int hold;
        int bist_length;
        int cut_beats;
        longint tiles_total;
        longint bins_total;
        longint errors_total;
        string cut;

        frame_beat = frame_start_beat(1);
        frame_tile = frame_start_tile(1);
        frame_tiles = n_tiles - frame_tile;
        judge_span(frame_beat, n_beats, malformed, coded);
        if (frame_tile < 1 || frame_beat != 1024 * frame_tile || frame_tiles < 2 || coded != frame_tiles || malformed != 0) begin
            stop_on_error("the case needs a second frame of complete tiles that runs to its end");
        end
        base = n_beats;
        if (base + 500 + n_beats - frame_beat > MAX_BEATS) begin
            stop_on_error("the restart beats do not fit in the bench");
        end
        if (by_bist) begin
            bist_tracking = 1'b1;
            tap_reset_by_tms();
            check_idcode("after reset");
        end

        // frame 0, every chunk taken, both ports idle
        stage = "sending frame 0";
        expect_tiles(0, frame_tile);
        @(posedge clk);
        fork
            send_beats(0, frame_beat);
        join_none
        wait_output_done();
        tiles_total = frame_tile;
        bins_total = bins_of_tiles(0, frame_tile - 1);
        errors_total = 0;

        for (int round = 0; round < 3; round++) begin
            case (round)
                0: begin
                    hold = 3;
                    bist_length = -1;
                    cut_beats = 1;
                end
                1: begin
                    hold = 10;
                    bist_length = 300;
                    cut_beats = 500;
                end
                default: begin
                    hold = 6;
                    bist_length = 2500;
                    cut_beats = 2;
                end
            endcase
            last = place_restart(base, cut_beats, frame_beat);

            // The restart is presented at once and waits for tready.
            stage = "cutting the stream";
            if (by_bist) begin
                cut_by_bist(bist_length, cut);
            end else begin
                cut_by_core_reset(hold, cut);
            end
            expect_tiles(frame_tile, n_tiles);
            tiles_out = 0;
            fork
                send_beats(base, last);
            join_none
            $display("round %0d: %s, then a tile of %0d beats with tuser cut by tlast, and frame 1 without its tuser", round, cut, cut_beats);

            wait_output_done();
            check_frame_flags(frame_tile, cut);
            if (tiles_out != frame_tiles) begin
                report_error($sformatf("%0d tiles seen on the output after %s, expected %0d", tiles_out, cut, frame_tiles));
            end

            // BIST leaves the counters, the core reset clears them.
            stage = "reading the counters";
            if (by_bist) begin
                tiles_total += frame_tiles;
                bins_total += bins_of_tiles(frame_tile, n_tiles - 1);
                errors_total++;
            end else begin
                tiles_total = frame_tiles;
                bins_total = bins_of_tiles(frame_tile, n_tiles - 1);
                errors_total = 1;
            end
            check_counters(int'(tiles_total), bins_total, int'(errors_total));
        end
    endtask

    // MBIST_STATUS loaded after a finished run with a stuck macro, and the core reset placed at
    // points around the Capture-DR edge. Every capture must give done 1 with the fault's fail
    // bits or done 0 with none, and the next scan the cleared results.
    function automatic string reset_point(input real lead_ns);
        if (lead_ns < 0.0) begin
            return $sformatf("%0.1f ns after the capture edge", -lead_ns);
        end
        return $sformatf("%0.1f ns before the capture edge", lead_ns);
    endfunction

    task automatic run_bist_status_reset();
        logic [11:0] expected_fails;
        logic [12:0] status;
        logic [12:0] cleared;
        logic bit_out;
        int done_cycle;
        int hold;
        int full_reads;
        real lead_ns;
        real capture_ns;
        real edge_ns;

        expected_fails = tile_buffer_fault();
        stage = "test access before BIST";
        tap_reset_by_tms();
        check_idcode("after reset");
        full_reads = 0;

        // lead of the reset's fall over the capture edge, in ns, and its length in clk cycles
        for (int point = 0; point < 14; point++) begin
            hold = 3;
            case (point)
                0: lead_ns = 60.0;
                1: lead_ns = 45.0;
                2: lead_ns = 30.0;
                3: lead_ns = 20.0;
                4: lead_ns = 15.0;
                5: lead_ns = 10.0;
                6: lead_ns = 5.0;
                7: lead_ns = 2.0;
                8: lead_ns = -5.0;
                9: lead_ns = -25.0;
                10: begin
                    lead_ns = 20.0;
                    hold = 6;
                end
                11: begin
                    lead_ns = 30.0;
                    hold = 10;
                end
                12: begin
                    lead_ns = 20.0;
                    hold = 10;
                end
                default: begin
                    lead_ns = 10.0;
                    hold = 10;
                end
            endcase

            stage = "BIST";
            tap_load_ir(IR_MBIST_RUN);
            poll_bist_done(cycle, done_cycle);
            tap_load_ir(IR_MBIST_STATUS);

            // Four tck cycles in Run-Test/Idle first, so that a reset can lead the capture by up
            // to about six cycles. The capture is the seventh rising edge from this falling one.
            stage = "MBIST_STATUS across the core reset";
            capture_ns = $realtime + TCK_PERIOD_NS / 2.0 + 6.0 * TCK_PERIOD_NS;
            edge_ns = 0.0;
            fork
                begin
                    repeat (4) begin
                        tap_step(1'b0, 1'b0, bit_out);
                    end
                    read_bist_status(status);
                end
                begin
                    #(capture_ns - lead_ns - $realtime);
                    rst_n = 1'b0;
                    #(real'(hold) * clk_period_ns);
                    rst_n = 1'b1;
                end
                begin
                    repeat (7) begin
                        @(posedge tck);
                    end
                    edge_ns = $realtime;
                end
            join
            if (edge_ns < capture_ns - 0.001 || edge_ns > capture_ns + 0.001) begin
                stop_on_error($sformatf("the capture edge came at %0.3f ns, the bench placed it at %0.3f ns", edge_ns, capture_ns));
            end

            if (status === {expected_fails, 1'b1}) begin
                full_reads++;
            end else if (status !== 13'd0) begin
                report_error($sformatf("MBIST_STATUS with rst_n low for %0d clk cycles from %s reads done %b with fail bits %03h, a pair the block never held (done 1 with %03h or done 0 with 000)",
                    hold, reset_point(lead_ns), status[0], status[12:1], expected_fails));
            end
            if (lead_ns < 0.0 && status !== {expected_fails, 1'b1}) begin
                report_error($sformatf("MBIST_STATUS with rst_n low from %s reads %b, expected the finished run's %b",
                    reset_point(lead_ns), status, {expected_fails, 1'b1}));
            end
            read_bist_status(cleared);
            if (cleared !== 13'd0) begin
                report_error($sformatf("MBIST_STATUS in the scan after the core reset reads %b, expected 0 once the reset has cleared the results", cleared));
            end
            $display("rst_n low for %0d clk cycles from %s: MBIST_STATUS %b, then %b", hold, reset_point(lead_ns), status, cleared);
        end
        if (full_reads == 0) begin
            report_error($sformatf("no capture read the finished run's done 1 with fail bits %03h", expected_fails));
        end
    endtask

    // Random resets: one reset of one domain at a point of the traffic drawn from +seed

    function automatic int draw(input int span);
        if (span < 1) begin
            return 0;
        end
        return int'(next_random(RESET_STREAM) % span);
    endfunction

    // somewhere in a clk cycle, at least 50 ps from either edge
    function automatic real draw_offset_ns();
        return 0.05 + real'(draw(101)) / 100.0 * (clk_period_ns - 0.1);
    endfunction

    function automatic int draw_delay();
        case (draw(8))
            0, 1, 2, 3: return draw(64);
            4, 5: return draw(2000);
            6: return draw(8000);
            default: return draw(15000);
        endcase
    endfunction

    // the ports as a reset meets them
    function automatic string traffic_now();
        string input_side;
        string output_side;
        if (!input_busy) begin
            input_side = "input done";
        end else if (s_axis_pix_tready === 1'b1) begin
            input_side = "input taking beats";
        end else begin
            input_side = "input held";
        end
        if (m_axis_enc_tvalid !== 1'b1) begin
            output_side = "output idle";
        end else if (m_axis_enc_tready === 1'b1) begin
            output_side = "output moving";
        end else begin
            output_side = "output stalled";
        end
        return {input_side, ", ", output_side};
    endfunction

    function automatic int next_frame_beat(input int from);
        for (int i = from; i < n_beats; i++) begin
            if (beat_mem[i][65]) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic int last_frame_beat();
        for (int i = n_beats - 1; i >= 0; i--) begin
            if (beat_mem[i][65]) begin
                return i;
            end
        end
        return -1;
    endfunction

    // position among the coded tiles of the tile whose beat 0 is start_beat, or -1
    function automatic int coded_tile_from(input int start_beat);
        bit synced;
        int beat;
        int first;
        int coded;
        synced = 1'b0;
        beat = 0;
        first = 0;
        coded = 0;
        for (int i = 0; i < n_beats; i++) begin
            if (synced || beat_mem[i][65]) begin
                synced = 1'b1;
                if (beat_mem[i][65]) begin
                    beat = 0;
                end
                if (beat == 0) begin
                    first = i;
                end
                if (beat == 1023) begin
                    if (first == start_beat) begin
                        return coded;
                    end
                    coded++;
                    beat = 0;
                end else if (beat_mem[i][64]) begin
                    beat = 0;
                end else begin
                    beat++;
                end
            end
        end
        return -1;
    endfunction

    function automatic int tiles_received(input int count);
        int malformed;
        int coded;
        judge_span(0, count, malformed, coded);
        return coded;
    endfunction

    function automatic int errors_received(input int count);
        int malformed;
        int coded;
        judge_span(0, count, malformed, coded);
        return malformed;
    endfunction

    function automatic string counter_name(input logic [11:0] addr);
        case (addr)
            ADDR_TILE_COUNT: return "TILE_COUNT";
            ADDR_BIN_COUNT: return "BIN_COUNT";
            default: return "ERROR_COUNT";
        endcase
    endfunction

    function automatic logic [11:0] draw_counter();
        case (draw(3))
            0: return ADDR_TILE_COUNT;
            1: return ADDR_BIN_COUNT;
            default: return ADDR_ERROR_COUNT;
        endcase
    endfunction

    // Counter bounds from the bench's own counts, valid while no core reset intervenes: the low
    // one taken a few clk cycles before the read, since a count lags its beat, the high one at
    // the read's end.
    function automatic longint counter_low(input logic [11:0] addr);
        case (addr)
            ADDR_TILE_COUNT: return longint'(tiles_out);
            ADDR_BIN_COUNT: return bins_of_tiles(0, tiles_out - 1);
            default: return longint'(errors_received(beats_taken));
        endcase
    endfunction

    function automatic longint counter_high(input logic [11:0] addr, input int out_tiles, input int beats);
        case (addr)
            ADDR_TILE_COUNT: return longint'(out_tiles);
            ADDR_BIN_COUNT: return bins_of_tiles(0, tiles_received(beats) - 1);
            default: return longint'(errors_received(beats));
        endcase
    endfunction

    task automatic check_counter_bounds(input logic [11:0] addr, input string when);
        logic [31:0] data;
        int waits;
        longint low;
        longint high;
        low = counter_low(addr);
        repeat (4) @(posedge clk);
        ahb_read(addr, data, waits);
        high = counter_high(addr, tiles_out, beats_taken);
        if ($isunknown(data) || longint'(data) < low || longint'(data) > high) begin
            report_error($sformatf("%s %s reads %0d, expected %0d to %0d", counter_name(addr), when, data, low, high));
        end
    endtask

    // Waits until beat trigger - 1 of the case is taken, or the input is done, and then delay clk cycles.
    task automatic wait_for_point(input int trigger, input int delay);
        stage = "waiting for the reset point";
        while (beats_taken < trigger && input_busy) begin
            @(posedge clk);
        end
        repeat (delay) begin
            @(posedge clk);
            note_progress();
        end
    endtask

    // In one run of three the point moves on to a chunk going out, up to a few beats into it.
    task automatic maybe_wait_output();
        int limit;
        if (draw(3) == 0) begin
            limit = 4000;
            while (m_axis_enc_tvalid !== 1'b1 && limit > 0) begin
                @(posedge clk);
                limit--;
            end
            repeat (draw(4)) begin
                @(posedge clk);
            end
        end
    endtask

    // output held back in one run of four, from before the reset to a point after it
    task automatic maybe_hold_output();
        if (draw(4) == 0) begin
            output_hold = 1'b1;
            repeat (draw(400)) begin
                @(posedge clk);
            end
        end
    endtask

    task automatic release_output_later();
        if (output_hold) begin
            fork
                begin
                    repeat (1 + draw(600)) begin
                        @(posedge clk);
                    end
                    output_hold = 1'b0;
                end
            join_none
        end
    endtask

    // Expected output of a restart at a tuser beat whose tile is discarded, written by the
    // generator beside the case; the beats are the case's own from that beat on.
    task automatic load_restart(input int beat);
        string folder;
        string name;
        int malformed;
        int coded;
        folder = $sformatf("%srestart_%0d/", case_folder, beat);
        name = $sformatf("%s restart at beat %0d", case_name, beat);
        for (int i = 0; i < MAX_CHUNKS; i++) begin
            chunk_mem[i] = {16'hFFFF, 256'd0};
        end
        for (int i = 0; i < MAX_TILES; i++) begin
            tile_mem[i] = {16'hFFFF, 7'h7F, 41'd0};
        end
        for (int i = 0; i < 3; i++) begin
            counts[i] = '0;
        end
        $readmemh({folder, "counts.hex"}, counts);
        if ($isunknown({counts[0], counts[1], counts[2]}) || int'(counts[0]) != n_beats - beat) begin
            stop_on_error($sformatf("no vectors for a restart at beat %0d in %s", beat, folder));
            return;
        end
        n_tiles = int'(counts[1]);
        n_chunks = int'(counts[2]);
        if (n_tiles > MAX_TILES || n_chunks > MAX_CHUNKS) begin
            stop_on_error($sformatf("%s is larger than the bench holds", name));
            return;
        end
        if (n_tiles > 0) begin
            $readmemh({folder, "chunks.hex"}, chunk_mem);
            $readmemh({folder, "tiles.hex"}, tile_mem);
        end
        index_vectors(name);
        if (finished) begin
            return;
        end
        judge_input(beat, malformed, coded);
        if (coded != n_tiles) begin
            stop_on_error($sformatf("beats from %0d make %0d tiles by the pixel input table, the restart vectors have %0d", beat, coded, n_tiles));
        end
    endtask

    task automatic run_random_reset_core();
        int frame_limit;
        int hold;
        int assert_cycle;
        int chunks_before;
        int beats_before;
        int restart_beat;
        int first_tile;
        int malformed;
        int coded;
        real assert_offset;
        real release_offset;
        bit read_at_reset;
        bit read_done;
        bit read_before_reset;
        bit registers_in_reset;
        logic [11:0] read_addr;
        logic [31:0] read_data;
        int read_waits;
        longint read_low;
        longint read_high;
        string restart;
        string traffic;

        expect_tiles(0, n_tiles);
        @(posedge clk);
        fork
            send_beats(0, n_beats);
        join_none
        @(posedge clk);

        // A point before the last frame start leaves a frame to restart at, in most runs.
        frame_limit = last_frame_beat();
        if (frame_limit < 1 || draw(8) == 0) begin
            frame_limit = n_beats;
        end
        wait_for_point(1 + draw(frame_limit), draw_delay());
        maybe_wait_output();
        maybe_hold_output();

        // counter read that the reset may meet before its snapshot
        read_at_reset = draw(3) == 0;
        read_done = 1'b1;
        read_before_reset = 1'b0;
        if (read_at_reset) begin
            read_addr = draw_counter();
            read_low = counter_low(read_addr);
            read_done = 1'b0;
            repeat (4) @(posedge clk);
            fork
                begin
                    ahb_read(read_addr, read_data, read_waits);
                    read_done = 1'b1;
                end
            join_none
            @(posedge hclk);
            repeat (draw(10)) begin
                @(posedge hclk);
            end
        end

        // assertion anywhere in a clk cycle
        stage = "core reset";
        case (draw(4))
            0, 1: hold = 3 + draw(6);
            2: hold = 3 + draw(200);
            default: hold = 200 + draw(3000);
        endcase
        registers_in_reset = draw(2) == 0;
        assert_offset = draw_offset_ns();
        @(posedge clk);
        #(assert_offset);
        traffic = traffic_now();
        rst_n = 1'b0;
        read_before_reset = read_done;
        assert_cycle = cycle;
        beats_before = beats_taken;
        release_output_later();
        repeat (RESET_GRACE) begin
            @(posedge clk);
        end
        chunks_before = chunks_seen;
        if (read_at_reset) begin
            read_high = counter_high(read_addr, tiles_out + reset_out_tlast, beats_taken);
        end

        // registers while the core is in reset, after a read that the reset met has ended
        if (registers_in_reset) begin
            logic [31:0] data;
            int waits;
            logic [11:0] addr;
            wait (read_done);
            repeat (10) begin
                @(posedge hclk);
            end
            check_register(ADDR_STATUS, 32'h0, 32'h1, "STATUS in the core reset");
            check_register(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL in the core reset");
            addr = draw_counter();
            ahb_read(addr, data, waits);
            if (data !== 32'd0 || waits != 0) begin
                report_error($sformatf("%s in the core reset reads %h after %0d wait states, expected 0 at once", counter_name(addr), data, waits));
            end
        end
        while (cycle - assert_cycle < hold) begin
            @(posedge clk);
        end
        if (chunks_seen != chunks_before) begin
            report_error("chunks came out during the core reset");
        end

        // A three-cycle reset is released no earlier in its cycle than it was asserted.
        release_offset = draw_offset_ns();
        if (cycle - assert_cycle == 3 && release_offset < assert_offset) begin
            release_offset = assert_offset;
        end
        #(release_offset);
        rst_n = 1'b1;
        hold = cycle - assert_cycle;
        release_cycle = cycle + 1;

        // Coding restarts at the first tuser beat that the input presents after the release.
        restart_beat = next_frame_beat(send_index);
        tiles_out = 0;
        if (restart_beat < 0) begin
            first_tile = n_tiles;
            malformed = 0;
            restart = "no frame start follows";
        end else begin
            first_tile = coded_tile_from(restart_beat);
            judge_input(restart_beat, malformed, coded);
            if (first_tile >= 0) begin
                restart = $sformatf("restart at beat %0d, tile %0d of the case", restart_beat, first_tile);
                if (coded != n_tiles - first_tile) begin
                    stop_on_error($sformatf("beats from %0d make %0d tiles by the pixel input table, tiles.hex has %0d from tile %0d", restart_beat, coded, n_tiles - first_tile, first_tile));
                end
            end else begin
                restart = $sformatf("restart at beat %0d, whose tile is discarded", restart_beat);
                load_restart(restart_beat);
                first_tile = 0;
            end
        end
        expect_tiles(first_tile, n_tiles);
        $display("core reset at cycle %0d for %0d cycles, after %0d beats and %0d chunks (%s); %s", assert_cycle, hold, beats_before, chunks_before, traffic, restart);
        @(posedge clk);
        if (s_axis_pix_tready === 1'b1) begin
            report_error("s_axis_pix_tready high at the first clk edge after the core reset, before its synchronizer");
        end

        wait (read_done);
        if (read_at_reset) begin
            if ($isunknown(read_data) || !((read_data == 32'd0 && !read_before_reset) || (longint'(read_data) >= read_low && longint'(read_data) <= read_high))) begin
                report_error($sformatf("%s read across the core reset gives %0d, expected %s%0d to %0d", counter_name(read_addr), read_data,
                    read_before_reset ? "" : "0 or ", read_low, read_high));
            end else begin
                $display("read of %s across the core reset gives %0d (%0d to %0d, %s the reset)", counter_name(read_addr), read_data, read_low, read_high,
                    read_before_reset ? "ended before" : "met by");
            end
        end
        wait_output_done();
        closing_counts(first_tile, malformed);
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS");
        if (reset_in_beats + reset_out_beats == 0) begin
            $display("transfers while rst_n was low: none");
        end else begin
            $display("transfers while rst_n was low: %0d beats in, %0d beats out, the last at edge %0d", reset_in_beats, reset_out_beats, reset_last_transfer_edge);
        end
    endtask

    task automatic run_random_reset_ahb();
        bit stop_input;
        bit read_at_reset;
        int hold;
        int beats_before;
        int chunks_before;
        logic [11:0] addr;
        logic [31:0] value;
        longint low;
        longint high;
        string first;
        string traffic;

        expect_tiles(0, n_tiles);
        @(posedge clk);
        fork
            send_beats(0, n_beats);
        join_none
        @(posedge clk);

        // ENABLE written to 0 in some runs, so that the reset must bring it back
        stop_input = draw(3) == 0;
        wait_for_point(1 + draw(n_beats), 0);
        if (stop_input) begin
            ahb_write(ADDR_CTRL, 32'h0, SIZE_WORD);
            check_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writing 0");
        end
        wait_for_point(0, draw_delay());
        maybe_wait_output();
        maybe_hold_output();

        // a counter read in flight in some runs
        stage = "fabric reset";
        addr = draw_counter();
        low = counter_low(addr);
        repeat (4) @(posedge clk);
        ahb_busy = 1'b1;
        next_hclk_cycle();
        read_at_reset = draw(2) == 0;
        if (read_at_reset) begin
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = draw_counter();
            ahb_hwrite = 1'b0;
            ahb_hsize = SIZE_WORD;
            next_hclk_cycle();
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            repeat (draw(10)) begin
                next_hclk_cycle();
            end
        end else begin
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
        end

        // Transfers during the reset must leave no trace: writes carry 0 for CTRL.
        beats_before = beats_taken;
        chunks_before = chunks_seen;
        traffic = traffic_now();
        ahb_hresetn = 1'b0;
        release_output_later();
        hold = draw(2) == 0 ? 1 + draw(4) : 1 + draw(40);
        repeat (hold) begin
            logic [31:0] bus;
            bus = next_random(RESET_STREAM);
            ahb_hsel = bus[0] | bus[1];
            ahb_htrans = {bus[2] | bus[3], 1'b0};
            ahb_haddr = bus[4] ? ADDR_CTRL : bus[15:4];
            ahb_hwrite = bus[5];
            ahb_hsize = SIZE_WORD;
            ahb_hwdata = 32'h0;
            next_hclk_cycle();
        end
        ahb_hresetn = 1'b1;

        // a transfer in the first cycle after the release
        case (draw(4))
            0: begin
                first = "read of CTRL";
                queue_transfer(0, ADDR_CTRL, 1'b0, SIZE_WORD, '0);
                ahb_run(1, 1'b1);
                if (xfer_rdata[0] !== CTRL_RESET || first_address_waits != 0 || xfer_waits[0] != 0) begin
                    report_error($sformatf("read of CTRL in the first cycle after the fabric reset gives %h after %0d and %0d wait states, expected %h at once",
                        xfer_rdata[0], first_address_waits, xfer_waits[0], CTRL_RESET));
                end
            end
            1: begin
                first = "write of CTRL";
                queue_transfer(0, ADDR_CTRL, 1'b1, SIZE_WORD, 32'h0);
                queue_transfer(1, ADDR_CTRL, 1'b0, SIZE_WORD, '0);
                queue_transfer(2, ADDR_CTRL, 1'b1, SIZE_WORD, 32'h1);
                queue_transfer(3, ADDR_CTRL, 1'b0, SIZE_WORD, '0);
                ahb_run(4, 1'b1);
                if (first_address_waits != 0 || xfer_rdata[1] !== 32'h0 || xfer_rdata[3] !== 32'h1) begin
                    report_error($sformatf("CTRL reads %h and %h after writes of 0 and 1 from the first cycle after the fabric reset, %0d wait states first",
                        xfer_rdata[1], xfer_rdata[3], first_address_waits));
                end
            end
            2: begin
                first = "read of STATUS";
                queue_transfer(0, ADDR_STATUS, 1'b0, SIZE_WORD, '0);
                ahb_run(1, 1'b1);
                if (xfer_rdata[0][1:0] !== 2'b01 || first_address_waits != 0 || xfer_waits[0] != 0) begin
                    report_error($sformatf("read of STATUS in the first cycle after the fabric reset gives %h after %0d and %0d wait states",
                        xfer_rdata[0], first_address_waits, xfer_waits[0]));
                end
            end
            default: begin
                first = $sformatf("read of %s", counter_name(addr));
                queue_transfer(0, addr, 1'b0, SIZE_WORD, '0);
                ahb_run(1, 1'b1);
                high = counter_high(addr, tiles_out, beats_taken);
                if (first_address_waits != 0 || $isunknown(xfer_rdata[0]) || longint'(xfer_rdata[0]) < low || longint'(xfer_rdata[0]) > high) begin
                    report_error($sformatf("%s read in the first cycle after the fabric reset gives %0d after %0d wait states first, expected %0d to %0d",
                        counter_name(addr), xfer_rdata[0], first_address_waits, low, high));
                end
            end
        endcase
        $display("fabric reset for %0d hclk cycles after %0d beats and %0d chunks (%s), %s; %s first after it%s", hold, beats_before, chunks_before, traffic,
            read_at_reset ? "a counter read in flight" : "no read in flight", first, stop_input ? ", ENABLE written to 0 before it" : "");
        check_counter_bounds(draw_counter(), "after the fabric reset");
        check_register(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after the fabric reset");

        wait_output_done();
        closing_counts(0, case_errors);
        check_register(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL");
    endtask

    task automatic run_random_reset_tap();
        logic [3:0] code;
        logic [31:0] value;
        logic [12:0] status;
        logic bit_out;
        int state;
        bit stop_clock;
        bit in_reset;
        real hold_ns;
        string where;
        string traffic;
        int beats_before;
        int chunks_before;

        expect_tiles(0, n_tiles);
        @(posedge clk);
        fork
            send_beats(0, n_beats);
        join_none

        // an instruction other than IDCODE in most runs, and the controller away from Run-Test/Idle
        stage = "test access before the TAP reset";
        tap_reset_by_tms();
        check_idcode("after reset");
        case (draw(4))
            0: code = IR_IDCODE;
            1: code = IR_BYPASS;
            2: code = IR_MBIST_STATUS;
            default: begin
                code = 4'(draw(16));
                while (code == IR_IDCODE || code == IR_BYPASS || code == IR_MBIST_RUN || code == IR_MBIST_STATUS) begin
                    code = 4'(draw(16));
                end
            end
        endcase
        tap_load_ir(code);
        state = draw(5);
        case (state)
            0: where = "Run-Test/Idle";
            1: begin
                where = "Pause-DR";
                tap_step(1'b1, 1'b0, bit_out);
                tap_step(1'b0, 1'b0, bit_out);
                tap_step(1'b0, 1'b0, bit_out);
                tap_step(1'b1, 1'b0, bit_out);
                tap_step(1'b0, 1'b0, bit_out);
            end
            2: begin
                where = "Shift-DR";
                tap_step(1'b1, 1'b0, bit_out);
                tap_step(1'b0, 1'b0, bit_out);
                tap_step(1'b0, 1'b1, bit_out);
            end
            3: begin
                where = "Pause-IR";
                tap_step(1'b1, 1'b0, bit_out);
                tap_step(1'b1, 1'b0, bit_out);
                tap_step(1'b0, 1'b0, bit_out);
                tap_step(1'b0, 1'b0, bit_out);
                tap_step(1'b1, 1'b0, bit_out);
                tap_step(1'b0, 1'b0, bit_out);
            end
            default: begin
                where = "Shift-IR";
                tap_step(1'b1, 1'b0, bit_out);
                tap_step(1'b1, 1'b0, bit_out);
                tap_step(1'b0, 1'b0, bit_out);
                tap_step(1'b0, 1'b1, bit_out);
            end
        endcase

        wait_for_point(1 + draw(n_beats), draw_delay());
        maybe_wait_output();
        maybe_hold_output();

        // assertion at any phase of a running test clock, or with it stopped
        stage = "TAP reset";
        stop_clock = draw(3) == 0;
        hold_ns = draw(2) == 0 ? 1.0 + real'(draw(1900)) / 100.0 : 20.0 + real'(draw(380));
        if (stop_clock) begin
            @(negedge tck);
            tck_run = 1'b0;
            #(2.5 * TCK_PERIOD_NS);
            if (tck !== 1'b0) begin
                stop_on_error("the test clock did not stop");
            end
            #(real'(draw(2000)) / 100.0);
        end else begin
            #(real'(draw(2000)) / 100.0);
        end
        traffic = traffic_now();
        beats_before = beats_taken;
        chunks_before = chunks_seen;
        trst_n = 1'b0;
        in_reset = 1'b1;
        release_output_later();

        // TMS moves at random while the TAP is held in reset.
        if (!stop_clock) begin
            fork
                while (in_reset) begin
                    @(negedge tck);
                    if (in_reset) begin
                        tms = draw(2) == 1;
                    end
                end
            join_none
        end
        #(hold_ns);

        // Release at least 1 ns clear of the next rising edge, TMS low for the first cycle.
        if (!stop_clock) begin
            @(negedge tck);
            #(0.5 + real'(draw(850)) / 100.0);
        end
        tms = 1'b0;
        in_reset = 1'b0;
        trst_n = 1'b1;
        if (stop_clock) begin
            #(1.0 + real'(draw(3000)) / 100.0);
        end
        $display("TAP reset for %0.2f ns with the test clock %s, in %s with instruction %b, after %0d beats and %0d chunks (%s)",
            hold_ns, stop_clock ? "stopped" : "running", where, code, beats_before, chunks_before, traffic);

        // first TCK cycle: Test-Logic-Reset to Run-Test/Idle, then the IDCODE scan
        tap_step(1'b0, 1'b0, bit_out);
        check_idcode("in the first scan after the TAP reset");
        tap_load_ir(IR_MBIST_STATUS);
        read_bist_status(status);
        if (status !== 13'd0) begin
            report_error($sformatf("MBIST_STATUS reads %b after the TAP reset with no BIST run since the core reset", status));
        end
        tap_load_ir(IR_BYPASS);
        tap_scan_dr(8, 32'h5A, value);
        if (value[7:1] !== 7'h5A || value[0] !== 1'b0) begin
            report_error($sformatf("BYPASS passes %h for %h after the TAP reset", value[7:0], 8'h5A));
        end
        tap_load_ir(IR_IDCODE);
        check_idcode("after loading IDCODE");
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS after the TAP reset");

        wait_output_done();
        closing_counts(0, case_errors);
    endtask

    // Random BIST requests: MBIST_RUN loaded at a point of the traffic drawn from +seed, and the
    // run left to finish or cut by another instruction, the core reset or the TAP reset

    localparam int BIST_DONE = 0;
    localparam int BIST_ABORTED = 1;
    localparam int BIST_EITHER = 2;
    localparam int BIST_CLEARED = 3;

    function automatic logic [3:0] draw_instruction();
        logic [3:0] code;
        case (draw(4))
            0: return IR_MBIST_STATUS;
            1: return IR_IDCODE;
            2: return IR_BYPASS;
            default: begin
                code = 4'(draw(16));
                while (code == IR_IDCODE || code == IR_BYPASS || code == IR_MBIST_RUN || code == IR_MBIST_STATUS) begin
                    code = 4'(draw(16));
                end
                return code;
            end
        endcase
    endfunction

    // Waits until a clk cycle, polling done through MBIST_RUN's register if asked; done_cycle
    // keeps the first poll that read it high.
    task automatic wait_bist_cut(input int until_cycle, input bit polling, inout int done_cycle);
        logic [31:0] value;
        while (cycle < until_cycle) begin
            if (polling) begin
                tap_scan_dr(1, 32'h0, value);
                if (value[0] === 1'b1) begin
                    if (done_cycle < 0) begin
                        done_cycle = cycle;
                        if (done_cycle - bist_start_cycle < MARCH_CYCLES) begin
                            report_error($sformatf("MBIST_RUN reads done %0d clk cycles after the request, a full March C- takes at least %0d",
                                done_cycle - bist_start_cycle, MARCH_CYCLES));
                        end
                    end
                end else if (value[0] !== 1'b0) begin
                    report_error($sformatf("MBIST_RUN reads %b", value[0]));
                end else if (done_cycle >= 0) begin
                    report_error("MBIST_RUN reads done low after it read high");
                end
            end else begin
                @(posedge clk);
            end
        end
    endtask

    task automatic check_status_running(input int from_cycle);
        while (cycle - from_cycle < 400) begin
            @(posedge clk);
        end
        check_register(ADDR_STATUS, 32'h3, 32'h3, "STATUS while BIST runs");
    endtask

    // the instruction just loaded, then MBIST_STATUS
    task automatic read_after_bist(input logic [3:0] code, output logic [12:0] status);
        logic [31:0] value;
        if (code == IR_IDCODE) begin
            check_idcode("after BIST");
        end else if (code != IR_MBIST_STATUS) begin
            tap_scan_dr(8, 32'h5A, value);
            if (value[7:1] !== 7'h5A || value[0] !== 1'b0) begin
                report_error($sformatf("instruction %b passes %h for %h after BIST, not as BYPASS", code, value[7:0], 8'h5A));
            end
        end
        if (code != IR_MBIST_STATUS) begin
            tap_load_ir(IR_MBIST_STATUS);
        end
        read_bist_status(status);
    endtask

    task automatic judge_bist_status(input logic [12:0] status, input logic [11:0] expected_fails, input int rule, input string when);
        bit done_right;
        done_right = status === {expected_fails, 1'b1};
        case (rule)
            BIST_DONE: begin
                if (status[0] !== 1'b1) begin
                    report_error($sformatf("MBIST_STATUS %s reads done low: status %b", when, status));
                end else if (!done_right) begin
                    report_error($sformatf("BIST fail bits %b %s, expected %b", status[12:1], when, expected_fails));
                end
            end
            BIST_ABORTED: begin
                if (status[0] !== 1'b0) begin
                    report_error($sformatf("MBIST_STATUS %s reads done %b, expected done low for an abandoned run: status %b", when, status[0], status));
                end
            end
            BIST_EITHER: begin
                if (status[0] !== 1'b0 && !done_right) begin
                    report_error($sformatf("MBIST_STATUS %s reads %b, expected done low or done with fail bits %b", when, status, expected_fails));
                end
            end
            default: begin
                if (status !== 13'd0) begin
                    report_error($sformatf("MBIST_STATUS %s reads %b, expected 0 once the core reset has cleared the results", when, status));
                end
            end
        endcase
        $display("MBIST_STATUS %s: %b", when, status);
    endtask

    // BIST leaves the counters alone, so a counter after BIST holds its count since BIST ended
    // added to its count before the request. Only a core reset clears them.
    task automatic check_counter_after_bist(input logic [11:0] addr, input longint after, input longint before_low, input longint before_high,
                                            output string reading);
        logic [31:0] data;
        int waits;
        ahb_read(addr, data, waits);
        if (!$isunknown(data) && longint'(data) == after && before_low == 0) begin
            reading = "either";
        end else if (!$isunknown(data) && longint'(data) == after) begin
            reading = "cleared";
            report_error($sformatf("%s after BIST reads %0d, its count since BIST alone, expected %0d to %0d with the count before BIST",
                counter_name(addr), data, after + before_low, after + before_high));
        end else if (!$isunknown(data) && longint'(data) >= after + before_low && longint'(data) <= after + before_high) begin
            reading = "kept";
        end else begin
            reading = "wrong";
            report_error($sformatf("%s after BIST reads %0d, expected %0d, or %0d to %0d with the count before BIST", counter_name(addr), data, after,
                after + before_low, after + before_high));
        end
    endtask

    // Coding restarts at the first tuser beat that the input presents after BIST. The expected
    // output is set at once, before a chunk of the restart can come out.
    task automatic expect_after_bist(output int first_tile, output int malformed, output string restart);
        int restart_beat;
        int coded;
        restart_beat = next_frame_beat(bist_end_index);
        if (restart_beat < 0) begin
            first_tile = n_tiles;
            malformed = 0;
            restart = "no frame start follows";
        end else begin
            first_tile = coded_tile_from(restart_beat);
            judge_input(restart_beat, malformed, coded);
            if (first_tile >= 0) begin
                restart = $sformatf("restart at beat %0d, tile %0d of the case", restart_beat, first_tile);
                if (coded != n_tiles - first_tile) begin
                    stop_on_error($sformatf("beats from %0d make %0d tiles by the pixel input table, tiles.hex has %0d from tile %0d", restart_beat, coded, n_tiles - first_tile, first_tile));
                end
            end else begin
                restart = $sformatf("restart at beat %0d, whose tile is discarded", restart_beat);
                load_restart(restart_beat);
                first_tile = 0;
            end
        end
        expect_tiles(first_tile, n_tiles);
        tiles_out = 0;
    endtask

    task automatic run_random_bist();
        logic [11:0] expected_fails;
        logic [12:0] status;
        logic [3:0] code;
        string fault;
        string request_traffic;
        string ending;
        string restart;
        string readings;
        string reading;
        int expect_fail;
        int request_cycle;
        int request_beats;
        int frame_limit;
        int kind;
        int cut_delay;
        int done_cycle;
        int rule;
        int hold;
        int first_tile;
        int malformed;
        bit polling;
        bit rerun;
        real hold_ns;
        logic bit_out;
        longint tiles_before;
        longint bins_low;
        longint bins_high;
        longint errors_low;
        longint errors_high;

        expected_fails = '0;
        if ($value$plusargs("expect_fail=%d", expect_fail)) begin
            if (expect_fail < 0 || expect_fail > 11) begin
                stop_on_error($sformatf("+expect_fail=%0d names no fail bit", expect_fail));
            end
            expected_fails[expect_fail] = 1'b1;
        end
        fault = "";
        void'($value$plusargs("sram_fault=%s", fault));
        chunks_unchecked = fault.len() > 0;
        bist_tracking = 1'b1;

        expect_tiles(0, n_tiles);
        @(posedge clk);
        fork
            send_beats(0, n_beats);
        join_none
        @(posedge clk);

        stage = "test access before BIST";
        tap_reset_by_tms();
        check_idcode("after reset");
        if (draw(3) == 0) begin
            tap_load_ir(IR_MBIST_STATUS);
            read_bist_status(status);
            if (status !== 13'd0) begin
                report_error($sformatf("MBIST_STATUS reads %b with no BIST run since the core reset", status));
            end
        end

        // the request, in most runs before the last frame start
        frame_limit = last_frame_beat();
        if (frame_limit < 1 || draw(8) == 0) begin
            frame_limit = n_beats;
        end
        wait_for_point(1 + draw(frame_limit), draw_delay());
        maybe_wait_output();
        maybe_hold_output();
        stage = "BIST request";
        tap_load_ir(IR_MBIST_RUN);
        request_cycle = bist_start_cycle;
        request_beats = bist_request_beats;
        request_traffic = bist_traffic;
        release_output_later();

        // how the run ends, and when
        kind = draw(4);
        case (draw(3))
            0: cut_delay = draw(400);
            1: cut_delay = draw(5000);
            default: cut_delay = 4500 + draw(2500);
        endcase
        polling = draw(2) == 0;
        if (kind == 0 || cut_delay > 900) begin
            fork
                check_status_running(bist_start_cycle);
            join_none
        end
        stage = "BIST";
        done_cycle = -1;
        rerun = 1'b0;
        tiles_before = 0;
        bins_low = 0;
        bins_high = 0;
        errors_low = 0;
        errors_high = 0;
        if (kind == 0) begin
            poll_bist_done(bist_start_cycle, done_cycle);
            if (done_cycle >= 0 && done_cycle - bist_start_cycle < MARCH_CYCLES) begin
                report_error($sformatf("BIST done after %0d clk cycles, a full March C- takes at least %0d", done_cycle - bist_start_cycle, MARCH_CYCLES));
            end
            cut_delay = done_cycle - bist_start_cycle + draw(2000);
        end
        wait_bist_cut(bist_start_cycle + cut_delay, polling, done_cycle);

        // counts before the request, for a counter that BIST leaves
        if (kind != 2) begin
            tiles_before = longint'(tiles_out);
            bins_low = bins_of_tiles(0, tiles_out - 1);
            bins_high = bins_of_tiles(0, tiles_received(beats_taken) - 1);
            errors_low = longint'(errors_received(bist_request_beats));
            errors_high = longint'(errors_received(beats_taken));
        end

        case (kind)
            0, 1: begin
                code = draw_instruction();
                tap_load_ir(code);
                expect_after_bist(first_tile, malformed, restart);
                if (done_cycle >= 0) begin
                    rule = BIST_DONE;
                end else if (bist_end_cycle - bist_start_cycle < MARCH_CYCLES) begin
                    rule = BIST_ABORTED;
                end else begin
                    rule = BIST_EITHER;
                end
                ending = $sformatf("instruction %b loaded %0d clk cycles after the request, done %s", code, bist_end_cycle - bist_start_cycle,
                    done_cycle >= 0 ? "seen" : "not seen");
                read_after_bist(code, status);
                judge_bist_status(status, expected_fails, rule, "after the instruction changed");
            end
            2: begin
                // anywhere in a clk cycle, for at least three whole cycles
                case (draw(3))
                    0: hold = 3 + draw(6);
                    1: hold = 3 + draw(200);
                    default: hold = 200 + draw(3000);
                endcase
                rerun = draw(3) != 0;
                @(posedge clk);
                #(draw_offset_ns());
                rst_n = 1'b0;
                close_bist_window();
                ending = $sformatf("core reset %0d clk cycles after the request for %0d cycles, done %s", cycle - bist_start_cycle, hold,
                    done_cycle >= 0 ? "seen" : "not seen");
                repeat (hold) begin
                    @(posedge clk);
                end
                if (!rerun) begin
                    // MBIST_STATUS loaded in the reset reads the cleared results.
                    tap_load_ir(IR_MBIST_STATUS);
                    read_bist_status(status);
                    judge_bist_status(status, expected_fails, BIST_CLEARED, "in the core reset");
                    ending = {ending, ", MBIST_STATUS loaded in it"};
                end
                @(posedge clk);
                #(draw_offset_ns());
                rst_n = 1'b1;
                release_cycle = cycle + 1;
                if (rerun) begin
                    // MBIST_RUN is still the instruction, so BIST starts again.
                    open_bist_window();
                    stage = "BIST after the core reset";
                    done_cycle = -1;
                    fork
                        check_status_running(bist_start_cycle);
                    join_none
                    poll_bist_done(bist_start_cycle, done_cycle);
                    if (done_cycle >= 0 && done_cycle - bist_start_cycle < MARCH_CYCLES) begin
                        report_error($sformatf("BIST after the core reset done after %0d clk cycles, a full March C- takes at least %0d",
                            done_cycle - bist_start_cycle, MARCH_CYCLES));
                    end
                    wait_bist_cut(cycle + draw(1000), 1'b0, done_cycle);
                    code = draw_instruction();
                    tap_load_ir(code);
                    expect_after_bist(first_tile, malformed, restart);
                    ending = {ending, $sformatf(", BIST again after it, then instruction %b", code)};
                    read_after_bist(code, status);
                    judge_bist_status(status, expected_fails, BIST_DONE, "after BIST again");
                end else begin
                    bist_end_index = send_index;
                    expect_after_bist(first_tile, malformed, restart);
                end
            end
            default: begin
                // the TAP reset with the test clock running, released clear of a rising edge
                hold_ns = draw(2) == 0 ? 1.0 + real'(draw(1900)) / 100.0 : 20.0 + real'(draw(380));
                #(real'(draw(2000)) / 100.0);
                trst_n = 1'b0;
                close_bist_window();
                expect_after_bist(first_tile, malformed, restart);
                if (done_cycle >= 0 || bist_end_cycle - bist_start_cycle >= MARCH_CYCLES) begin
                    rule = BIST_EITHER;
                end else begin
                    rule = BIST_ABORTED;
                end
                ending = $sformatf("TAP reset %0d clk cycles after the request for %0.2f ns, done %s", bist_end_cycle - bist_start_cycle, hold_ns,
                    done_cycle >= 0 ? "seen" : "not seen");
                #(hold_ns);
                @(negedge tck);
                #(0.5 + real'(draw(850)) / 100.0);
                tms = 1'b0;
                trst_n = 1'b1;
                tap_step(1'b0, 1'b0, bit_out);
                check_idcode("in the first scan after the TAP reset");
                tap_load_ir(IR_MBIST_STATUS);
                read_bist_status(status);
                judge_bist_status(status, expected_fails, rule, "after the TAP reset");
            end
        endcase
        stage = "after BIST";
        $display("BIST request at cycle %0d after %0d beats (%s); %s%s; %s", request_cycle, request_beats, request_traffic, ending,
            polling ? ", polled" : "", restart);
        if (fault.len() > 0) begin
            $display("macro fault %s, fail bits expected %b, chunks not compared", fault, expected_fails);
        end
        repeat (40) @(posedge hclk);
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS after BIST");

        wait_output_done();
        if (tiles_out != n_tiles - first_tile) begin
            report_error($sformatf("%0d tiles seen on the output after BIST, expected %0d", tiles_out, n_tiles - first_tile));
        end
        stage = "reading the counters";
        check_counter_after_bist(ADDR_TILE_COUNT, longint'(n_tiles - first_tile), tiles_before, tiles_before, reading);
        readings = {"TILE_COUNT ", reading};
        if (!chunks_unchecked) begin
            check_counter_after_bist(ADDR_BIN_COUNT, bins_of_tiles(first_tile, n_tiles - 1), bins_low, bins_high, reading);
            readings = {readings, ", BIN_COUNT ", reading};
        end
        check_counter_after_bist(ADDR_ERROR_COUNT, longint'(malformed), errors_low, errors_high, reading);
        readings = {readings, ", ERROR_COUNT ", reading};
        $display("counters after BIST: %s", readings);
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS");
    endtask

    // Two resets at once, the core's and the fabric's, overlapping at points drawn from +seed and
    // each judged as for that reset alone

    // the core as a register read sees it: in reset, out of reset, or between the two
    localparam int CORE_DOWN = 0;
    localparam int CORE_UP = 1;
    localparam int CORE_CHANGING = 2;

    function automatic string core_state_name(input int state);
        case (state)
            CORE_DOWN: return "in reset";
            CORE_UP: return "out of reset";
            default: return "changing";
        endcase
    endfunction

    // Counter bounds since a core reset whose coding restarted at beat restart_beat, or at no
    // beat with -1. The tile positions count from first_tile.
    function automatic longint counter_low_since(input logic [11:0] addr, input int restart_beat, input int first_tile);
        int malformed;
        int coded;
        if (restart_beat < 0) begin
            return 0;
        end
        case (addr)
            ADDR_TILE_COUNT: return longint'(tiles_out);
            ADDR_BIN_COUNT: return bins_of_tiles(first_tile, first_tile + tiles_out - 1);
            default: begin
                judge_span(restart_beat, beats_taken, malformed, coded);
                return longint'(malformed);
            end
        endcase
    endfunction

    function automatic longint counter_high_since(input logic [11:0] addr, input int restart_beat, input int first_tile);
        int malformed;
        int coded;
        if (restart_beat < 0) begin
            return 0;
        end
        judge_span(restart_beat, beats_taken, malformed, coded);
        case (addr)
            ADDR_TILE_COUNT: return longint'(tiles_out);
            ADDR_BIN_COUNT: return bins_of_tiles(first_tile, first_tile + coded - 1);
            default: return longint'(malformed);
        endcase
    endfunction

    task automatic run_random_reset_pair();
        bit stop_input;
        bit core_first;
        bit core_rises_first;
        bit read_in_flight;
        bit core_low;
        bit core_released;
        bit fabric_low;
        bit fabric_released;
        bit grace_passed;
        int frame_limit;
        int core_hold;
        int fabric_hold;
        int fabric_cycles;
        int lead;
        int flight_wait;
        int first_kind;
        int release_after;
        int assert_cycle;
        int fabric_cycle;
        int beats_before;
        int chunks_before;
        int chunks_reset;
        int restart_beat;
        int first_tile;
        int malformed;
        int core_state;
        real assert_offset;
        real release_offset;
        logic [11:0] addr;
        logic [11:0] flight_addr;
        longint before_low;
        longint before_high;
        longint low;
        longint high;
        string first;
        string restart;
        string traffic;

        expect_tiles(0, n_tiles);
        @(posedge clk);
        fork
            send_beats(0, n_beats);
        join_none
        @(posedge clk);

        // ENABLE written to 0 in some runs, so that the fabric reset must bring it back
        stop_input = draw(3) == 0;
        frame_limit = last_frame_beat();
        if (frame_limit < 1 || draw(8) == 0) begin
            frame_limit = n_beats;
        end
        wait_for_point(1 + draw(frame_limit), 0);
        if (stop_input) begin
            ahb_write(ADDR_CTRL, 32'h0, SIZE_WORD);
            check_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writing 0");
        end
        wait_for_point(0, draw_delay());
        maybe_wait_output();
        maybe_hold_output();

        // Every draw comes before the two resets run side by side, so that their order of
        // execution cannot change what a seed draws. The holds are minima: a reset that is to
        // rise first waits for the other to fall, and the other waits for it to rise.
        core_first = draw(2) == 0;
        core_rises_first = draw(2) == 0;
        case (draw(4))
            0, 1: core_hold = 3 + draw(6);
            2: core_hold = 3 + draw(200);
            default: core_hold = 200 + draw(3000);
        endcase
        fabric_hold = draw(2) == 0 ? 1 + draw(4) : 1 + draw(40);
        lead = core_first ? draw(core_hold) : draw(2 * fabric_hold);
        assert_offset = draw_offset_ns();
        release_offset = draw_offset_ns();
        read_in_flight = draw(2) == 0;
        flight_addr = draw_counter();
        flight_wait = draw(10);
        addr = draw_counter();
        first_kind = draw(4);
        release_after = 1 + draw(600);

        stage = "reset pair";
        core_low = 1'b0;
        core_released = 1'b0;
        fabric_low = 1'b0;
        fabric_released = 1'b0;
        grace_passed = 1'b0;
        first_tile = 0;
        malformed = 0;
        restart_beat = -1;
        restart = "";
        before_low = counter_low(addr);
        before_high = 0;
        repeat (4) @(posedge clk);
        ahb_busy = 1'b1;
        fork
            // core reset, anywhere in a clk cycle
            begin
                if (!core_first) begin
                    wait (fabric_low);
                    repeat (lead) begin
                        @(posedge clk);
                    end
                end
                @(posedge clk);
                #(assert_offset);
                if (core_first) begin
                    traffic = traffic_now();
                    beats_before = beats_taken;
                    chunks_before = chunks_seen;
                end
                rst_n = 1'b0;
                core_low = 1'b1;
                assert_cycle = cycle;
                if (core_first && output_hold) begin
                    fork
                        begin
                            repeat (release_after) begin
                                @(posedge clk);
                            end
                            output_hold = 1'b0;
                        end
                    join_none
                end
                repeat (RESET_GRACE) begin
                    @(posedge clk);
                end
                chunks_reset = chunks_seen;
                before_high = counter_high(addr, tiles_out + reset_out_tlast, beats_taken);
                grace_passed = 1'b1;
                while (cycle - assert_cycle < core_hold || !fabric_low || (!core_rises_first && !fabric_released)) begin
                    @(posedge clk);
                    note_progress();
                end
                if (chunks_seen != chunks_reset) begin
                    report_error("chunks came out during the core reset");
                end

                // A three-cycle reset is released no earlier in its cycle than it was asserted.
                if (cycle - assert_cycle == 3 && release_offset < assert_offset) begin
                    release_offset = assert_offset;
                end
                #(release_offset);
                rst_n = 1'b1;
                core_released = 1'b1;
                core_hold = cycle - assert_cycle;
                release_cycle = cycle + 1;

                // Coding restarts at the first tuser beat that the input presents after the release.
                bist_end_index = send_index;
                restart_beat = next_frame_beat(send_index);
                expect_after_bist(first_tile, malformed, restart);
                @(posedge clk);
                if (s_axis_pix_tready === 1'b1) begin
                    report_error("s_axis_pix_tready high at the first clk edge after the core reset, before its synchronizer");
                end
            end

            // fabric reset on an hclk edge, random transfers during it
            begin
                if (core_first) begin
                    wait (core_low);
                    repeat (lead) begin
                        @(posedge clk);
                    end
                end
                next_hclk_cycle();
                if (read_in_flight) begin
                    ahb_hsel = 1'b1;
                    ahb_htrans = 2'b10;
                    ahb_haddr = flight_addr;
                    ahb_hwrite = 1'b0;
                    ahb_hsize = SIZE_WORD;
                    next_hclk_cycle();
                    ahb_hsel = 1'b0;
                    ahb_htrans = 2'b00;
                    repeat (flight_wait) begin
                        next_hclk_cycle();
                    end
                end else begin
                    ahb_hsel = 1'b0;
                    ahb_htrans = 2'b00;
                end
                if (!core_first) begin
                    traffic = traffic_now();
                    beats_before = beats_taken;
                    chunks_before = chunks_seen;
                end
                ahb_hresetn = 1'b0;
                fabric_low = 1'b1;
                fabric_cycle = cycle;
                if (!core_first && output_hold) begin
                    fork
                        begin
                            repeat (release_after) begin
                                @(posedge clk);
                            end
                            output_hold = 1'b0;
                        end
                    join_none
                end
                fabric_cycles = 0;
                while (fabric_cycles < fabric_hold || !core_low || (core_rises_first && !core_released)) begin
                    logic [31:0] bus;
                    bus = next_random(RESET_STREAM);
                    ahb_hsel = bus[0] | bus[1];
                    ahb_htrans = {bus[2] | bus[3], 1'b0};
                    ahb_haddr = bus[4] ? ADDR_CTRL : bus[15:4];
                    ahb_hwrite = bus[5];
                    ahb_hsize = SIZE_WORD;
                    ahb_hwdata = 32'h0;
                    next_hclk_cycle();
                    fabric_cycles++;
                    note_progress();
                end
                ahb_hresetn = 1'b1;
                fabric_released = 1'b1;

                // Judge a read in the first cycle by the core's state. STATUS bit 0 and a counter's
                // 0 at once follow rst_n only through the synchronizers on both sides.
                if (rst_n === 1'b0 && cycle - assert_cycle >= RESET_GRACE + 10) begin
                    core_state = CORE_DOWN;
                end else if (core_released && cycle - release_cycle >= 40) begin
                    core_state = CORE_UP;
                end else begin
                    core_state = CORE_CHANGING;
                end
                case (first_kind)
                    0: begin
                        first = "read of CTRL";
                        queue_transfer(0, ADDR_CTRL, 1'b0, SIZE_WORD, '0);
                        ahb_run(1, 1'b1);
                        if (xfer_rdata[0] !== CTRL_RESET || first_address_waits != 0 || xfer_waits[0] != 0) begin
                            report_error($sformatf("read of CTRL in the first cycle after the fabric reset, the core %s, gives %h after %0d and %0d wait states, expected %h at once",
                                core_state_name(core_state), xfer_rdata[0], first_address_waits, xfer_waits[0], CTRL_RESET));
                        end
                    end
                    1: begin
                        first = "write of CTRL";
                        queue_transfer(0, ADDR_CTRL, 1'b1, SIZE_WORD, 32'h0);
                        queue_transfer(1, ADDR_CTRL, 1'b0, SIZE_WORD, '0);
                        queue_transfer(2, ADDR_CTRL, 1'b1, SIZE_WORD, 32'h1);
                        queue_transfer(3, ADDR_CTRL, 1'b0, SIZE_WORD, '0);
                        ahb_run(4, 1'b1);
                        if (first_address_waits != 0 || xfer_rdata[1] !== 32'h0 || xfer_rdata[3] !== 32'h1) begin
                            report_error($sformatf("CTRL reads %h and %h after writes of 0 and 1 from the first cycle after the fabric reset, the core %s, %0d wait states first",
                                xfer_rdata[1], xfer_rdata[3], core_state_name(core_state), first_address_waits));
                        end
                    end
                    2: begin
                        first = "read of STATUS";
                        queue_transfer(0, ADDR_STATUS, 1'b0, SIZE_WORD, '0);
                        ahb_run(1, 1'b1);
                        if ($isunknown(xfer_rdata[0][1:0]) || xfer_rdata[0][1] !== 1'b0 || first_address_waits != 0 || xfer_waits[0] != 0
                            || (core_state == CORE_DOWN && xfer_rdata[0][0] !== 1'b0) || (core_state == CORE_UP && xfer_rdata[0][0] !== 1'b1)) begin
                            report_error($sformatf("STATUS read in the first cycle after the fabric reset, the core %s, gives %h after %0d and %0d wait states",
                                core_state_name(core_state), xfer_rdata[0], first_address_waits, xfer_waits[0]));
                        end
                    end
                    default: begin
                        first = $sformatf("read of %s", counter_name(addr));
                        low = counter_low_since(addr, restart_beat, first_tile);
                        queue_transfer(0, addr, 1'b0, SIZE_WORD, '0);
                        ahb_run(1, 1'b1);
                        wait (grace_passed);
                        high = counter_high_since(addr, restart_beat, first_tile);
                        case (core_state)
                            CORE_DOWN: begin
                                if (xfer_rdata[0] !== 32'd0 || first_address_waits != 0 || xfer_waits[0] != 0) begin
                                    report_error($sformatf("%s read in the first cycle after the fabric reset, the core in reset, gives %h after %0d and %0d wait states, expected 0 at once",
                                        counter_name(addr), xfer_rdata[0], first_address_waits, xfer_waits[0]));
                                end
                            end
                            CORE_UP: begin
                                if (first_address_waits != 0 || $isunknown(xfer_rdata[0]) || longint'(xfer_rdata[0]) < low || longint'(xfer_rdata[0]) > high) begin
                                    report_error($sformatf("%s read in the first cycle after the fabric reset, the core out of reset, gives %0d after %0d wait states first, expected %0d to %0d since the core reset",
                                        counter_name(addr), xfer_rdata[0], first_address_waits, low, high));
                                end
                            end
                            default: begin
                                if (first_address_waits != 0 || $isunknown(xfer_rdata[0]) || !(xfer_rdata[0] == 32'd0
                                    || (longint'(xfer_rdata[0]) >= low && longint'(xfer_rdata[0]) <= high)
                                    || (longint'(xfer_rdata[0]) >= before_low && longint'(xfer_rdata[0]) <= before_high))) begin
                                    report_error($sformatf("%s read in the first cycle after the fabric reset, the core changing, gives %0d after %0d wait states first, expected 0, %0d to %0d since the core reset or %0d to %0d before it",
                                        counter_name(addr), xfer_rdata[0], first_address_waits, low, high, before_low, before_high));
                                end
                            end
                        endcase
                    end
                endcase
                check_register(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after the fabric reset");
            end
        join

        $display("reset pair: %s fell first and %s rose first; core reset at cycle %0d for %0d cycles, fabric reset at cycle %0d for %0d hclk cycles, after %0d beats and %0d chunks (%s), %s; %s first after the fabric reset with the core %s%s; %s",
            core_first ? "rst_n" : "ahb_hresetn", core_rises_first ? "rst_n" : "ahb_hresetn", assert_cycle, core_hold, fabric_cycle, fabric_cycles,
            beats_before, chunks_before, traffic, read_in_flight ? "a counter read in flight" : "no read in flight", first, core_state_name(core_state),
            stop_input ? ", ENABLE written to 0 before it" : "", restart);

        wait_output_done();
        closing_counts(first_tile, malformed);
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS");
        check_register(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL");
        if (reset_in_beats + reset_out_beats == 0) begin
            $display("transfers while rst_n was low: none");
        end else begin
            $display("transfers while rst_n was low: %0d beats in, %0d beats out, the last at edge %0d", reset_in_beats, reset_out_beats, reset_last_transfer_edge);
        end
    endtask

    // BIST requested while the core is in reset: MBIST_RUN loaded with rst_n low, the run to start
    // after the release and finish there

    task automatic run_random_bist_in_reset();
        logic [11:0] expected_fails;
        logic [12:0] status;
        logic [3:0] code;
        logic [31:0] value;
        string fault;
        string traffic;
        string restart;
        string readings;
        string reading;
        int expect_fail;
        int frame_limit;
        int lead;
        int hold;
        int assert_cycle;
        int request_cycle;
        int beats_before;
        int chunks_before;
        int chunks_reset;
        int done_cycle;
        int first_tile;
        int malformed;
        int early_in;
        int early_out;
        bit status_in_reset;
        bit poll_in_reset;
        real release_offset;

        expected_fails = '0;
        if ($value$plusargs("expect_fail=%d", expect_fail)) begin
            if (expect_fail < 0 || expect_fail > 11) begin
                stop_on_error($sformatf("+expect_fail=%0d names no fail bit", expect_fail));
            end
            expected_fails[expect_fail] = 1'b1;
        end
        fault = "";
        void'($value$plusargs("sram_fault=%s", fault));
        chunks_unchecked = fault.len() > 0;
        bist_tracking = 1'b1;

        expect_tiles(0, n_tiles);
        @(posedge clk);
        fork
            send_beats(0, n_beats);
        join_none
        @(posedge clk);

        stage = "test access before the core reset";
        tap_reset_by_tms();
        check_idcode("after reset");
        if (draw(3) == 0) begin
            tap_load_ir(IR_MBIST_STATUS);
            read_bist_status(status);
            if (status !== 13'd0) begin
                report_error($sformatf("MBIST_STATUS reads %b with no BIST run since the core reset", status));
            end
        end

        // the core reset, in most runs before the last frame start
        frame_limit = last_frame_beat();
        if (frame_limit < 1 || draw(8) == 0) begin
            frame_limit = n_beats;
        end
        wait_for_point(1 + draw(frame_limit), draw_delay());
        maybe_wait_output();
        maybe_hold_output();
        lead = draw(4) == 0 ? draw(400) : draw(8);
        case (draw(3))
            0: hold = draw(8);
            1: hold = draw(200);
            default: hold = 200 + draw(3000);
        endcase
        status_in_reset = draw(2) == 0;
        poll_in_reset = draw(3) == 0;
        release_offset = draw_offset_ns();

        stage = "core reset";
        @(posedge clk);
        #(draw_offset_ns());
        traffic = traffic_now();
        beats_before = beats_taken;
        chunks_before = chunks_seen;
        rst_n = 1'b0;
        assert_cycle = cycle;
        release_output_later();
        repeat (RESET_GRACE) begin
            @(posedge clk);
        end
        chunks_reset = chunks_seen;
        repeat (lead) begin
            @(posedge clk);
        end

        // The request rises at the tck edge that leaves Update-IR, before the scan returns.
        stage = "BIST request in the core reset";
        tap_load_ir(IR_MBIST_RUN);
        request_cycle = cycle;
        if (poll_in_reset) begin
            tap_scan_dr(1, 32'h0, value);
            if (value[0] !== 1'b0) begin
                report_error($sformatf("MBIST_RUN reads done %b in the core reset", value[0]));
            end
        end
        if (status_in_reset) begin
            check_register(ADDR_STATUS, 32'h0, 32'h3, "STATUS with MBIST_RUN loaded in the core reset");
        end
        while (cycle - request_cycle < hold) begin
            @(posedge clk);
        end
        if (chunks_seen != chunks_reset) begin
            report_error("chunks came out during the core reset");
        end
        @(posedge clk);
        #(release_offset);
        rst_n = 1'b1;
        hold = cycle - assert_cycle;
        release_cycle = cycle + 1;

        // BIST from the release, polled to done
        open_bist_window();
        stage = "BIST after the core reset";
        done_cycle = -1;
        fork
            check_status_running(bist_start_cycle);
        join_none
        poll_bist_done(bist_start_cycle, done_cycle);
        if (done_cycle >= 0 && done_cycle - bist_start_cycle < MARCH_CYCLES) begin
            report_error($sformatf("BIST after the core reset done after %0d clk cycles, a full March C- takes at least %0d",
                done_cycle - bist_start_cycle, MARCH_CYCLES));
        end
        wait_bist_cut(cycle + draw(1000), 1'b0, done_cycle);
        early_in = bist_in_beats;
        early_out = bist_out_beats;
        if (early_in > 2 || early_out != 0) begin
            report_error($sformatf("%0d beats in and %0d beats out between the core reset's release and BIST, expected at most two in and none out",
                early_in, early_out));
        end
        code = draw_instruction();
        tap_load_ir(code);
        expect_after_bist(first_tile, malformed, restart);
        read_after_bist(code, status);
        judge_bist_status(status, expected_fails, BIST_DONE, "after BIST from the core reset");

        stage = "after BIST";
        $display("core reset at cycle %0d for %0d cycles after %0d beats and %0d chunks (%s), MBIST_RUN loaded %0d clk cycles into it and %0d before its release%s%s; %0d beats in before BIST; instruction %b after it; %s",
            assert_cycle, hold, beats_before, chunks_before, traffic, request_cycle - assert_cycle, release_cycle - 1 - request_cycle,
            poll_in_reset ? ", polled in it" : "", status_in_reset ? ", STATUS read in it" : "", early_in, code, restart);
        if (fault.len() > 0) begin
            $display("macro fault %s, fail bits expected %b, chunks not compared", fault, expected_fails);
        end
        repeat (40) @(posedge hclk);
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS after BIST");

        // The core reset cleared the counters, so each holds its count since BIST alone.
        wait_output_done();
        if (tiles_out != n_tiles - first_tile) begin
            report_error($sformatf("%0d tiles seen on the output after BIST, expected %0d", tiles_out, n_tiles - first_tile));
        end
        stage = "reading the counters";
        check_counter_after_bist(ADDR_TILE_COUNT, longint'(n_tiles - first_tile), 0, 0, reading);
        readings = {"TILE_COUNT ", reading};
        if (!chunks_unchecked) begin
            check_counter_after_bist(ADDR_BIN_COUNT, bins_of_tiles(first_tile, n_tiles - 1), 0, 0, reading);
            readings = {readings, ", BIN_COUNT ", reading};
        end
        check_counter_after_bist(ADDR_ERROR_COUNT, longint'(malformed), 0, 0, reading);
        readings = {readings, ", ERROR_COUNT ", reading};
        $display("counters after BIST: %s", readings);
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS");
    endtask

    // Random BIST runs with events inside them: fabric resets, register reads and MBIST_RUN loaded
    // again, the run ended by another instruction or by the TAP reset with the test clock stopped

    localparam int EVENT_FABRIC_RESET = 0;
    localparam int EVENT_COUNTER_READ = 1;
    localparam int EVENT_STATUS_READ = 2;
    localparam int EVENT_RELOAD = 3;

    // The first events stop short of done, which rises about 5,140 clk cycles into the run.
    localparam int EVENTS_BEFORE_DONE = 4900;

    // counters while BIST holds them: the bounds at the request, then the first reading
    longint bist_count_low [3];
    longint bist_count_high [3];
    bit bist_count_read [3];
    logic [31:0] bist_count_value [3];

    function automatic int counter_index(input logic [11:0] addr);
        case (addr)
            ADDR_TILE_COUNT: return 0;
            ADDR_BIN_COUNT: return 1;
            default: return 2;
        endcase
    endfunction

    function automatic void hold_counts_for_bist();
        bist_count_low[0] = longint'(tiles_out);
        bist_count_high[0] = longint'(tiles_out);
        bist_count_low[1] = bins_of_tiles(0, tiles_out - 1);
        bist_count_high[1] = bins_of_tiles(0, tiles_received(beats_taken) - 1);
        bist_count_low[2] = longint'(errors_received(bist_request_beats));
        bist_count_high[2] = longint'(errors_received(beats_taken));

        // A stuck macro may spoil the coding before BIST, so its bin count is not known.
        if (chunks_unchecked) begin
            bist_count_low[1] = 0;
            bist_count_high[1] = 64'hFFFF_FFFF;
        end
        for (int c = 0; c < 3; c++) begin
            bist_count_read[c] = 1'b0;
            bist_count_value[c] = '0;
        end
    endfunction

    // Once read in BIST, a counter must read the same value for the rest of the run.
    function automatic void judge_count_in_bist(input logic [11:0] addr, input logic [31:0] data, input string when);
        int c;
        longint low;
        longint high;
        c = counter_index(addr);
        low = bist_count_read[c] ? longint'(bist_count_value[c]) : bist_count_low[c];
        high = bist_count_read[c] ? longint'(bist_count_value[c]) : bist_count_high[c];
        if ($isunknown(data) || longint'(data) < low || longint'(data) > high) begin
            report_error($sformatf("%s %s reads %0d, expected %0d to %0d%s", counter_name(addr), when, data, low, high,
                bist_count_read[c] ? " as read before in this run" : " as at the request"));
        end else begin
            bist_count_read[c] = 1'b1;
            bist_count_value[c] = data;
        end
    endfunction

    // A counter read may be in flight when the fabric reset falls. The first transfer after the
    // release must find BIST running and the counters as BIST holds them.
    task automatic fabric_reset_in_bist(output string note);
        logic [11:0] addr;
        bit stop_input;
        bit in_flight;
        int hold;
        string first;

        // ENABLE written to 0 in some runs, so that the reset must bring it back before BIST ends
        stop_input = draw(2) == 0;
        if (stop_input) begin
            ahb_write(ADDR_CTRL, 32'h0, SIZE_WORD);
            check_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writing 0 in BIST");
        end

        ahb_busy = 1'b1;
        next_hclk_cycle();
        in_flight = draw(2) == 0;
        if (in_flight) begin
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = draw_counter();
            ahb_hwrite = 1'b0;
            ahb_hsize = SIZE_WORD;
            next_hclk_cycle();
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            repeat (draw(10)) begin
                next_hclk_cycle();
            end
        end else begin
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
        end

        // transfers during the reset, writes carrying 0 for CTRL
        ahb_hresetn = 1'b0;
        hold = draw(2) == 0 ? 1 + draw(4) : 1 + draw(40);
        repeat (hold) begin
            logic [31:0] bus;
            bus = next_random(RESET_STREAM);
            ahb_hsel = bus[0] | bus[1];
            ahb_htrans = {bus[2] | bus[3], 1'b0};
            ahb_haddr = bus[4] ? ADDR_CTRL : bus[15:4];
            ahb_hwrite = bus[5];
            ahb_hsize = SIZE_WORD;
            ahb_hwdata = 32'h0;
            next_hclk_cycle();
        end
        ahb_hresetn = 1'b1;

        // the first cycle after the release
        case (draw(3))
            0: begin
                first = "STATUS";
                queue_transfer(0, ADDR_STATUS, 1'b0, SIZE_WORD, '0);
                ahb_run(1, 1'b1);
                if (xfer_rdata[0][1:0] !== 2'b11 || first_address_waits != 0 || xfer_waits[0] != 0) begin
                    report_error($sformatf("STATUS in the first cycle after a fabric reset in BIST reads %h after %0d and %0d wait states, expected 3 at once",
                        xfer_rdata[0], first_address_waits, xfer_waits[0]));
                end
            end
            1: begin
                first = "CTRL";
                queue_transfer(0, ADDR_CTRL, 1'b0, SIZE_WORD, '0);
                ahb_run(1, 1'b1);
                if (xfer_rdata[0] !== CTRL_RESET || first_address_waits != 0 || xfer_waits[0] != 0) begin
                    report_error($sformatf("CTRL in the first cycle after a fabric reset in BIST reads %h after %0d and %0d wait states, expected %h at once",
                        xfer_rdata[0], first_address_waits, xfer_waits[0], CTRL_RESET));
                end
            end
            default: begin
                addr = draw_counter();
                first = counter_name(addr);
                queue_transfer(0, addr, 1'b0, SIZE_WORD, '0);
                ahb_run(1, 1'b1);
                judge_count_in_bist(addr, xfer_rdata[0], "in the first cycle after a fabric reset in BIST");
            end
        endcase
        note = $sformatf("fabric reset for %0d hclk cycles%s%s, %s read first after it", hold, stop_input ? " after ENABLE written to 0" : "",
            in_flight ? " with a counter read in flight" : "", first);
    endtask

    // MBIST_RUN loaded again keeps the run going. A finished run must still read done.
    task automatic reload_in_bist(input int done_cycle, output string note);
        logic [31:0] value;
        bist_tracking = 1'b0;
        tap_load_ir(IR_MBIST_RUN);
        bist_tracking = 1'b1;
        if (done_cycle >= 0) begin
            tap_scan_dr(1, 32'h0, value);
            if (value[0] !== 1'b1) begin
                report_error($sformatf("MBIST_RUN loaded again after done reads done %b, expected the finished run's done", value[0]));
            end
            note = "MBIST_RUN loaded again after done";
        end else begin
            note = "MBIST_RUN loaded again";
        end
    endtask

    task automatic bist_event(input int kind, input int done_cycle, inout int tally [4]);
        logic [11:0] addr;
        logic [31:0] data;
        int waits;
        int at;
        string note;
        at = cycle - bist_start_cycle;
        case (kind)
            EVENT_FABRIC_RESET: fabric_reset_in_bist(note);
            EVENT_COUNTER_READ: begin
                addr = draw_counter();
                ahb_read(addr, data, waits);
                judge_count_in_bist(addr, data, "while BIST runs");
                note = $sformatf("%s read, %0d after %0d wait states", counter_name(addr), data, waits);
            end
            EVENT_STATUS_READ: begin
                check_register(ADDR_STATUS, 32'h3, 32'h3, "STATUS among the events of BIST");
                note = "STATUS read";
            end
            default: reload_in_bist(done_cycle, note);
        endcase
        tally[kind]++;
        $display("BIST event %0d clk cycles after the request%s: %s", at, done_cycle >= 0 ? ", done seen" : "", note);
    endtask

    // The TAP reset falls and rises with the test clock stopped. BIST must end at once, seen in
    // STATUS before the clock runs again.
    task automatic tap_reset_stopped(input logic [11:0] expected_fails, input int done_cycle, output string ending, output int first_tile,
                                     output int malformed, output string restart);
        logic [12:0] status;
        logic bit_out;
        int rule;
        bit status_in_reset;
        real hold_ns;

        @(negedge tck);
        tck_run = 1'b0;
        #(2.5 * TCK_PERIOD_NS);
        if (tck !== 1'b0) begin
            stop_on_error("the test clock did not stop");
        end
        #(real'(draw(2000)) / 100.0);
        trst_n = 1'b0;
        close_bist_window();
        expect_after_bist(first_tile, malformed, restart);
        if (done_cycle >= 0) begin
            rule = BIST_DONE;
        end else if (bist_end_cycle - bist_start_cycle < MARCH_CYCLES) begin
            rule = BIST_ABORTED;
        end else begin
            rule = BIST_EITHER;
        end
        ending = $sformatf("TAP reset with the test clock stopped %0d clk cycles after the request, done %s", bist_end_cycle - bist_start_cycle,
            done_cycle >= 0 ? "seen" : "not seen");

        status_in_reset = draw(2) == 0;
        hold_ns = draw(2) == 0 ? 1.0 + real'(draw(1900)) / 100.0 : 20.0 + real'(draw(380));
        if (status_in_reset) begin
            repeat (60) @(posedge clk);
            check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS in the TAP reset with the test clock stopped");
            ending = {ending, ", STATUS read in it"};
        end else begin
            #(hold_ns);
        end
        tms = 1'b0;
        trst_n = 1'b1;
        #(1.0 + real'(draw(3000)) / 100.0);
        if (!status_in_reset) begin
            repeat (60) @(posedge clk);
            check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS after the TAP reset with the test clock stopped");
            ending = {ending, ", STATUS read after it"};
        end

        // first test clock cycle: Test-Logic-Reset to Run-Test/Idle
        tap_step(1'b0, 1'b0, bit_out);
        check_idcode("in the first scan after the TAP reset");
        tap_load_ir(IR_MBIST_STATUS);
        read_bist_status(status);
        judge_bist_status(status, expected_fails, rule, "after the TAP reset with the test clock stopped");
    endtask

    task automatic run_random_bist_more();
        logic [11:0] expected_fails;
        logic [12:0] status;
        logic [3:0] code;
        string fault;
        string request_traffic;
        string ending;
        string restart;
        string readings;
        string reading;
        int expect_fail;
        int request_cycle;
        int request_beats;
        int frame_limit;
        int events;
        int events_after_done;
        int kind;
        int done_cycle;
        int first_tile;
        int malformed;
        int start_tck;
        int tally [4];
        bit polling;
        longint before_low [3];
        longint before_high [3];

        expected_fails = '0;
        if ($value$plusargs("expect_fail=%d", expect_fail)) begin
            if (expect_fail < 0 || expect_fail > 11) begin
                stop_on_error($sformatf("+expect_fail=%0d names no fail bit", expect_fail));
            end
            expected_fails[expect_fail] = 1'b1;
        end
        fault = "";
        void'($value$plusargs("sram_fault=%s", fault));
        chunks_unchecked = fault.len() > 0;
        bist_tracking = 1'b1;

        expect_tiles(0, n_tiles);
        @(posedge clk);
        fork
            send_beats(0, n_beats);
        join_none
        @(posedge clk);

        stage = "test access before BIST";
        tap_reset_by_tms();
        check_idcode("after reset");

        // the request, in most runs before the last frame start
        frame_limit = last_frame_beat();
        if (frame_limit < 1 || draw(8) == 0) begin
            frame_limit = n_beats;
        end
        wait_for_point(1 + draw(frame_limit), draw_delay());
        maybe_wait_output();
        maybe_hold_output();
        stage = "BIST request";
        tap_load_ir(IR_MBIST_RUN);
        request_cycle = bist_start_cycle;
        request_beats = bist_request_beats;
        request_traffic = bist_traffic;
        release_output_later();

        // Kinds 0 and 1 end with another instruction after done, 2 with the TAP reset after done,
        // and 3 with the TAP reset at a drawn point.
        events = 1 + draw(4);
        events_after_done = draw(3);
        kind = draw(4);
        polling = draw(2) == 0;
        done_cycle = -1;
        for (int i = 0; i < 4; i++) begin
            tally[i] = 0;
        end

        // events while the run goes on
        stage = "BIST";
        wait_bist_cut(bist_start_cycle + BIST_GRACE + 20, 1'b0, done_cycle);
        hold_counts_for_bist();
        for (int i = 0; i < events; i++) begin
            wait_bist_cut(cycle + draw(1200), polling, done_cycle);
            if (cycle - bist_start_cycle > EVENTS_BEFORE_DONE) begin
                break;
            end
            bist_event(draw(4), done_cycle, tally);
        end

        if (kind == 3) begin
            wait_bist_cut(cycle + draw(3000), polling, done_cycle);
        end else begin
            // polled to done, then the events after it
            start_tck = tck_cycles;
            while (done_cycle < 0 && tck_cycles - start_tck < BIST_TCK_LIMIT) begin
                wait_bist_cut(cycle + 1, 1'b1, done_cycle);
            end
            if (done_cycle < 0) begin
                report_error($sformatf("MBIST_RUN still reads done low after %0d test clock cycles", BIST_TCK_LIMIT));
            end else begin
                $display("BIST done seen %0d clk cycles after the request", done_cycle - bist_start_cycle);
            end
            for (int i = 0; i < events_after_done; i++) begin
                wait_bist_cut(cycle + draw(600), 1'b0, done_cycle);
                bist_event(draw(4), done_cycle, tally);
            end
        end

        // counts before the request, or as read in BIST
        for (int c = 0; c < 3; c++) begin
            before_low[c] = bist_count_read[c] ? longint'(bist_count_value[c]) : bist_count_low[c];
            before_high[c] = bist_count_read[c] ? longint'(bist_count_value[c]) : bist_count_high[c];
        end

        if (kind < 2) begin
            code = draw_instruction();
            tap_load_ir(code);
            expect_after_bist(first_tile, malformed, restart);
            ending = $sformatf("instruction %b loaded %0d clk cycles after the request", code, bist_end_cycle - bist_start_cycle);
            read_after_bist(code, status);
            judge_bist_status(status, expected_fails, BIST_DONE, "after the instruction changed");
        end else begin
            tap_reset_stopped(expected_fails, done_cycle, ending, first_tile, malformed, restart);
        end
        stage = "after BIST";
        $display("BIST request at cycle %0d after %0d beats (%s); %0d fabric resets, %0d counter reads, %0d STATUS reads, %0d reloads; %s%s; %s",
            request_cycle, request_beats, request_traffic, tally[EVENT_FABRIC_RESET], tally[EVENT_COUNTER_READ], tally[EVENT_STATUS_READ],
            tally[EVENT_RELOAD], ending, polling ? ", polled" : "", restart);
        if (fault.len() > 0) begin
            $display("macro fault %s, fail bits expected %b, chunks not compared", fault, expected_fails);
        end
        repeat (40) @(posedge hclk);
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS after BIST");

        wait_output_done();
        if (tiles_out != n_tiles - first_tile) begin
            report_error($sformatf("%0d tiles seen on the output after BIST, expected %0d", tiles_out, n_tiles - first_tile));
        end
        stage = "reading the counters";
        check_counter_after_bist(ADDR_TILE_COUNT, longint'(n_tiles - first_tile), before_low[0], before_high[0], reading);
        readings = {"TILE_COUNT ", reading};
        if (!chunks_unchecked) begin
            check_counter_after_bist(ADDR_BIN_COUNT, bins_of_tiles(first_tile, n_tiles - 1), before_low[1], before_high[1], reading);
            readings = {readings, ", BIN_COUNT ", reading};
        end
        check_counter_after_bist(ADDR_ERROR_COUNT, longint'(malformed), before_low[2], before_high[2], reading);
        readings = {readings, ", ERROR_COUNT ", reading};
        $display("counters after BIST: %s", readings);
        check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS");
    endtask

    // Counter reads across resets, with ERROR_COUNT moving
    localparam int CUT_TRIES = 400;
    localparam int CORE_TRIES = 300;
    // The spans in clk cycles by which a reset can still explain a counter read of 0: STATUS
    // bit 0 follows the core through a two-stage synchronizer on hclk and may stay low until an
    // interrupted read has ended, and a read that began while STATUS was high ends with 0 only
    // if the core reset came within a few hclk cycles of its address phase.
    localparam int STATUS_LAG = 40;
    localparam int RESET_REACH = 12;
    localparam int CORE_IN_RESET = 14;

    task automatic start_error_stream();
        error_stream = 1'b1;
        @(posedge clk);
        fork
            drive_error_stream();
        join_none
        repeat (100) @(posedge clk);
    endtask

    task automatic stop_error_stream();
        error_stream = 1'b0;
        wait (!input_busy);
    endtask

    task automatic run_ahb_snapshot_cut();
        int stale;
        stale = 0;
        stage = "counter reads across fabric resets";
        start_error_stream();
        for (int try_index = 0; try_index < CUT_TRIES && !finished; try_index++) begin
            int delay;
            int hold;
            int gap;
            int cut_cycle;
            bit in_flight;
            logic [31:0] value;
            delay = draw(2);
            hold = 1 + draw(2);
            gap = draw(2);
            repeat (4 + draw(8)) begin
                @(posedge hclk);
            end

            // read of ERROR_COUNT, then the fabric reset with it in flight
            ahb_busy = 1'b1;
            next_hclk_cycle();
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = ADDR_ERROR_COUNT;
            ahb_hwrite = 1'b0;
            ahb_hsize = SIZE_WORD;
            next_hclk_cycle();
            cut_cycle = cycle;
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            repeat (delay) begin
                next_hclk_cycle();
            end
            in_flight = ahb_hreadyout === 1'b0;
            ahb_hresetn = 1'b0;
            repeat (hold) begin
                next_hclk_cycle();
            end
            ahb_hresetn = 1'b1;

            // second read in the first cycle after the release, or one idle cycle later
            queue_transfer(0, ADDR_ERROR_COUNT, 1'b0, SIZE_WORD, '0);
            ahb_run(1, gap == 0);
            value = xfer_rdata[0];
            if (!in_flight) begin
                report_error($sformatf("try %0d: ERROR_COUNT read answered before the fabric reset %0d cycles after its address phase", try_index, delay));
            end
            if (first_address_waits != 0) begin
                report_error($sformatf("try %0d: read %0d cycles after the fabric reset waited %0d cycles for its address phase", try_index, gap, first_address_waits));
            end
            if ($isunknown(value) || !error_count_held(longint'(value), xfer_address_cycle[0], xfer_end_cycle[0])) begin
                stale++;
                report_error($sformatf("try %0d: ERROR_COUNT reads %0d after %0d wait states, %0d idle cycles after a fabric reset of %0d hclk cycles that came %0d cycles after a cut read; it held %0d to %0d from the address phase to the end, and %0d at the cut read's address phase",
                    try_index, value, xfer_waits[0], gap, hold, delay, stream_low(xfer_address_cycle[0]), stream_high(xfer_end_cycle[0]),
                    stream_errors_at[cut_cycle % STREAM_HISTORY]));
            end
        end
        stop_error_stream();
        $display("FIGURE snapshot_cut_stale_reads %0d", stale);
        $display("%0d tries, %0d stale reads", CUT_TRIES, stale);
        check_register(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after the fabric resets");
    endtask

    // Judges one read of ahb_run's list against the stream and the resets around it.
    function automatic bit judge_read_across_core_reset(input int i, input int try_index, input int fall_cycle);
        logic [31:0] value;
        int first;
        int last;
        int waits;
        bit reset_near;
        string name;
        string where;
        value = xfer_rdata[i];
        first = xfer_address_cycle[i];
        last = xfer_end_cycle[i];
        waits = xfer_waits[i];
        where = $sformatf("try %0d: read from clk edge %0d to %0d counted from the fall of rst_n, %0d wait states:", try_index,
            first - fall_cycle, last - fall_cycle, waits);
        if (xfer_addr[i] == ADDR_STATUS) begin
            if ($isunknown(value[1:0]) || value[1] !== 1'b0) begin
                report_error($sformatf("%s STATUS reads %h", where, value));
                return 1'b0;
            end
            if (value[0] !== 1'b1 && !rst_low_between(first - STATUS_LAG, last)) begin
                report_error($sformatf("%s STATUS reads %h with the core out of reset", where, value));
                return 1'b0;
            end
            if (value[0] !== 1'b0 && rst_low_throughout(first - CORE_IN_RESET, first)) begin
                report_error($sformatf("%s STATUS reads %h with the core in reset", where, value));
                return 1'b0;
            end
            return 1'b1;
        end

        name = counter_name(xfer_addr[i]);
        if ($isunknown(value)) begin
            report_error($sformatf("%s %s reads %h", where, name, value));
            return 1'b0;
        end
        if (waits == 0 && value != 32'd0) begin
            report_error($sformatf("%s %s reads %0d with no wait state", where, name, value));
            return 1'b0;
        end
        if (waits == 0) begin
            if (!rst_low_between(first - STATUS_LAG, last)) begin
                report_error($sformatf("%s %s reads 0 at once with the core out of reset", where, name));
                return 1'b0;
            end
            return 1'b1;
        end
        if (rst_low_throughout(first - CORE_IN_RESET, last)) begin
            report_error($sformatf("%s %s took wait states with the core in reset", where, name));
            return 1'b0;
        end
        reset_near = rst_low_between(first - RESET_REACH, last);
        if (xfer_addr[i] != ADDR_ERROR_COUNT) begin
            // no tile is coded in this run
            if (value != 32'd0) begin
                report_error($sformatf("%s %s reads %0d, expected 0", where, name, value));
                return 1'b0;
            end
            return 1'b1;
        end
        if ((value == 32'd0 && reset_near) || error_count_held(longint'(value), first, last)) begin
            return 1'b1;
        end
        report_error($sformatf("%s ERROR_COUNT reads %0d, it held %0d to %0d%s", where, value, stream_low(first), stream_high(last),
            reset_near ? ", or 0 in the core reset" : ""));
        return 1'b0;
    endfunction

    task automatic run_ahb_snapshot_core();
        int bad_reads;
        int counter_reads;
        bad_reads = 0;
        counter_reads = 0;
        stage = "counter reads across core resets";
        start_error_stream();
        for (int try_index = 0; try_index < CORE_TRIES && !finished; try_index++) begin
            int hold;
            int delay;
            int fall_cycle;
            int rise_cycle;
            int reads_after;
            bit reset_done;
            case (draw(4))
                0, 1: hold = 3 + draw(4);
                2: hold = 3 + draw(10);
                default: hold = 3 + draw(78);
            endcase
            delay = draw(40);
            reset_done = 1'b0;
            fall_cycle = cycle + 1000;
            rise_cycle = cycle + 1000;

            // core reset somewhere among the first reads
            fork
                begin
                    real assert_offset;
                    real release_offset;
                    repeat (delay) begin
                        @(posedge clk);
                    end
                    assert_offset = draw_offset_ns();
                    #(assert_offset);
                    rst_n = 1'b0;
                    fall_cycle = cycle;
                    while (cycle - fall_cycle < hold) begin
                        @(posedge clk);
                    end
                    // A three-cycle reset is released no earlier in its cycle than it was asserted.
                    release_offset = draw_offset_ns();
                    if (hold == 3 && release_offset < assert_offset) begin
                        release_offset = assert_offset;
                    end
                    #(release_offset);
                    rst_n = 1'b1;
                    rise_cycle = cycle;
                    reset_done = 1'b1;
                end
            join_none

            // back-to-back counter reads, a STATUS read after some, until several follow the release
            reads_after = 0;
            while (!finished && (!reset_done || reads_after < 8)) begin
                int count;
                count = 0;
                while (count < 12) begin
                    queue_transfer(count, draw(5) < 3 ? ADDR_ERROR_COUNT : draw_counter(), 1'b0, SIZE_WORD, '0);
                    count++;
                    if (draw(3) == 0) begin
                        queue_transfer(count, ADDR_STATUS, 1'b0, SIZE_WORD, '0);
                        count++;
                    end
                end
                ahb_run(count, 1'b0);
                for (int i = 0; i < count; i++) begin
                    if (xfer_addr[i] != ADDR_STATUS) begin
                        counter_reads++;
                        if (xfer_address_cycle[i] > rise_cycle) begin
                            reads_after++;
                        end
                    end
                    if (!judge_read_across_core_reset(i, try_index, fall_cycle)) begin
                        bad_reads++;
                    end
                end
            end
            $display("try %0d: core reset of %0d clk cycles, %0d reads after the release", try_index, hold, reads_after);
            repeat (draw(20)) begin
                @(posedge hclk);
            end
        end
        stop_error_stream();
        $display("FIGURE snapshot_core_bad_reads %0d", bad_reads);
        $display("%0d tries, %0d counter reads, %0d judged wrong", CORE_TRIES, counter_reads, bad_reads);
    endtask

    // Counter reads with a write presented behind them. While a read holds ahb_hreadyout low the
    // bus already carries the master's next transfer, whose HWRITE is no part of the read. Each
    // try is a read of a counter with the handshake idle, a second counter read right behind it,
    // and then a write: to CTRL, to another slave, or an IDLE with HWRITE high. A third of the
    // tries start instead with a fabric reset of one to six hclk cycles and a counter read in the
    // first cycle after the release, with the write right behind it. More transfers drawn from
    // all of these kinds and STATUS reads follow. Every read must end within twelve wait states
    // with a value that the counter held during the read, the first read in three or four (six
    // to twelve after the fabric reset) and the one right behind it in five to seven (Interface,
    // Configuration registers).
    localparam int BEHIND_TRIES = 300;
    localparam int COUNTER_WAIT_LIMIT = 12;

    function automatic void queue_drawn_write(input int i);
        case (draw(3))
            0: queue_transfer(i, ADDR_CTRL, 1'b1, SIZE_WORD, CTRL_RESET);
            1: queue_ignored_write(i, XFER_OTHER);
            default: queue_ignored_write(i, XFER_IDLE);
        endcase
    endfunction

    function automatic void note_waits(input int waits, inout int low, inout int high);
        low = waits < low ? waits : low;
        high = waits > high ? waits : high;
    endfunction

    task automatic run_ahb_write_behind();
        int bad_reads;
        int idle_low;
        int idle_high;
        int behind_low;
        int behind_high;
        int reset_low [7];
        int reset_high [7];
        bad_reads = 0;
        idle_low = AHB_WAIT_LIMIT;
        idle_high = 0;
        behind_low = AHB_WAIT_LIMIT;
        behind_high = 0;
        for (int h = 0; h < 7; h++) begin
            reset_low[h] = AHB_WAIT_LIMIT;
            reset_high[h] = 0;
        end
        stage = "counter reads with a write behind them";
        start_error_stream();
        for (int try_index = 0; try_index < BEHIND_TRIES && !finished; try_index++) begin
            int count;
            int hold;
            bit after_reset;
            after_reset = draw(3) == 0;
            hold = 1 + draw(6);
            count = 0;
            queue_transfer(count++, draw_counter(), 1'b0, SIZE_WORD, '0);
            if (!after_reset) begin
                queue_transfer(count++, draw_counter(), 1'b0, SIZE_WORD, '0);
            end
            queue_drawn_write(count++);
            repeat (draw(6)) begin
                case (draw(4))
                    0: queue_transfer(count, draw_counter(), 1'b0, SIZE_WORD, '0);
                    1: queue_transfer(count, ADDR_STATUS, 1'b0, SIZE_WORD, '0);
                    default: queue_drawn_write(count);
                endcase
                count++;
            end
            repeat (8 + draw(12)) begin
                @(posedge hclk);
            end
            if (after_reset) begin
                ahb_busy = 1'b1;
                next_hclk_cycle();
                ahb_hresetn = 1'b0;
                repeat (hold) begin
                    next_hclk_cycle();
                end
                ahb_hresetn = 1'b1;
            end
            ahb_run(count, after_reset);
            for (int i = 0; i < count; i++) begin
                string where;
                logic [31:0] value;
                if (xfer_kind[i] != XFER_SLAVE || xfer_write[i]) begin
                    continue;
                end
                value = xfer_rdata[i];
                where = $sformatf("try %0d, transfer %0d of %0d%s: %s read after %0d wait states", try_index, i, count,
                    after_reset ? $sformatf(" after a fabric reset of %0d hclk cycles", hold) : "",
                    xfer_addr[i] == ADDR_STATUS ? "STATUS" : counter_name(xfer_addr[i]), xfer_waits[i]);
                if (xfer_addr[i] == ADDR_STATUS) begin
                    if (value !== 32'h1) begin
                        bad_reads++;
                        report_error($sformatf("%s reads %h, expected 00000001", where, value));
                    end
                    continue;
                end
                if (xfer_waits[i] > COUNTER_WAIT_LIMIT) begin
                    bad_reads++;
                    report_error($sformatf("%s, more than %0d", where, COUNTER_WAIT_LIMIT));
                end else if ($isunknown(value) || (xfer_addr[i] == ADDR_ERROR_COUNT
                    ? !error_count_held(longint'(value), xfer_address_cycle[i], xfer_end_cycle[i]) : value != 32'd0)) begin
                    bad_reads++;
                    report_error($sformatf("%s reads %0d", where, value));
                end
                // No counter's carry is pending in this run, so the first read and the one right behind
                // it take the wait states that the interface gives for those cases.
                if (i == 0 && after_reset) begin
                    note_waits(xfer_waits[i], reset_low[hold], reset_high[hold]);
                    if (xfer_waits[i] < 6) begin
                        bad_reads++;
                        report_error($sformatf("%s, fewer than six", where));
                    end
                end else if (i == 0) begin
                    note_waits(xfer_waits[i], idle_low, idle_high);
                    if (xfer_waits[i] < 3 || xfer_waits[i] > 4) begin
                        bad_reads++;
                        report_error($sformatf("%s with the handshake idle, not three or four", where));
                    end
                end else if (i == 1 && !after_reset) begin
                    note_waits(xfer_waits[i], behind_low, behind_high);
                    if (xfer_waits[i] < 5 || xfer_waits[i] > 7) begin
                        bad_reads++;
                        report_error($sformatf("%s right behind another counter read, not five to seven", where));
                    end
                end
            end
        end
        stop_error_stream();
        check_register(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after the writes behind counter reads");
        $display("FIGURE write_behind_bad_reads %0d", bad_reads);
        $display("FIGURE write_behind_waits %0d to %0d with the handshake idle, %0d to %0d right behind another counter read",
            idle_low, idle_high, behind_low, behind_high);
        for (int h = 1; h < 7; h++) begin
            $display("FIGURE write_behind_reset_waits %0d to %0d after a fabric reset of %0d hclk cycles", reset_low[h], reset_high[h], h);
        end
        $display("%0d tries, %0d reads judged wrong", BEHIND_TRIES, bad_reads);
    endtask

    // CTRL.ENABLE at 0 must hold the input through core resets, since AHB registers keep their values.
    task automatic run_reset_enable();
        int malformed;
        int coded;
        int write_cycle;
        judge_span(0, 1024, malformed, coded);
        if (coded != 1 || malformed != 0) begin
            stop_on_error("the first 1024 beats of the case are not one well-formed tile");
        end

        stage = "input held by ENABLE";
        ahb_write(ADDR_CTRL, 32'h0, SIZE_WORD);
        check_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writing 0");
        expect_tiles(0, 1);
        repeat (8) begin
            @(posedge clk);
        end
        fork
            send_beats(0, 1024);
        join_none

        for (int try_index = 0; try_index < 8 && !finished; try_index++) begin
            int hold;
            int fall_cycle;
            int rise_cycle;
            int first_taken;
            real assert_offset;
            real release_offset;
            hold = try_index < 2 ? 3 + 9 * try_index : 3 + draw(10);
            first_taken = -1;
            repeat (200 + draw(100)) begin
                @(posedge clk);
                note_progress();
            end
            if (beats_taken != 0) begin
                stop_on_error($sformatf("try %0d: %0d beats taken with CTRL.ENABLE at 0 before the core reset", try_index, beats_taken));
            end

            assert_offset = draw_offset_ns();
            @(posedge clk);
            #(assert_offset);
            rst_n = 1'b0;
            fall_cycle = cycle;
            while (cycle - fall_cycle < hold) begin
                @(posedge clk);
            end
            release_offset = draw_offset_ns();
            if (hold == 3 && release_offset < assert_offset) begin
                release_offset = assert_offset;
            end
            #(release_offset);
            rst_n = 1'b1;
            rise_cycle = cycle;

            repeat (300) begin
                @(posedge clk);
                note_progress();
                if (first_taken < 0 && beats_taken != 0) begin
                    first_taken = cycle - rise_cycle;
                end
            end
            check_register(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a core reset");
            check_register(ADDR_STATUS, 32'h1, 32'h3, "STATUS after a core reset");
            // Once the held beat has gone in, later tries would test nothing.
            if (beats_taken != 0) begin
                stop_on_error($sformatf("try %0d: %0d beats taken with CTRL.ENABLE at 0 after a core reset of %0d clk cycles, the first by clk edge %0d after the release",
                    try_index, beats_taken, hold, first_taken));
            end
            $display("try %0d: core reset of %0d clk cycles, no beat taken", try_index, hold);
        end

        // The held beat must go in once ENABLE is 1, and the tile with it.
        stage = "input enabled";
        ahb_write(ADDR_CTRL, 32'h1, SIZE_WORD);
        write_cycle = cycle;
        while (beats_taken == 0 && cycle - write_cycle < 100) begin
            @(posedge clk);
        end
        if (beats_taken == 0) begin
            report_error("beat 0 not taken within 100 clk cycles of writing CTRL.ENABLE to 1");
        end
        wait_output_done();
        if (beats_taken != 1024 || tiles_out != 1) begin
            report_error($sformatf("%0d beats taken and %0d tiles out, expected 1024 and 1", beats_taken, tiles_out));
        end
        check_counters(1, bins_of_tiles(0, 0), 0);
    endtask

    // bench state at time 0
    function automatic void clear_bench_state();
        rst_n = 1'b0;
        s_axis_pix_tdata = '0;
        s_axis_pix_tvalid = 1'b0;
        s_axis_pix_tlast = 1'b0;
        s_axis_pix_tuser = 1'b0;
        m_axis_enc_tready = 1'b1;
        ahb_hresetn = 1'b0;
        ahb_hsel = 1'b0;
        ahb_haddr = '0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hsize = SIZE_WORD;
        ahb_hwdata = '0;
        tms = 1'b1;
        tdi = 1'b0;
        trst_n = 1'b0;
        bist_tracking = 1'b0;
        bist_window = 1'b0;
        bist_edges = 0;
        bist_start_cycle = 0;
        bist_end_cycle = 0;
        bist_end_index = 0;
        bist_request_beats = 0;
        bist_in_beats = 0;
        bist_out_beats = 0;
        bist_last_transfer_edge = 0;
        bist_last_open_edge = 0;
        bist_traffic = "";
        chunks_unchecked = 1'b0;
        error_stream = 1'b0;
        stream_synced = 1'b0;
        stream_in_reset = 1'b0;
        stream_wants_tuser = 1'b1;
        stream_errors = 0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        test_name = "";
        case_name = "";
        errors = 0;
        error_limit = MAX_ERRORS;
        finished = 1'b0;
        cycle = 0;
        progress_cycle = 0;
        stage = "start";
        tck_run = 1'b1;
        tck_cycles = 0;
        n_beats = 0;
        n_tiles = 0;
        n_chunks = 0;
        case_errors = 0;
        input_gaps = 1'b0;
        beats_taken = 0;
        tiles_taken = 0;
        input_busy = 1'b0;
        send_index = 0;
        output_stalls = 1'b0;
        output_hold = 1'b0;
        reset_in_beats = 0;
        reset_out_beats = 0;
        reset_out_tlast = 0;
        reset_last_transfer_edge = 0;
        case_folder = "";
        judging = 1'b0;
        bist_quiet = 1'b0;
        rst_low_edges = 0;
        out_tile = 0;
        out_tile_end = 0;
        out_beat = 0;
        chunks_seen = 0;
        out_beats_seen = 0;
        tiles_out = 0;
        chunk_beats = '0;
        stalled_before = 1'b0;
        stalled_data = '0;
        stalled_last = 1'b0;
        release_cycle = 0;
        last_tlast_cycle = 0;
        ahb_busy = 1'b0;
        ahb_judging = 1'b0;
        first_address_waits = 0;
        random_state[INPUT_STREAM] = 32'h1234_5679;
        random_state[OUTPUT_STREAM] = 32'h8765_4323;
        random_state[BUS_STREAM] = 32'h0F1E_2D3B;
        random_state[RESET_STREAM] = 32'h2545_F491;
        for (int i = 0; i < MAX_TILES; i++) begin
            tile_done_cycle[i] = 0;
        end
        for (int lane = 0; lane < 8; lane++) begin
            lane_seen[lane] = 0;
        end
    endfunction

    // main
    initial begin
        int seed;
        clear_bench_state();
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
        end
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        // +max_errors lifts the stop at MAX_ERRORS, so that a failing run counts all of its errors
        void'($value$plusargs("max_errors=%d", error_limit));
        case (test_name)
            "workload": load_case("workload");
            "ctxdist": load_case("ctxdist");
            "edges": load_case("edges");
            "malformed": load_case("malformed");
            "stalls", "reset_core", "reset_ahb", "reset_tap", "ahb_regs", "bist", "reset_enable", "reset_frame_start",
                "bist_frame_start": load_case("short");
            "random", "random_stalls", "random_reset_core", "random_reset_ahb", "random_reset_tap", "random_bist", "random_reset_pair",
                "random_bist_in_reset", "random_bist_more": load_case("random");
            "bist_fault", "ahb_snapshot_cut", "ahb_snapshot_core", "ahb_write_behind", "bist_status_reset": case_name = "none";
            default: stop_on_error($sformatf("unknown test '%s'", test_name));
        endcase
        if (test_name == "stalls" || test_name == "random_stalls") begin
            random_state[INPUT_STREAM] = 32'h9E37_79B9 ^ seed;
            random_state[OUTPUT_STREAM] = 32'h7F4A_7C15 ^ (seed << 8);
            input_gaps = 1'b1;
            output_stalls = 1'b1;
        end

        // The reset runs take gaps and stalls in half of the seeds.
        if (test_name == "random_reset_core" || test_name == "random_reset_ahb" || test_name == "random_reset_tap" || test_name == "random_bist"
            || test_name == "random_reset_pair" || test_name == "random_bist_in_reset" || test_name == "random_bist_more") begin
            random_state[RESET_STREAM] = 32'h2545_F491 ^ (seed << 12);
            if (test_name == "random_bist") begin
                random_state[RESET_STREAM] = random_state[RESET_STREAM] ^ 32'h5BD1_E995;
            end
            if (test_name == "random_reset_pair") begin
                random_state[RESET_STREAM] = random_state[RESET_STREAM] ^ 32'hC2B2_AE35;
            end
            if (test_name == "random_bist_in_reset") begin
                random_state[RESET_STREAM] = random_state[RESET_STREAM] ^ 32'h27D4_EB2F;
            end
            if (test_name == "random_bist_more") begin
                random_state[RESET_STREAM] = random_state[RESET_STREAM] ^ 32'h1656_67B1;
            end
            repeat (8) begin
                void'(next_random(RESET_STREAM));
            end
            if (draw(2) == 1) begin
                random_state[INPUT_STREAM] = 32'h9E37_79B9 ^ seed;
                random_state[OUTPUT_STREAM] = 32'h7F4A_7C15 ^ (seed << 8);
                input_gaps = 1'b1;
                output_stalls = 1'b1;
            end
        end
        if (!finished) begin
            $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);
            start_up();
        end
        case (finished ? "" : test_name)
            "workload": run_workload();
            "ctxdist", "edges": begin
                run_stream();
                closing_counts(0, case_errors);
            end
            "malformed": run_malformed();
            "stalls", "random", "random_stalls": begin
                run_stream();
                closing_counts(0, case_errors);
            end
            "reset_core": run_reset_core();
            "reset_ahb": run_reset_ahb();
            "reset_tap": run_reset_tap();
            "random_reset_core": run_random_reset_core();
            "random_reset_ahb": run_random_reset_ahb();
            "random_reset_tap": run_random_reset_tap();
            "random_bist": run_random_bist();
            "random_reset_pair": run_random_reset_pair();
            "random_bist_in_reset": run_random_bist_in_reset();
            "random_bist_more": run_random_bist_more();
            "ahb_regs": run_ahb_regs();
            "bist": run_bist(1'b0);
            "bist_fault": run_bist(1'b1);
            "ahb_snapshot_cut": run_ahb_snapshot_cut();
            "ahb_snapshot_core": run_ahb_snapshot_core();
            "ahb_write_behind": run_ahb_write_behind();
            "reset_enable": run_reset_enable();
            "reset_frame_start": run_frame_start(1'b0);
            "bist_frame_start": run_frame_start(1'b1);
            "bist_status_reset": run_bist_status_reset();
            default: ;
        endcase

        if (!finished) begin
            $display("FIGURE cycles %0d", run_cycles());
            $display("case %s: %0d chunks and %0d tiles seen on the output, %0d beats taken", case_name, chunks_seen, tiles_out, beats_taken);
            finished = 1'b1;
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL: %0d errors in %s", errors, test_name);
            end
            $finish;
        end
    end

endmodule
