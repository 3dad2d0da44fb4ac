module cov_walker #(
    parameter int TILE_ROWS = 12
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             rec_valid,
    output logic             rec_ready,
    input  logic [1:0]       rec_kind,
    input  logic [63:0]      rec_data,

    output logic [1:0]       upd_valid,
    input  logic [1:0]       upd_ready,
    output logic [1:0]       upd_bank,
    output logic [1:0][3:0]  upd_row,
    output logic [1:0][3:0]  upd_pair,
    output logic [1:0][15:0] upd_cur,
    output logic [1:0][15:0] upd_prev,
    output logic [1:0][7:0]  upd_index,
    output logic [1:0]       upd_dir,

    input  logic [1:0]       mask_idle,
    output logic             mask_we,
    output logic [7:0]       mask_addr,
    output logic [15:0]      mask_wdata,

    output logic             lc_valid,
    output logic             lc_bank,
    output logic [3:0]       lc_row,
    output logic [15:0]      lc_mask,
    output logic             lc_dir,

    output logic             seq_valid,
    input  logic             seq_ready,
    output logic             seq_kind,
    output logic [31:0]      seq_data,

    input  logic [1:0]       bank_ready
);

    localparam int QUEUE_DEPTH = 8;
    localparam int INDEX_W = $clog2(QUEUE_DEPTH);
    localparam int PTR_W = INDEX_W + 1;
    localparam logic [7:0] LAST_SUBSCANLINE = 8'(16 * TILE_ROWS - 1);

    localparam logic [1:0] KIND_EDGE = 2'd0;
    localparam logic [1:0] KIND_CLOSE = 2'd1;
    localparam logic [1:0] KIND_MASK = 2'd2;
    localparam logic [1:0] KIND_STATUS = 2'd3;

    // record intake
    logic             take;
    logic             rec_is_seq;
    logic             bypass;
    logic             bank;
    logic             seq_free;

    logic             s1_valid;
    logic [1:0]       s1_kind;
    logic [61:0]      s1_data;
    logic             s1_bank;
    logic [26:0]      s1_low_part;
    logic [26:0]      s1_high_part;
    logic             s1_move;

    logic [PTR_W-1:0] q_head;
    logic [PTR_W-1:0] q_tail;
    logic [PTR_W-1:0] q_count;
    logic             q_full;
    logic             q_empty;

    assign q_count = q_tail - q_head;
    assign q_full = (q_count == PTR_W'(QUEUE_DEPTH));
    assign q_empty = (q_count == '0);

    assign seq_free = !seq_valid || seq_ready;
    assign rec_ready = !s1_valid || !q_full;
    assign take = rec_valid && rec_ready;
    assign rec_is_seq = (rec_kind == KIND_CLOSE) || (rec_kind == KIND_STATUS);

    // a close or status record with nothing ahead of it goes straight to the sequencer
    assign bypass = take && rec_is_seq && !s1_valid && q_empty && seq_free;
    assign s1_move = s1_valid && !q_full;

    logic signed [24:0] rec_dxdy;
    logic [3:0]         rec_first;

    assign rec_dxdy = rec_data[24:0];
    assign rec_first = rec_data[56:53];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank <= 1'b0;
        end else if (take && rec_kind == KIND_CLOSE) begin
            bank <= !bank;
        end
    end

    // setup stage: offset of the first row's subscanline 0 in two halves
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_kind <= '0;
            s1_data <= '0;
            s1_bank <= 1'b0;
            s1_low_part <= '0;
            s1_high_part <= '0;
        end else if (take && !bypass) begin
            s1_valid <= 1'b1;
            s1_kind <= rec_kind;
            s1_data <= rec_data[61:0];
            s1_bank <= bank;
            s1_low_part <= (rec_first[0] ? 27'(rec_dxdy) : 27'sd0) + (rec_first[1] ? 27'(rec_dxdy) * 27'sd2 : 27'sd0);
            s1_high_part <= (rec_first[2] ? 27'(rec_dxdy) : 27'sd0) + (rec_first[3] ? 27'(rec_dxdy) * 27'sd2 : 27'sd0);
        end else if (s1_move) begin
            s1_valid <= 1'b0;
        end
    end

    logic signed [33:0] s1_start;
    logic [7:0]         s1_first;
    logic [7:0]         s1_last;
    logic [7:0]         s1_last_clipped;
    logic               s1_rows;

    assign s1_first = s1_data[60:53];
    assign s1_last = s1_data[52:45];
    if (TILE_ROWS < 16) begin : g_clip
        assign s1_last_clipped = (s1_last > LAST_SUBSCANLINE) ? LAST_SUBSCANLINE : s1_last;
    end else begin : g_no_clip
        assign s1_last_clipped = s1_last;
    end
    assign s1_rows = (s1_first <= s1_last_clipped);
    assign s1_start = {{2{s1_data[44]}}, s1_data[44:25], 12'd0} - 34'(signed'(s1_low_part)) - 34'(signed'({s1_high_part, 2'd0}));

    // edge queue, also carrying close, status and mask-write markers in stream order
    logic [1:0]         q_kind [QUEUE_DEPTH];
    logic               q_rows [QUEUE_DEPTH];
    logic [33:0]        q_start [QUEUE_DEPTH];
    logic [24:0]        q_dxdy [QUEUE_DEPTH];
    logic [3:0]         q_row_first [QUEUE_DEPTH];
    logic [3:0]         q_row_last [QUEUE_DEPTH];
    logic [3:0]         q_sub_first [QUEUE_DEPTH];
    logic [3:0]         q_sub_last [QUEUE_DEPTH];
    logic               q_dir [QUEUE_DEPTH];
    logic               q_bank [QUEUE_DEPTH];
    logic               q_flag [QUEUE_DEPTH];

    logic [PTR_W-1:0]   oldest [2];
    logic [INDEX_W-1:0] head_index;
    logic [1:0]         head_kind;
    logic               head_is_seq;
    logic               head_to_seq;
    logic               head_mask_write;
    logic               head_passed;
    logic               head_free;

    assign head_index = q_head[INDEX_W-1:0];
    assign head_kind = q_kind[head_index];
    assign head_is_seq = (head_kind == KIND_CLOSE) || (head_kind == KIND_STATUS);
    assign head_passed = (oldest[0] != q_head) && (oldest[1] != q_head);
    assign head_to_seq = !q_empty && head_is_seq && !q_flag[head_index] && seq_free;

    // both walkers stand at the write, so every earlier update has left and no update goes out with it
    assign head_mask_write = !q_empty && (head_kind == KIND_MASK) && !q_flag[head_index]
        && (oldest[0] == q_head) && (oldest[1] == q_head) && (&mask_idle);
    assign head_free = !q_empty && head_passed && (!head_is_seq || q_flag[head_index] || head_to_seq);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_head <= '0;
            q_tail <= '0;
        end else begin
            if (s1_move) begin
                q_tail <= q_tail + 1'b1;
            end
            if (head_free) begin
                q_head <= q_head + 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                q_kind[i] <= '0;
                q_rows[i] <= 1'b0;
                q_start[i] <= '0;
                q_dxdy[i] <= '0;
                q_row_first[i] <= '0;
                q_row_last[i] <= '0;
                q_sub_first[i] <= '0;
                q_sub_last[i] <= '0;
                q_dir[i] <= 1'b0;
                q_bank[i] <= 1'b0;
            end
        end else if (s1_move) begin
            q_kind[q_tail[INDEX_W-1:0]] <= s1_kind;
            q_rows[q_tail[INDEX_W-1:0]] <= s1_rows;
            q_start[q_tail[INDEX_W-1:0]] <= (s1_kind == KIND_EDGE) ? s1_start : {2'd0, s1_data[31:0]};
            q_dxdy[q_tail[INDEX_W-1:0]] <= s1_data[24:0];
            q_row_first[q_tail[INDEX_W-1:0]] <= s1_first[7:4];
            q_row_last[q_tail[INDEX_W-1:0]] <= s1_last_clipped[7:4];
            q_sub_first[q_tail[INDEX_W-1:0]] <= s1_first[3:0];
            q_sub_last[q_tail[INDEX_W-1:0]] <= s1_last_clipped[3:0];
            q_dir[q_tail[INDEX_W-1:0]] <= s1_data[61];
            q_bank[q_tail[INDEX_W-1:0]] <= s1_bank;
        end
    end

    // marker flag: sent to the sequencer, or mask entry written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                q_flag[i] <= 1'b0;
            end
        end else begin
            if (head_to_seq || head_mask_write) begin
                q_flag[head_index] <= 1'b1;
            end
            if (s1_move) begin
                q_flag[q_tail[INDEX_W-1:0]] <= 1'b0;
            end
        end
    end

    // sequencer channel
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_valid <= 1'b0;
            seq_kind <= 1'b0;
            seq_data <= '0;
        end else if (bypass) begin
            seq_valid <= 1'b1;
            seq_kind <= (rec_kind == KIND_STATUS);
            seq_data <= rec_data[31:0];
        end else if (head_to_seq) begin
            seq_valid <= 1'b1;
            seq_kind <= (head_kind == KIND_STATUS);
            seq_data <= q_start[head_index][31:0];
        end else if (seq_ready) begin
            seq_valid <= 1'b0;
        end
    end

    // mask table write, in two register stages
    // the first stage loads from registers that the reset clears asynchronously, so at the edge where a reset
    // arrives it can take any mix of two writes. The macros take the second stage, which loads only from the
    // first and whose enable clears synchronously, so a reset leaves it with the write in flight or none.
    // The first stage has no reset, because no head entry can be written while rst_n is low
    logic        table_we;
    logic [7:0]  table_addr;
    logic [15:0] table_wdata;

    always_ff @(posedge clk) begin
        table_we <= head_mask_write;
    end

    always_ff @(posedge clk) begin
        if (head_mask_write) begin
            table_addr <= q_start[head_index][23:16];
            table_wdata <= q_start[head_index][15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mask_we <= 1'b0;
        end else begin
            mask_we <= table_we;
        end
    end

    always_ff @(posedge clk) begin
        if (table_we) begin
            mask_addr <= table_addr;
            mask_wdata <= table_wdata;
        end
    end

    // column walkers, lane 0 even and lane 1 odd
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane

        // fetch
        logic [PTR_W-1:0]   fetch_ptr;
        logic [INDEX_W-1:0] fetch_index;
        logic               fetch_avail;
        logic [1:0]         fetch_kind;
        logic               fetch_edge;
        logic               fetch_pass;
        logic               fetch_load;
        logic [PTR_W-1:0]   closes_held;
        logic               close_blocked;

        assign fetch_index = fetch_ptr[INDEX_W-1:0];
        assign fetch_avail = (fetch_ptr != q_tail);
        assign fetch_kind = q_kind[fetch_index];
        assign fetch_edge = fetch_avail && (fetch_kind == KIND_EDGE) && q_rows[fetch_index];
        assign fetch_pass = fetch_avail && (((fetch_kind == KIND_EDGE) && !q_rows[fetch_index])
            || ((fetch_kind == KIND_CLOSE) && !close_blocked) || (fetch_kind == KIND_STATUS)
            || ((fetch_kind == KIND_MASK) && q_flag[fetch_index]));

        // A walker passes a close only after the sequencer has taken every earlier close. bank_ready names a
        // bank, not a tile, so an update of the tile after next would otherwise find its bank still ready for
        // the earlier tile and land in the buffer that is about to resolve.
        assign close_blocked = (closes_held != '0) || (seq_valid && !seq_kind);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                closes_held <= '0;
            end else begin
                closes_held <= closes_held + PTR_W'(fetch_pass && (fetch_kind == KIND_CLOSE))
                    - PTR_W'(head_free && (head_kind == KIND_CLOSE));
            end
        end

        // row stepper: exact crossing at subscanline 8 of the row, and the slope in whole pixels per row
        logic                     f_valid;
        logic signed [33:0]       f_middle;
        logic signed [24:0]       f_dxdy;
        logic signed [9:0]        f_slope;
        logic [3:0]               f_row;
        logic [3:0]               f_row_last;
        logic [3:0]               f_sub_first;
        logic [3:0]               f_sub_last;
        logic                     f_first;
        logic                     f_dir;
        logic                     f_bank;
        logic [PTR_W-1:0]         f_entry;
        logic [3:0]               f_slope_index;
        logic                     f_last;
        logic                     f_emit;

        logic                     g_valid;
        logic                     g_leave;

        assign f_last = (f_row == f_row_last);
        assign f_emit = f_valid && (!g_valid || g_leave);
        assign fetch_load = fetch_edge && (!f_valid || (f_emit && f_last));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                fetch_ptr <= '0;
            end else if (fetch_load || fetch_pass) begin
                fetch_ptr <= fetch_ptr + 1'b1;
            end
        end

        logic signed [24:0] load_dxdy;
        logic signed [33:0] load_start;

        assign load_dxdy = q_dxdy[fetch_index];
        assign load_start = q_start[fetch_index];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                f_valid <= 1'b0;
                f_middle <= '0;
                f_dxdy <= '0;
                f_slope <= '0;
                f_row <= '0;
                f_row_last <= '0;
                f_sub_first <= '0;
                f_sub_last <= '0;
                f_first <= 1'b0;
                f_dir <= 1'b0;
                f_bank <= 1'b0;
                f_entry <= '0;
                f_slope_index <= '0;
            end else if (fetch_load) begin
                f_valid <= 1'b1;
                f_middle <= load_start + 34'(load_dxdy) * 34'sd8;
                f_dxdy <= load_dxdy;
                f_slope <= 10'((26'(load_dxdy) + 26'sd32768) >>> 16);
                f_row <= q_row_first[fetch_index];
                f_row_last <= q_row_last[fetch_index];
                f_sub_first <= q_sub_first[fetch_index];
                f_sub_last <= q_sub_last[fetch_index];
                f_first <= 1'b1;
                f_dir <= q_dir[fetch_index];
                f_bank <= q_bank[fetch_index];
                f_entry <= fetch_ptr;
                f_slope_index <= load_dxdy[19:16] + {3'd0, load_dxdy[15]};
            end else if (f_emit) begin
                if (f_last) begin
                    f_valid <= 1'b0;
                end else begin
                    f_middle <= f_middle + 34'(f_dxdy) * 34'sd16;
                    f_row <= f_row + 4'd1;
                    f_first <= 1'b0;
                end
            end
        end

        // columns of the row's 16 subscanlines
        logic [3:0]  cover_low;
        logic [3:0]  cover_high;
        logic [15:0] row_cover;
        logic [15:0] row_valid;
        logic [15:0] row_cur;
        logic [15:0] row_negative;
        logic [3:0]  row_pair [16];

        assign cover_low = f_first ? f_sub_first : 4'd0;
        assign cover_high = f_last ? f_sub_last : 4'd15;
        assign row_cover = (16'hffff << cover_low) & (16'hffff >> (4'd15 - cover_high));

        // representative line of the row, in 1/32 pixel: through floor(16 x) / 16 + 1/32 at
        // subscanline 8, so that its fractions are exactly those of the row's mask-table entry
        logic signed [18:0] middle_point;

        assign middle_point = {f_middle[33:16], 1'b1};

        for (genvar s = 0; s < 16; s++) begin : g_sub
            logic signed [13:0] column;
            logic signed [19:0] crossing;
            logic               in_range;

            assign crossing = 20'(middle_point) + 20'(f_slope) * 20'(2 * (s - 8));
            assign column = 14'(crossing >>> 5);

            assign row_negative[s] = column[13];

            // the even lane drops column 31, whose crossing belongs to pixel 31 or 32
            if (lane == 0) begin : g_even
                assign in_range = !row_negative[s] && (column[12:5] == '0) && (column[4:0] != 5'd31);
                assign row_pair[s] = column[4:1] + {3'd0, column[0]};
            end else begin : g_odd
                assign in_range = !row_negative[s] && (column[12:5] == '0);
                assign row_pair[s] = column[4:1];
            end

            assign row_valid[s] = row_cover[s] && in_range;
            assign row_cur[s] = (column[0] == 1'(lane));
        end

        // row register
        logic             g_bank;
        logic             g_dir;
        logic [3:0]       g_row;
        logic [7:0]       g_index;
        logic [15:0]      g_valid_mask;
        logic             g_empty;
        logic [15:0]      g_cur;
        logic [3:0]       g_pair [16];
        logic [PTR_W-1:0] g_entry;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                g_valid <= 1'b0;
                g_bank <= 1'b0;
                g_dir <= 1'b0;
                g_row <= '0;
                g_index <= '0;
                g_valid_mask <= '0;
                g_empty <= 1'b0;
                g_cur <= '0;
                for (int s = 0; s < 16; s++) begin
                    g_pair[s] <= '0;
                end
                g_entry <= '0;
            end else if (f_emit) begin
                g_valid <= 1'b1;
                g_bank <= f_bank;
                g_dir <= f_dir;
                g_row <= f_row;
                g_index <= {f_slope_index, f_middle[19:16]};
                g_valid_mask <= row_valid;
                g_empty <= (row_valid == '0);
                g_cur <= row_cur;
                g_pair <= row_pair;
                g_entry <= f_entry;
            end else if (g_leave) begin
                g_valid <= 1'b0;
            end
        end

        // runs of one pair index in the row
        logic [15:0] run_start;
        logic [4:0]  run_count;

        always_comb begin
            run_count = '0;
            for (int s = 0; s < 16; s++) begin
                if (s == 0) begin
                    run_start[s] = g_valid_mask[s];
                end else begin
                    run_start[s] = g_valid_mask[s] && (!g_valid_mask[s - 1] || (g_pair[s] != g_pair[s - 1]));
                end
                run_count = run_count + {4'd0, run_start[s]};
            end
        end

        // walker: one pixel per cycle from the current row
        logic             w_valid;
        logic [15:0]      w_remaining;
        logic [3:0]       w_pair [16];
        logic [15:0]      w_cur;
        logic [4:0]       w_runs;
        logic [3:0]       w_row;
        logic [7:0]       w_index;
        logic             w_bank;
        logic             w_dir;
        logic [PTR_W-1:0] w_entry;

        logic             g_take;
        logic             out_free;
        logic             w_go;
        logic             w_emit;
        logic             w_done;
        logic [15:0]      first_one;
        logic [3:0]       first_pair;
        logic [15:0]      run_mask;
        logic [PTR_W-1:0] o_entry;

        assign out_free = !upd_valid[lane] || upd_ready[lane];
        assign w_go = out_free && bank_ready[w_bank];
        assign w_emit = w_valid && w_go;
        assign w_done = w_emit && (w_runs == 5'd1);
        // a row with nothing for this lane leaves without entering the walker
        assign g_take = g_valid && !g_empty && (!w_valid || w_done) && bank_ready[g_bank];
        assign g_leave = g_take || (g_valid && g_empty && bank_ready[g_bank]);

        assign first_one = w_remaining & (~w_remaining + 16'd1);

        always_comb begin
            first_pair = '0;
            for (int s = 0; s < 16; s++) begin
                first_pair = first_pair | (first_one[s] ? w_pair[s] : 4'd0);
            end
            for (int s = 0; s < 16; s++) begin
                run_mask[s] = w_remaining[s] && (w_pair[s] == first_pair);
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                w_valid <= 1'b0;
                w_remaining <= '0;
                for (int s = 0; s < 16; s++) begin
                    w_pair[s] <= '0;
                end
                w_cur <= '0;
                w_runs <= '0;
                w_row <= '0;
                w_index <= '0;
                w_bank <= 1'b0;
                w_dir <= 1'b0;
                w_entry <= '0;
            end else if (g_take) begin
                w_valid <= 1'b1;
                w_remaining <= g_valid_mask;
                w_pair <= g_pair;
                w_cur <= g_cur;
                w_runs <= run_count;
                w_row <= g_row;
                w_index <= g_index;
                w_bank <= g_bank;
                w_dir <= g_dir;
                w_entry <= g_entry;
            end else begin
                if (w_done) begin
                    w_valid <= 1'b0;
                end
                if (w_emit) begin
                    w_remaining <= w_remaining & ~run_mask;
                    w_runs <= w_runs - 5'd1;
                end
            end
        end

        // update register toward the lane
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                upd_valid[lane] <= 1'b0;
                upd_bank[lane] <= 1'b0;
                upd_row[lane] <= '0;
                upd_pair[lane] <= '0;
                upd_cur[lane] <= '0;
                upd_prev[lane] <= '0;
                upd_index[lane] <= '0;
                upd_dir[lane] <= 1'b0;
                o_entry <= '0;
            end else if (w_emit) begin
                upd_valid[lane] <= 1'b1;
                upd_bank[lane] <= w_bank;
                upd_row[lane] <= w_row;
                upd_pair[lane] <= first_pair;
                upd_cur[lane] <= run_mask & w_cur;
                upd_prev[lane] <= run_mask & ~w_cur;
                upd_index[lane] <= w_index;
                upd_dir[lane] <= w_dir;
                o_entry <= w_entry;
            end else if (upd_ready[lane]) begin
                upd_valid[lane] <= 1'b0;
            end
        end

        // left cover rides with the even walker, one row change as each row leaves the row register
        logic             l_valid;
        logic [PTR_W-1:0] l_entry;

        if (lane == 0) begin : g_left_cover
            logic [15:0] g_left;

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    g_left <= '0;
                end else if (f_emit) begin
                    g_left <= row_cover & row_negative;
                end
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    lc_valid <= 1'b0;
                    lc_bank <= 1'b0;
                    lc_row <= '0;
                    lc_mask <= '0;
                    lc_dir <= 1'b0;
                    l_entry <= '0;
                end else begin
                    lc_valid <= g_leave && (g_left != '0);
                    if (g_leave) begin
                        lc_bank <= g_bank;
                        lc_row <= g_row;
                        lc_mask <= g_left;
                        lc_dir <= g_dir;
                        l_entry <= g_entry;
                    end
                end
            end
            assign l_valid = lc_valid;
        end else begin : g_no_left_cover
            assign l_valid = 1'b0;
            assign l_entry = '0;
        end

        // oldest queue entry this walker still holds
        always_comb begin
            if (upd_valid[lane]) begin
                oldest[lane] = o_entry;
            end else if (w_valid) begin
                oldest[lane] = w_entry;
            end else if (l_valid) begin
                oldest[lane] = l_entry;
            end else if (g_valid) begin
                oldest[lane] = g_entry;
            end else if (f_valid) begin
                oldest[lane] = f_entry;
            end else begin
                oldest[lane] = fetch_ptr;
            end
        end

        walker_row_not_empty: assert property (@(posedge clk) !w_valid || (w_runs != 5'd0));
        no_empty_update: assert property (@(posedge clk) !upd_valid[lane] || (upd_cur[lane] != '0) || (upd_prev[lane] != '0));
        no_update_unready_bank: assert property (@(posedge clk) !upd_valid[lane] || bank_ready[upd_bank[lane]]);
        no_update_with_mask_write: assert property (@(posedge clk) !(upd_valid[lane] && mask_we));
        even_pixel_zero_has_no_prev: assert property (@(posedge clk) !(lane == 0 && upd_valid[lane] && upd_pair[lane] == 4'd0 && upd_prev[lane] != '0));
    end

    edge_record_type: assert property (@(posedge clk) !(rec_valid && rec_kind == KIND_EDGE && rec_data[63:62] != 2'd0));
    no_left_cover_unready_bank: assert property (@(posedge clk) !lc_valid || bank_ready[lc_bank]);

endmodule
