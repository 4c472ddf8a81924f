// Pyramid walker
// Each lane walks its own pixels of a tile in coding order, finds the four neighbours of each
// pixel in the row cache, and gathers them one a cycle into a four-entry staging queue whose
// oldest entry is the lane's head. One fill sequencer reads the tile's bank rows into a ring
// of 20 half rows in order of first use, and never overwrites one that a lane has still to
// gather from. Steps 0 to 4 read only half of each row, so their fills keep just that half,
// and the first 16 fills serve all of steps 0 to 3. A slot is released once every fill and
// every lane read of its tile is granted.
module pyr_walker #(
    parameter int LANES = 4
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,

    // slot handshake
    input  logic                        tile_valid,
    input  logic                        tile_slot,
    input  logic                        tile_frame,
    output logic [1:0]                  slot_free,

    // lane heads
    output logic [LANES-1:0]            head_valid,
    output logic [LANES-1:0]            head_first,
    output logic [LANES-1:0]            head_frame,
    output logic [LANES-1:0][1:0]       head_bank,
    output logic [LANES-1:0][7:0]       head_addr,
    output logic [LANES-1:0][1:0]       head_pos,
    output logic [LANES-1:0]            head_next,
    output logic                        head_slot,
    output logic                        next_slot,
    input  logic [LANES-1:0]            rd_gnt,

    // pixel granted in the previous cycle
    output logic [LANES-1:0][3:0][15:0] issue_nb,
    output logic [LANES-1:0][2:0]       issue_step,
    output logic [LANES-1:0]            issue_first,
    output logic [LANES-1:0]            issue_last,
    output logic [LANES-1:0]            issue_frame,

    // cache fills
    output logic                        fill_req,
    output logic                        fill_odd,
    output logic [7:0]                  fill_addr,
    output logic                        fill_slot,
    output logic                        fill_next,
    input  logic                        fill_gnt,
    input  logic [63:0]                 fill_data
);

    // A tile is filled as 144 bank rows, in the order of first use:
    //
    //   fills    rows                    kept
    //   0-15     y%4 = 0                 x%4 = 0        steps 0 to 3
    //   16-47    even y                  x%4 = y%4      step 4
    //   48-79    even y                  every x        step 5
    //   80-143   every y                 every x        step 6
    //
    // The cache is a ring of 20 units of four words. A half row takes one unit, a whole row
    // two (words 0 to 3, then 4 to 7). Counting units in fill order, a tile has 240, a
    // multiple of 20, so unit n of every tile is placed at n mod 20 and replaces unit n-20.
    localparam logic [8:0] TILE_FILLS = 9'd144;
    localparam int RING_UNITS = 20;
`ifdef ROW_CACHE_READ_LIMIT
    localparam int CACHE_READ_LIMIT = `ROW_CACHE_READ_LIMIT;
`else
    localparam int CACHE_READ_LIMIT = 16 * RING_UNITS;
`endif
    localparam int STAGE_DEPTH = 4;
    localparam int STAGE_BITS = $clog2(STAGE_DEPTH);

    // a neighbour as a tile coordinate, and as a place in the cache
    typedef struct packed {
        logic       zero;
        logic [4:0] half_x;
        logic [5:0] y;
    } nb_point_t;

    typedef struct packed {
        logic       zero;
        logic       half;
        logic [4:0] unit;
        logic [7:0] fill;
        logic [2:0] word;
        logic [1:0] pos;
    } nb_place_t;

    // step tables

    function automatic logic [5:0] nb_stride(input logic [2:0] step);
        case (step)
            3'd0:    return 6'd8;
            3'd1:    return 6'd4;
            3'd2:    return 6'd4;
            3'd3:    return 6'd2;
            3'd4:    return 6'd2;
            default: return 6'd1;
        endcase
    endfunction

    function automatic logic [5:0] pixel_spacing(input logic [2:0] step);
        case (step)
            3'd0:    return 6'd8;
            3'd1:    return 6'd8;
            3'd2:    return 6'd8;
            3'd3:    return 6'd4;
            3'd4:    return 6'd4;
            default: return 6'd2;
        endcase
    endfunction

    function automatic logic [5:0] row_spacing(input logic [2:0] step);
        case (step)
            3'd0:    return 6'd8;
            3'd1:    return 6'd8;
            3'd2:    return 6'd4;
            3'd3:    return 6'd4;
            3'd4:    return 6'd2;
            3'd5:    return 6'd2;
            default: return 6'd1;
        endcase
    endfunction

    function automatic logic [5:0] first_row(input logic [2:0] step);
        case (step)
            3'd1:    return 6'd4;
            3'd3:    return 6'd2;
            3'd5:    return 6'd1;
            default: return 6'd0;
        endcase
    endfunction

    function automatic logic [5:0] row_start(input logic [2:0] step, input logic [2:0] y);
        case (step)
            3'd0:    return 6'd0;
            3'd1:    return 6'd4;
            3'd2:    return y[2] ? 6'd0 : 6'd4;
            3'd3:    return 6'd2;
            3'd4:    return y[1] ? 6'd0 : 6'd2;
            3'd5:    return 6'd1;
            default: return y[0] ? 6'd0 : 6'd1;
        endcase
    endfunction

    function automatic logic [7:0] fill_base(input logic [2:0] step);
        case (step)
            3'd4:    return 8'd16;
            3'd5:    return 8'd48;
            3'd6:    return 8'd80;
            default: return 8'd0;
        endcase
    endfunction

    function automatic logic [5:0] row_index(input logic [2:0] step, input logic [5:0] y);
        case (step)
            3'd4:    return {1'd0, y[5:1]};
            3'd5:    return {1'd0, y[5:1]};
            3'd6:    return y;
            default: return {2'd0, y[5:2]};
        endcase
    endfunction

    // Fill window that a pixel allows. The lowest unit that this pixel or a later one of the
    // tile still reads, plus 20, is unit_end, and a half row may be filled below it. A whole
    // row word {fill, word} replaces the same word ten rows back, so it is checked against
    // full_end, the lowest word still read counted ten rows on. Steps 0 to 2 keep every half
    // row for step 3, and step 3 row y = 4i+2 frees the half rows above y = 4i. In steps 5 and
    // 6 the row above a pixel is read only from the pixel's own word on (row 0 of step 6 is its
    // own lowest row, which row 1 still reads whole). From row 55 of step 6 on, the rows left
    // behind free the next tile's first half rows (window_wrap).
    function automatic logic [24:0] keep_window(input logic [2:0] step, input logic [5:0] x,
                                                input logic [5:0] y);
        logic [5:0]  index;
        logic        first;
        logic [2:0]  word_low;
        logic [8:0]  unit_end;
        logic [10:0] full_end;
        logic [4:0]  window_wrap;
        index = row_index(step, y);
        first = (index == 6'd0);
        word_low = (step == 3'd5) ? 3'((x - 6'd1) >> 3) : x[5:3];
        window_wrap = 5'd0;
        case (step)
            3'd3: begin
                unit_end = 9'd20 + 9'(y[5:2]);
                full_end = {9'd68 + 9'(y[5:2]), 2'd0};
            end
            3'd4: begin
                unit_end = first ? 9'd36 : 9'd35 + 9'(index);
                full_end = first ? {9'd84, 2'd0} : {9'd83 + 9'(index), 2'd0};
            end
            3'd5: begin
                unit_end = 9'd68 + {2'd0, index, word_low[2]};
                full_end = {8'd58 + 8'(index), word_low};
            end
            3'd6: begin
                unit_end = first ? 9'd132 : 9'd130 + {2'd0, index, word_low[2]};
                full_end = first ? {8'd90, 3'd0} : {8'd89 + 8'(index), word_low};
                if (index >= 6'd55) begin
                    window_wrap = {4'(index - 6'd55), word_low[2]};
                end
            end
            default: begin
                unit_end = 9'd20;
                full_end = {9'd68, 2'd0};
            end
        endcase
        return {unit_end, full_end, window_wrap};
    endfunction

    // Ring place of unit n, n mod 20. It is worked out as 4 * ((n / 4) mod 5) + n mod 4,
    // where n / 4 = 16a + b gives (n / 4) mod 5 = (a + b) mod 5.
    function automatic logic [4:0] ring_place(input logic [7:0] unit);
        logic [4:0] sum;
        logic [2:0] rest;
        sum = {3'd0, unit[7:6]} + {1'b0, unit[5:2]};
        if (sum >= 5'd15) begin
            rest = 3'(sum - 5'd15);
        end else if (sum >= 5'd10) begin
            rest = 3'(sum - 5'd10);
        end else if (sum >= 5'd5) begin
            rest = 3'(sum - 5'd5);
        end else begin
            rest = sum[2:0];
        end
        return {rest, unit[1:0]};
    endfunction

    // unit of a fill word: half rows are units 0 to 47, whole rows two units each from 48 on
    function automatic logic [7:0] fill_unit(input logic [7:0] fill, input logic upper);
        if (fill < 8'd48) begin
            return fill;
        end else begin
            return 8'({fill, upper} - 9'd48);
        end
    endfunction

    // Gather order: the neighbours of the pixel's own and earlier rows first, so that a pixel
    // that waits for its newest row needs only the last one or two cycles once it arrives.
    function automatic logic [1:0] gather_slot(input logic [2:0] step, input logic [1:0] count);
        case (step)
            3'd1, 3'd3, 3'd5: return {count[0], count[1]};
            3'd2, 3'd4, 3'd6: return (count == 2'd0) ? 2'd0 : ((count == 2'd3) ? 2'd1 : count + 2'd1);
            default:          return count;
        endcase
    endfunction

    // A cached row holds the pixels whose x has the parity of the row, so x[0] is left out.
    function automatic nb_point_t point(input logic [5:1] x, input logic [5:0] y, input logic zero);
        nb_point_t result;
        result.zero = zero;
        result.half_x = zero ? 5'd0 : x;
        result.y = zero ? 6'd0 : y;
        return result;
    endfunction

    // unit of a neighbour's word, straight from its row
    function automatic logic [7:0] row_unit(input logic [2:0] step, input logic [5:0] y,
                                            input logic upper);
        case (step)
            3'd4:    return 8'd16 + {3'd0, y[5:1]};
            3'd5:    return 8'd48 + {2'd0, y[5:1], upper};
            3'd6:    return 8'd112 + {1'd0, y, upper};
            default: return {4'd0, y[5:2]};
        endcase
    endfunction

    function automatic nb_place_t locate(input logic [2:0] step, input nb_point_t nb,
                                         input logic [4:0] unit);
        nb_place_t place;
        place.zero = nb.zero;
        place.half = (step <= 3'd4);
        place.fill = fill_base(step) + 8'(row_index(step, nb.y));
        place.word = nb.half_x[4:2];
        place.pos = nb.half_x[1:0];
        place.unit = unit;
        return place;
    endfunction

    // tile table, indexed by tile sequence bit

    logic [1:0] tile_live;
    logic [1:0] tile_slot_q;
    logic [1:0] tile_frame_q;
    logic       in_seq;
    logic       out_seq;
    logic       release_tile;
    logic       lanes_past;
    logic       fills_past;

    logic [LANES-1:0] grant_seq;

    assign lanes_past = &(grant_seq ^ {LANES{out_seq}});
    assign release_tile = tile_live[out_seq] && fills_past && lanes_past;

    always_ff @(posedge clk) begin
        if (rst) begin
            tile_live <= '0;
            tile_slot_q <= '0;
            in_seq <= 1'b0;
            out_seq <= 1'b0;
            slot_free <= 2'b11;
        end else begin
            if (tile_valid) begin
                tile_live[in_seq] <= 1'b1;
                tile_slot_q[in_seq] <= tile_slot;
                in_seq <= !in_seq;
                slot_free[tile_slot] <= 1'b0;
            end
            if (release_tile) begin
                tile_live[out_seq] <= 1'b0;
                out_seq <= !out_seq;
                slot_free[tile_slot_q[out_seq]] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tile_valid) begin
            tile_frame_q[in_seq] <= tile_frame;
        end
    end

    assign head_slot = tile_slot_q[out_seq];
    assign next_slot = tile_slot_q[!out_seq];

    // fill sequencer

    logic       fill_seq;
    logic [7:0] fill_index;
    logic [2:0] fill_word;
    logic [2:0] fill_phase;
    logic [5:0] fill_y;
    logic [5:0] fill_dy;
    logic [6:0] fill_y_sum;
    logic       fill_row_end;
    logic       fill_tile_end;

    logic       next_seq;
    logic [7:0] next_index;
    logic [2:0] next_word;
    logic       stay_ok;
    logic       next_ok;
    logic       stay_ok_q;
    logic       next_ok_q;

    logic [LANES-1:0]       keep_next;
    logic [LANES-1:0][8:0]  keep_end;
    logic [LANES-1:0][10:0] keep_full;
    logic [LANES-1:0][4:0]  keep_wrap;
    logic                   fill_arrive;

    // phases: rows y%4 = 0, even rows twice, then every row
    always_comb begin
        case (fill_phase)
            3'd0:    fill_dy = 6'd4;
            3'd1:    fill_dy = 6'd2;
            3'd2:    fill_dy = 6'd2;
            default: fill_dy = 6'd1;
        endcase
    end

    assign fill_y_sum = {1'b0, fill_y} + {1'b0, fill_dy};
    assign fill_row_end = (fill_word == 3'd7);
    assign fill_tile_end = fill_row_end && (fill_index == 8'(TILE_FILLS - 9'd1));

    // position after a grant
    logic       fill_seq_adv;
    logic [7:0] fill_index_adv;
    logic [2:0] fill_phase_adv;
    logic [5:0] fill_y_adv;

    always_comb begin
        fill_seq_adv = fill_seq;
        fill_index_adv = fill_index;
        fill_phase_adv = fill_phase;
        fill_y_adv = fill_y;
        if (fill_tile_end) begin
            fill_seq_adv = !fill_seq;
            fill_index_adv = '0;
            fill_phase_adv = '0;
            fill_y_adv = '0;
        end else if (fill_row_end) begin
            fill_index_adv = fill_index + 8'd1;
            if (fill_y_sum[6]) begin
                fill_phase_adv = fill_phase + 3'd1;
                fill_y_adv = '0;
            end else begin
                fill_y_adv = fill_y_sum[5:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_seq <= 1'b0;
            fill_index <= '0;
            fill_word <= '0;
            fill_phase <= '0;
            fill_y <= '0;
        end else begin
            fill_seq <= fill_gnt ? fill_seq_adv : fill_seq;
            fill_index <= fill_gnt ? fill_index_adv : fill_index;
            fill_word <= fill_gnt ? fill_word + 3'd1 : fill_word;
            fill_phase <= fill_gnt ? fill_phase_adv : fill_phase;
            fill_y <= fill_gnt ? fill_y_adv : fill_y;
        end
    end

    assign fills_past = (fill_seq != out_seq);
    assign fill_odd = fill_y[0];
    assign fill_addr = {fill_y[5:1], fill_word};
    assign fill_slot = tile_slot_q[fill_seq];
    assign fill_next = (fill_seq != out_seq);

    // A fill must stay below each lane's limits: keep_end for half rows and keep_full for
    // whole rows in the same tile, or keep_wrap at the start of the tile after it.
    function automatic logic fill_allowed(input logic fill_later, input logic [7:0] index,
                                          input logic [2:0] word, input logic lane_later,
                                          input logic [8:0] lane_end, input logic [10:0] lane_full,
                                          input logic [4:0] lane_wrap);
        if (fill_later == lane_later) begin
            return (index < 8'd48) ? (9'(index) < lane_end) : ({index, word} < lane_full);
        end else if (fill_later) begin
            return index < 8'(lane_wrap);
        end else begin
            return 1'b1;
        end
    endfunction

    // We check the window one cycle ahead, for the fill's position now and for its position
    // after one more grant, and last cycle's grant picks between the two. The keep limits are
    // then a cycle old and can only have grown since, so the check errs on the safe side, and
    // no path runs from the grant to the request.
    assign next_seq = fill_seq_adv;
    assign next_index = fill_index_adv;
    assign next_word = fill_word + 3'd1;

    always_comb begin
        stay_ok = tile_live[fill_seq];
        next_ok = tile_live[next_seq];
        for (int lane = 0; lane < LANES; lane++) begin
            stay_ok = stay_ok
                   && fill_allowed(fill_seq != out_seq, fill_index, fill_word, keep_next[lane],
                                   keep_end[lane], keep_full[lane], keep_wrap[lane]);
            next_ok = next_ok
                   && fill_allowed(next_seq != out_seq, next_index, next_word, keep_next[lane],
                                   keep_end[lane], keep_full[lane], keep_wrap[lane]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stay_ok_q <= 1'b0;
            next_ok_q <= 1'b0;
        end else begin
            stay_ok_q <= stay_ok;
            next_ok_q <= next_ok;
        end
    end

    assign fill_req = fill_arrive ? next_ok_q : stay_ok_q;

    // Written position. A word granted in cycle t is written into the cache at the end of
    // t+2. The readiness checks are registered, so a check in cycle t+2 may count it, and this
    // copy of the fill position shows it from then on.
    logic        written_seq;
    logic [7:0]  written_index;
    logic [2:0]  written_word;
    logic        written_next;
    logic [10:0] written_place;

    always_ff @(posedge clk) begin
        if (rst) begin
            written_seq <= 1'b0;
            written_index <= '0;
            written_word <= '0;
        end else begin
            written_seq <= fill_seq;
            written_index <= fill_index;
            written_word <= fill_word;
        end
    end

    assign written_next = (written_seq != out_seq);
    assign written_place = {written_index, written_word};

    // A neighbour is in the cache once the written position has passed its word.
    function automatic logic in_cache(input logic zero, input logic [10:0] place, input logic later,
                                      input logic fill_later, input logic [10:0] fill_place);
        if (zero) begin
            return 1'b1;
        end else if (later == fill_later) begin
            return place < fill_place;
        end else begin
            return fill_later;
        end
    endfunction

    // row cache
    // A half-row fill word holds two wanted pixels, at positions 0 and 2, or 1 and 3 in the
    // rows of step 4 with y%4 = 2. They go into one half of a cache word, the low half for an
    // even word. The word is registered on its way from the macro, so the write into the
    // cache comes two cycles after the grant.
    logic        fill_half;
    logic [7:0]  cache_unit;
    logic [1:0]  cache_word;
    logic [1:0]  cache_halves;
    logic        cache_pack;
    logic        cache_odd;
    logic [31:0] cache_pair;
    logic        cache_we;
    logic [6:0]  cache_addr;
    logic [1:0]  cache_halves_q;
    logic [63:0] cache_data_q;

    logic [LANES-1:0][8:0]  cache_sel;
    logic [LANES-1:0][15:0] cache_pix;

    always_ff @(posedge clk) begin
        if (rst) begin
            fill_arrive <= 1'b0;
            cache_we <= 1'b0;
        end else begin
            fill_arrive <= fill_gnt;
            cache_we <= fill_arrive;
        end
    end

    assign fill_half = (fill_index < 8'd48);

    always_ff @(posedge clk) begin
        cache_unit <= fill_unit(fill_index, fill_word[2]);
        cache_word <= fill_half ? fill_word[2:1] : fill_word[1:0];
        cache_odd <= (fill_phase == 3'd1) && fill_y[1];
        if (fill_half) begin
            cache_halves <= fill_word[0] ? 2'b10 : 2'b01;
            cache_pack <= 1'b1;
        end else begin
            cache_halves <= 2'b11;
            cache_pack <= 1'b0;
        end
    end

    assign cache_pair = cache_odd ? {fill_data[63:48], fill_data[31:16]}
                                  : {fill_data[47:32], fill_data[15:0]};

    always_ff @(posedge clk) begin
        cache_addr <= {ring_place(cache_unit), cache_word};
        cache_halves_q <= cache_halves;
        cache_data_q <= cache_pack ? {2{cache_pair}} : fill_data;
    end

    row_cache #(
        .UNITS (RING_UNITS),
        .PORTS (LANES)
    ) u_cache (
        .clk       (clk),
        .scan_en   (scan_en),
        .wr_en     (cache_we),
        .wr_addr   (cache_addr),
        .wr_halves (cache_halves_q),
        .wr_data   (cache_data_q),
        .rd_sel    (cache_sel),
        .rd_pix    (cache_pix)
    );

    // lanes

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

        // walk: the lane's next pixel in coding order
        logic       walk_seq;
        logic [2:0] walk_step;
        logic [5:0] walk_x;
        logic [5:0] walk_y;
        logic       walk_ready;
        logic       walk_first;
        logic       walk_last;

        logic [6:0] x_sum;
        logic [6:0] y_sum;
        logic [2:0] step_up;
        logic       next_walk_seq;
        logic [2:0] next_step;
        logic [5:0] next_x;
        logic [5:0] next_y;

        assign walk_ready = tile_live[walk_seq];
        assign x_sum = {1'b0, walk_x} + 7'(LANES) * {1'b0, pixel_spacing(walk_step)};
        assign y_sum = {1'b0, walk_y} + {1'b0, row_spacing(walk_step)};
        assign step_up = walk_step + 3'd1;
        assign walk_first = (walk_step == 3'd0) && (walk_y == 6'd0) && (walk_x == 6'(8 * lane));
        assign walk_last = (walk_step == 3'd6) && x_sum[6] && y_sum[6];

        always_comb begin
            next_walk_seq = walk_seq;
            next_step = walk_step;
            next_y = walk_y;
            next_x = x_sum[5:0];
            if (walk_last) begin
                next_walk_seq = !walk_seq;
                next_step = 3'd0;
                next_y = 6'd0;
                next_x = 6'(8 * lane);
            end else if (x_sum[6] && y_sum[6]) begin
                next_step = step_up;
                next_y = first_row(step_up);
                next_x = row_start(step_up, first_row(step_up)[2:0])
                       + 6'(lane) * pixel_spacing(step_up);
            end else if (x_sum[6]) begin
                next_y = y_sum[5:0];
                next_x = row_start(walk_step, y_sum[2:0]) + 6'(lane) * pixel_spacing(walk_step);
            end
        end

        // neighbours of that pixel, reflected at the tile edges
        logic [5:0] stride;
        logic [6:0] x_minus_raw;
        logic [6:0] x_plus_raw;
        logic [6:0] y_minus_raw;
        logic [6:0] y_plus_raw;
        logic [5:0] x_minus;
        logic [5:0] x_plus;
        logic [5:0] y_minus;
        logic [5:0] y_plus;
        logic [5:0]      y_minus2;
        nb_point_t [3:0] walk_nb;

        assign stride = nb_stride(walk_step);
        assign x_minus_raw = {1'b0, walk_x} - {1'b0, stride};
        assign x_plus_raw = {1'b0, walk_x} + {1'b0, stride};
        assign y_minus_raw = {1'b0, walk_y} - {1'b0, stride};
        assign y_plus_raw = {1'b0, walk_y} + {1'b0, stride};
        assign x_minus = x_minus_raw[6] ? x_plus_raw[5:0] : x_minus_raw[5:0];
        assign x_plus = x_plus_raw[6] ? x_minus_raw[5:0] : x_plus_raw[5:0];
        assign y_minus = y_minus_raw[6] ? y_plus_raw[5:0] : y_minus_raw[5:0];
        assign y_plus = y_plus_raw[6] ? y_minus_raw[5:0] : y_plus_raw[5:0];
        assign y_minus2 = walk_y - 6'd16;

        always_comb begin
            case (walk_step)
                3'd0: begin
                    // a, b, c and d of the coarse grid, with the causal edge rules
                    if (walk_y == 6'd0) begin
                        walk_nb[0] = point(x_minus[5:1], walk_y, walk_x == 6'd0);
                        walk_nb[1] = point(walk_x[5:1], walk_y, 1'b1);
                        walk_nb[2] = point(walk_x[5:1], walk_y, 1'b1);
                        walk_nb[3] = point(walk_x[5:1], walk_y, 1'b1);
                    end else begin
                        if (walk_x == 6'd0) begin
                            walk_nb[0] = point(walk_x[5:1], y_minus, 1'b0);
                            walk_nb[2] = point(5'd0, y_minus2, walk_y == 6'd8);
                        end else begin
                            walk_nb[0] = point(x_minus[5:1], walk_y, 1'b0);
                            walk_nb[2] = point(x_minus[5:1], y_minus, 1'b0);
                        end
                        walk_nb[1] = point(walk_x[5:1], y_minus, 1'b0);
                        if (walk_x == 6'd56) begin
                            walk_nb[3] = point(walk_x[5:1], y_minus, 1'b0);
                        end else begin
                            walk_nb[3] = point(x_plus[5:1], y_minus, 1'b0);
                        end
                    end
                end
                3'd1, 3'd3, 3'd5: begin
                    walk_nb[0] = point(x_minus[5:1], y_minus, 1'b0);
                    walk_nb[1] = point(x_plus[5:1], y_plus, 1'b0);
                    walk_nb[2] = point(x_plus[5:1], y_minus, 1'b0);
                    walk_nb[3] = point(x_minus[5:1], y_plus, 1'b0);
                end
                default: begin
                    walk_nb[0] = point(walk_x[5:1], y_minus, 1'b0);
                    walk_nb[1] = point(walk_x[5:1], y_plus, 1'b0);
                    walk_nb[2] = point(x_minus[5:1], walk_y, 1'b0);
                    walk_nb[3] = point(x_plus[5:1], walk_y, 1'b0);
                end
            endcase
        end

        // A cached row holds only the x of its own parity, so every neighbour must match.
        always_ff @(posedge clk) begin
            if (!rst && walk_ready && (walk_step != 3'd0)) begin
                if (walk_step[0]) begin
                    assert (x_minus[0] == y_minus[0]);
                    assert (x_plus[0] == y_plus[0]);
                end else begin
                    assert (walk_x[0] == y_minus[0]);
                    assert (x_plus[0] == walk_y[0]);
                    assert (x_minus[0] == walk_y[0]);
                end
            end
        end

        // Steps 0 to 4 must find every neighbour in the half of its row that is kept.
        always_ff @(posedge clk) begin
            if (!rst && walk_ready && (walk_step <= 3'd3)) begin
                for (int index = 0; index < 4; index++) begin
                    assert (walk_nb[index].zero
                            || ((walk_nb[index].half_x[0] == 1'b0) && (walk_nb[index].y[1:0] == 2'd0)));
                end
            end
            if (!rst && walk_ready && (walk_step == 3'd4)) begin
                for (int index = 0; index < 4; index++) begin
                    assert ((walk_nb[index].half_x[0] == walk_nb[index].y[1]) && !walk_nb[index].y[0]);
                end
            end
        end

        // The pixel passes one register stage after its neighbours are found and before their
        // cache places are worked out, to keep both steps within the cycle. The stage refills
        // only when empty, which costs nothing because a gather takes four cycles. In its first
        // two cycles the stage works out the units (point_unit) and then the cache places
        // (point_place) of the neighbours, in gather order, so that the gather can check the
        // first as it takes the pixel.
        logic            point_valid;
        logic            point_sized;
        logic            point_placed;
        logic [3:0][7:0] point_unit;
        nb_place_t [3:0] point_place;
        logic            point_seq;
        logic [2:0]      point_step;
        logic [5:0]      point_x;
        logic [5:0]      point_y;
        logic            point_first;
        logic            point_last;
        logic            point_frame;
        nb_point_t [3:0] point_nb;
        logic [24:0]     point_window;
        logic            point_take;

        // gather: the pixel whose neighbours are read from the cache
        logic            gather_valid;
        logic            gather_seq;
        logic [2:0]      gather_step;
        logic            gather_first;
        logic            gather_last;
        logic            gather_frame;
        logic [1:0]      gather_bank;
        logic [7:0]      gather_addr;
        logic [1:0]      gather_pos;
        logic [24:0]     gather_window;
        nb_place_t [3:0] gather_nb;
        nb_place_t       gather_sel;
        nb_place_t       gather_upcoming;
        logic [1:0]      gather_count;

        // staging queue
        logic [STAGE_DEPTH-1:0]            stage_valid;
        logic [STAGE_DEPTH-1:0]            stage_seq;
        logic [STAGE_DEPTH-1:0][3:0][15:0] stage_nb;
        logic [STAGE_DEPTH-1:0][2:0]       stage_step;
        logic [STAGE_DEPTH-1:0]            stage_first;
        logic [STAGE_DEPTH-1:0]            stage_last;
        logic [STAGE_DEPTH-1:0]            stage_frame;
        logic [STAGE_DEPTH-1:0][1:0]       stage_bank;
        logic [STAGE_DEPTH-1:0][7:0]       stage_addr;
        logic [STAGE_DEPTH-1:0][1:0]       stage_pos;
        logic [STAGE_BITS-1:0]             head_ptr;
        logic [STAGE_BITS-1:0]             head_after;
        logic [STAGE_BITS-1:0]             write_ptr;
        logic [STAGE_BITS-1:0]             write_after;
        logic [STAGE_BITS-1:0]             issue_ptr;

        logic       stage_free;
        logic       write_blocked;
        logic       nb_next;
        logic [2:0] nb_written;
        logic       nb_ready_q;
        logic       gather_go;
        logic       gather_done;
        logic       gather_take;

        assign head_after = head_ptr + STAGE_BITS'(1);
        assign write_after = write_ptr + STAGE_BITS'(1);
        assign stage_free = !stage_valid[write_ptr] && !write_blocked;
        assign nb_next = (gather_seq != out_seq);

        // The neighbour being read sits in gather_sel, a registered copy, so that the cache
        // multiplexer and the readiness check start at flip-flops.
        assign gather_upcoming = gather_nb[gather_count + 2'd1];

        assign nb_written[0] = in_cache(gather_sel.zero, {gather_sel.fill, gather_sel.word},
                                        nb_next, written_next, written_place);
        assign nb_written[1] = in_cache(gather_upcoming.zero,
                                        {gather_upcoming.fill, gather_upcoming.word},
                                        nb_next, written_next, written_place);
        assign nb_written[2] = point_placed
                            && in_cache(point_place[0].zero, {point_place[0].fill, point_place[0].word},
                                        point_seq != out_seq, written_next, written_place);

        // Readiness of the neighbour that will be first next cycle is registered, against
        // this cycle's written position, so that the gather enables start at flip-flops.
        always_ff @(posedge clk) begin
            if (rst) begin
                nb_ready_q <= 1'b0;
            end else if (gather_take) begin
                nb_ready_q <= nb_written[2];
            end else if (gather_go) begin
                nb_ready_q <= nb_written[1];
            end else begin
                nb_ready_q <= nb_written[0];
            end
        end

        assign gather_go = gather_valid && stage_free && nb_ready_q;
        assign gather_done = gather_go && (gather_count == 2'd3);
        assign gather_take = point_valid && point_placed && (!gather_valid || gather_done);
        assign point_take = walk_ready && !point_valid;
        assign cache_sel[lane] = gather_sel.half
                               ? {gather_sel.unit, gather_sel.word, gather_sel.pos[1]}
                               : {gather_sel.unit, gather_sel.word[1:0], gather_sel.pos};

        always_ff @(posedge clk) begin
            if (rst) begin
                walk_seq <= 1'b0;
                walk_step <= 3'd0;
                walk_x <= 6'(8 * lane);
                walk_y <= 6'd0;
                point_valid <= 1'b0;
                point_sized <= 1'b0;
                point_placed <= 1'b0;
                gather_valid <= 1'b0;
                gather_count <= '0;
            end else begin
                point_sized <= point_valid && !gather_take;
                point_placed <= point_sized && !gather_take;
                if (point_take) begin
                    walk_seq <= next_walk_seq;
                    walk_step <= next_step;
                    walk_x <= next_x;
                    walk_y <= next_y;
                end
                if (point_take) begin
                    point_valid <= 1'b1;
                end else if (gather_take) begin
                    point_valid <= 1'b0;
                end
                if (gather_take) begin
                    gather_valid <= 1'b1;
                end else if (gather_done) begin
                    gather_valid <= 1'b0;
                end
                if (gather_go) begin
                    gather_count <= gather_count + 2'd1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (point_take) begin
                point_seq <= walk_seq;
                point_step <= walk_step;
                point_x <= walk_x;
                point_y <= walk_y;
                point_first <= walk_first;
                point_last <= walk_last;
                point_frame <= tile_frame_q[walk_seq];
                for (int index = 0; index < 4; index++) begin
                    point_nb[index] <= walk_nb[gather_slot(walk_step, 2'(index))];
                end
                point_window <= keep_window(walk_step, walk_x, walk_y);
            end
            if (!point_sized) begin
                for (int index = 0; index < 4; index++) begin
                    point_unit[index] <= row_unit(point_step, point_nb[index].y, point_nb[index].half_x[4]);
                end
            end
            if (!point_placed) begin
                for (int index = 0; index < 4; index++) begin
                    point_place[index] <= locate(point_step, point_nb[index], ring_place(point_unit[index]));
                end
            end
        end

        always_ff @(posedge clk) begin
            if (gather_take) begin
                gather_seq <= point_seq;
                gather_step <= point_step;
                gather_first <= point_first;
                gather_last <= point_last;
                gather_frame <= point_frame;
                gather_bank <= {point_y[0], point_x[0]};
                gather_addr <= {point_y[5:1], point_x[5:3]};
                gather_pos <= point_x[2:1];
                gather_window <= point_window;
                gather_nb <= point_place;
                gather_sel <= point_place[0];
            end else if (gather_go) begin
                gather_sel <= gather_upcoming;
            end
        end

        // Gather one neighbour a cycle into the staging entry. Each neighbour place of each
        // entry has its own clock gate, opened only in the cycle that it is written, so the
        // staging values need no hold multiplexers.
        logic [1:0]  gather_target;
        logic [15:0] gather_value;

        assign gather_target = gather_slot(gather_step, gather_count);
        assign gather_value = gather_sel.zero ? 16'd0 : cache_pix[lane];

        // Row-cache read check: a neighbour taken from the cache names one of
        // its pixels, since the select has room for 512 and the cache reads x
        // beyond them. Defining ROW_CACHE_READ_LIMIT lowers the limit in
        // simulation, to show that the check fires.
        always_ff @(posedge clk) begin
            if (!rst && gather_go && !gather_sel.zero) begin
                assert (int'(cache_sel[lane]) < CACHE_READ_LIMIT);
            end
        end

        for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_entry
            for (genvar place = 0; place < 4; place++) begin : g_place
                logic        nb_en;
                logic        nb_clk;
                logic [15:0] nb_q;

                assign nb_en = gather_go && (write_ptr == STAGE_BITS'(entry))
                            && (gather_target == 2'(place));

                clk_gate u_gate (
                    .clk     (clk),
                    .en      (nb_en),
                    .test_en (scan_en),
                    .gclk    (nb_clk)
                );

                always_ff @(posedge nb_clk) begin
                    nb_q <= gather_value;
                end

                assign stage_nb[entry][place] = nb_q;
            end
        end

        always_ff @(posedge clk) begin
            if (gather_done) begin
                stage_bank[write_ptr] <= gather_bank;
                stage_addr[write_ptr] <= gather_addr;
                stage_pos[write_ptr] <= gather_pos;
            end
        end

        // The entry granted in cycle t is read by the crossbar in cycle t+1, so the gather may
        // not write it in that cycle (write_blocked) and refills it from t+2. Its flags are
        // reset so that the lane never sees an unknown flag.
        always_ff @(posedge clk) begin
            if (rst) begin
                stage_valid <= '0;
                stage_seq <= '0;
                stage_step <= '0;
                stage_first <= '0;
                stage_last <= '0;
                stage_frame <= '0;
                head_ptr <= '0;
                write_ptr <= '0;
                issue_ptr <= '0;
                write_blocked <= 1'b0;
                grant_seq[lane] <= 1'b0;
            end else begin
                write_blocked <= rd_gnt[lane] && (head_ptr == (gather_done ? write_after : write_ptr));
                if (gather_done) begin
                    stage_valid[write_ptr] <= 1'b1;
                    stage_seq[write_ptr] <= gather_seq;
                    stage_step[write_ptr] <= gather_step;
                    stage_first[write_ptr] <= gather_first;
                    stage_last[write_ptr] <= gather_last;
                    stage_frame[write_ptr] <= gather_frame;
                    write_ptr <= write_after;
                end
                if (rd_gnt[lane]) begin
                    stage_valid[head_ptr] <= 1'b0;
                    head_ptr <= head_after;
                    issue_ptr <= head_ptr;
                    if (stage_last[head_ptr]) begin
                        grant_seq[lane] <= !grant_seq[lane];
                    end
                end
            end
        end

        // Keep limits of the lane's oldest pixel not yet gathered. With neither a gather nor a
        // pixel in hand the lane waits for a tile, whose first pixel keeps all half rows.
        localparam logic [24:0] KEEP_START = {9'd20, 11'd272, 5'd0};

        logic        keep_seq;
        logic [24:0] keep_window_q;

        always_ff @(posedge clk) begin
            if (rst) begin
                keep_seq <= 1'b0;
                keep_window_q <= KEEP_START;
            end else if (gather_valid) begin
                keep_seq <= gather_seq;
                keep_window_q <= gather_window;
            end else if (point_valid) begin
                keep_seq <= point_seq;
                keep_window_q <= point_window;
            end else begin
                keep_seq <= walk_seq;
                keep_window_q <= KEEP_START;
            end
        end

        assign keep_next[lane] = (keep_seq != out_seq);
        assign keep_end[lane] = keep_window_q[24:16];
        assign keep_full[lane] = keep_window_q[15:5];
        assign keep_wrap[lane] = keep_window_q[4:0];

        // The head's flags and bank are registered copies of the entry that will be the head
        // after this cycle, because the lanes' requests and the bank arbitration start from
        // them. Both candidates come from flip-flops and the grant picks one at the end.
        logic [STAGE_DEPTH-1:0] entry_valid_next;
        logic [STAGE_DEPTH-1:0] entry_filled;
        logic                   stay_valid;
        logic                   move_valid;
        logic                   head_valid_q;
        logic                   head_seq_q;
        logic                   head_first_q;
        logic                   head_frame_q;
        logic [1:0]             head_bank_q;

        always_comb begin
            for (int entry = 0; entry < STAGE_DEPTH; entry++) begin
                entry_filled[entry] = gather_done && (write_ptr == STAGE_BITS'(entry));
                entry_valid_next[entry] = stage_valid[entry] || entry_filled[entry];
            end
        end

        assign stay_valid = entry_valid_next[head_ptr];
        assign move_valid = entry_valid_next[head_after];

        always_ff @(posedge clk) begin
            if (rst) begin
                head_valid_q <= 1'b0;
                head_seq_q <= 1'b0;
                head_first_q <= 1'b0;
                head_frame_q <= 1'b0;
                head_bank_q <= '0;
            end else if (rd_gnt[lane]) begin
                head_valid_q <= move_valid;
                head_seq_q <= entry_filled[head_after] ? gather_seq : stage_seq[head_after];
                head_first_q <= entry_filled[head_after] ? gather_first : stage_first[head_after];
                head_frame_q <= entry_filled[head_after] ? gather_frame : stage_frame[head_after];
                head_bank_q <= entry_filled[head_after] ? gather_bank : stage_bank[head_after];
            end else begin
                head_valid_q <= stay_valid;
                head_seq_q <= entry_filled[head_ptr] ? gather_seq : stage_seq[head_ptr];
                head_first_q <= entry_filled[head_ptr] ? gather_first : stage_first[head_ptr];
                head_frame_q <= entry_filled[head_ptr] ? gather_frame : stage_frame[head_ptr];
                head_bank_q <= entry_filled[head_ptr] ? gather_bank : stage_bank[head_ptr];
            end
        end

        // head and issued pixel
        assign head_valid[lane] = head_valid_q;
        assign head_next[lane] = (head_seq_q != out_seq);
        assign head_first[lane] = head_first_q;
        assign head_frame[lane] = head_frame_q;
        assign head_bank[lane] = head_bank_q;
        assign head_addr[lane] = stage_addr[head_ptr];
        assign head_pos[lane] = stage_pos[head_ptr];

        assign issue_nb[lane] = stage_nb[issue_ptr];
        assign issue_step[lane] = stage_step[issue_ptr];
        assign issue_first[lane] = stage_first[issue_ptr];
        assign issue_last[lane] = stage_last[issue_ptr];
        assign issue_frame[lane] = stage_frame[issue_ptr];

        // a lane leaves a tile only while that tile is the oldest
        always_ff @(posedge clk) begin
            if (!rst && point_take && walk_last) begin
                assert (walk_seq == out_seq);
            end
        end
    end

    // protocol checks
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(tile_valid && tile_live[in_seq]));
            assert (!(tile_valid && !slot_free[tile_slot]));
            assert (!(fill_gnt && !fill_req));
        end
    end

endmodule
