module mutant_98_resolve #(
    parameter int TILE_ROWS = 12,
    parameter bit EVERY_CYCLE = 0,
    parameter bit DATA_FREE = 0
) (
    input logic             clk,
    input logic             rst_n,
    input logic             tile_start,
    input logic             start_bank,
    input logic             start_fill,
    input logic [15:0]      start_origin,
    input logic             status_request,
    input logic [3:0][31:0] even_data,
    input logic [3:0][31:0] odd_data,
    input logic [1:0][95:0] lc_rd_data,
    input logic [31:0]      status_word,
    input logic             cov_tready
);

    // one copy of the outputs for the design (0) and the mutant (1)
    logic [1:0]            tile_ready;
    logic [1:0]            tile_done;
    logic [1:0]            tile_done_bank;
    logic [1:0]            status_accept;
    logic [1:0]            res_read;
    logic [1:0]            res_bank;
    logic [1:0][7:0]       res_addr;
    logic [1:0]            lc_rd_en;
    logic [1:0]            lc_rd_bank;
    logic [1:0][3:0]       lc_rd_row;
    logic [1:0]            lc_clr;
    logic [1:0]            status_taken;
    logic [1:0]            cov_tvalid;
    logic [1:0][31:0]      cov_tdata;
    logic [1:0]            cov_tlast;
    logic [1:0]            cov_tuser;

    logic [1:0]            credit_return;
    logic [1:0]            beat_valid;
    logic [1:0]            beat_status;
    logic [1:0]            beat_last;
    logic [1:0][15:0]      beat_origin;
    logic [1:0][1:0][3:0]  pop_even;
    logic [1:0][1:0][3:0]  pop_odd;

    // design
    cov_resolve #(.TILE_ROWS(TILE_ROWS)) design_resolve (
        .clk            (clk),
        .rst_n          (rst_n),
        .tile_start     (tile_start),
        .start_bank     (start_bank),
        .start_fill     (start_fill),
        .start_origin   (start_origin),
        .tile_ready     (tile_ready[0]),
        .tile_done      (tile_done[0]),
        .tile_done_bank (tile_done_bank[0]),
        .status_request (status_request),
        .status_accept  (status_accept[0]),
        .credit_return  (credit_return[0]),
        .res_read       (res_read[0]),
        .res_bank       (res_bank[0]),
        .res_addr       (res_addr[0]),
        .even_data      (even_data),
        .odd_data       (odd_data),
        .lc_rd_en       (lc_rd_en[0]),
        .lc_rd_bank     (lc_rd_bank[0]),
        .lc_rd_row      (lc_rd_row[0]),
        .lc_clr         (lc_clr[0]),
        .lc_rd_data     (lc_rd_data[0]),
        .beat_valid     (beat_valid[0]),
        .beat_status    (beat_status[0]),
        .beat_last      (beat_last[0]),
        .beat_origin    (beat_origin[0]),
        .pop_even       (pop_even[0]),
        .pop_odd        (pop_odd[0])
    );

    cov_egress design_egress (
        .clk           (clk),
        .rst_n         (rst_n),
        .beat_valid    (beat_valid[0]),
        .beat_status   (beat_status[0]),
        .beat_last     (beat_last[0]),
        .beat_origin   (beat_origin[0]),
        .pop_even      (pop_even[0]),
        .pop_odd       (pop_odd[0]),
        .status_word   (status_word),
        .status_taken  (status_taken[0]),
        .credit_return (credit_return[0]),
        .cov_tvalid    (cov_tvalid[0]),
        .cov_tready    (cov_tready),
        .cov_tdata     (cov_tdata[0]),
        .cov_tlast     (cov_tlast[0]),
        .cov_tuser     (cov_tuser[0])
    );

    // mutant
    cov_resolve_mutant #(.TILE_ROWS(TILE_ROWS)) mutant_resolve (
        .clk            (clk),
        .rst_n          (rst_n),
        .tile_start     (tile_start),
        .start_bank     (start_bank),
        .start_fill     (start_fill),
        .start_origin   (start_origin),
        .tile_ready     (tile_ready[1]),
        .tile_done      (tile_done[1]),
        .tile_done_bank (tile_done_bank[1]),
        .status_request (status_request),
        .status_accept  (status_accept[1]),
        .credit_return  (credit_return[1]),
        .res_read       (res_read[1]),
        .res_bank       (res_bank[1]),
        .res_addr       (res_addr[1]),
        .even_data      (even_data),
        .odd_data       (odd_data),
        .lc_rd_en       (lc_rd_en[1]),
        .lc_rd_bank     (lc_rd_bank[1]),
        .lc_rd_row      (lc_rd_row[1]),
        .lc_clr         (lc_clr[1]),
        .lc_rd_data     (lc_rd_data[1]),
        .beat_valid     (beat_valid[1]),
        .beat_status    (beat_status[1]),
        .beat_last      (beat_last[1]),
        .beat_origin    (beat_origin[1]),
        .pop_even       (pop_even[1]),
        .pop_odd        (pop_odd[1])
    );

    cov_egress mutant_egress (
        .clk           (clk),
        .rst_n         (rst_n),
        .beat_valid    (beat_valid[1]),
        .beat_status   (beat_status[1]),
        .beat_last     (beat_last[1]),
        .beat_origin   (beat_origin[1]),
        .pop_even      (pop_even[1]),
        .pop_odd       (pop_odd[1]),
        .status_word   (status_word),
        .status_taken  (status_taken[1]),
        .credit_return (credit_return[1]),
        .cov_tvalid    (cov_tvalid[1]),
        .cov_tready    (cov_tready),
        .cov_tdata     (cov_tdata[1]),
        .cov_tlast     (cov_tlast[1]),
        .cov_tuser     (cov_tuser[1])
    );

    // reset until the first clock edge
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // the prefix stage takes the left-cover data one edge after the design's read
    logic read_seen = 1'b0;

    always_ff @(posedge clk) begin
        read_seen <= lc_rd_en[0];
    end

    // what mutant_98_left_cover proves of the read data
    always_comb begin
        if (read_seen && !DATA_FREE) begin
            assume (lc_rd_data[0] == lc_rd_data[1]);
        end
    end

    // outputs to the rest of the top; the mutant reads the left cover for a status beat as well
    always_comb begin
        assert (tile_ready[0] == tile_ready[1]);
        assert (tile_done[0] == tile_done[1]);
        assert (tile_done_bank[0] == tile_done_bank[1]);
        assert (status_accept[0] == status_accept[1]);
        assert (res_read[0] == res_read[1]);
        assert (res_bank[0] == res_bank[1]);
        assert (res_addr[0] == res_addr[1]);
        assert (!lc_rd_en[0] || lc_rd_en[1]);
        assert (lc_rd_bank[0] == lc_rd_bank[1]);
        assert (lc_rd_row[0] == lc_rd_row[1]);
        assert (lc_clr[0] == lc_clr[1]);
        if (lc_rd_en[0]) begin
            assert (lc_rd_row[0] < 4'(TILE_ROWS));
        end
        if (lc_clr[0]) begin
            assert (read_seen);
        end
        assert (status_taken[0] == status_taken[1]);
        assert (cov_tvalid[0] == cov_tvalid[1]);
        assert (cov_tlast[0] == cov_tlast[1]);
        assert (cov_tuser[0] == cov_tuser[1]);
        if (cov_tvalid[0] || EVERY_CYCLE) begin
            assert (cov_tdata[0] == cov_tdata[1]);
        end
    end

    // strengthening
    // a tile reads rows 0 to TILE_ROWS - 1 only
    always_comb begin
        if (design_resolve.active) begin
            assert (design_resolve.row < 4'(TILE_ROWS));
        end
        if (design_resolve.i_valid && !design_resolve.i_status) begin
            assert (design_resolve.res_addr[7:4] < 4'(TILE_ROWS));
        end
        if (design_resolve.r_valid && !design_resolve.r_status) begin
            assert (design_resolve.r_row < 4'(TILE_ROWS));
        end
    end

    // the copies differ only in the coverage sums of cycles without a coverage beat
    always_comb begin
        assert (design_resolve.active == mutant_resolve.active);
        assert (design_resolve.row == mutant_resolve.row);
        assert (design_resolve.pair == mutant_resolve.pair);
        assert (design_resolve.tile_bank == mutant_resolve.tile_bank);
        assert (design_resolve.tile_fill == mutant_resolve.tile_fill);
        assert (design_resolve.tile_origin == mutant_resolve.tile_origin);
        assert (design_resolve.credits_spent == mutant_resolve.credits_spent);
        assert (design_resolve.i_valid == mutant_resolve.i_valid);
        assert (design_resolve.i_status == mutant_resolve.i_status);
        assert (design_resolve.i_last == mutant_resolve.i_last);
        assert (design_resolve.i_fill == mutant_resolve.i_fill);
        assert (design_resolve.i_origin == mutant_resolve.i_origin);
        assert (design_resolve.r_valid == mutant_resolve.r_valid);
        assert (design_resolve.r_status == mutant_resolve.r_status);
        assert (design_resolve.r_last == mutant_resolve.r_last);
        assert (design_resolve.r_fill == mutant_resolve.r_fill);
        assert (design_resolve.r_row == mutant_resolve.r_row);
        assert (design_resolve.r_pair == mutant_resolve.r_pair);
        assert (design_resolve.r_origin == mutant_resolve.r_origin);
        assert (design_resolve.p_valid == mutant_resolve.p_valid);
        assert (design_resolve.p_status == mutant_resolve.p_status);
        assert (design_resolve.p_last == mutant_resolve.p_last);
        assert (design_resolve.p_fill == mutant_resolve.p_fill);
        assert (design_resolve.p_first == mutant_resolve.p_first);
        assert (design_resolve.p_origin == mutant_resolve.p_origin);
        assert (design_resolve.r_bank == mutant_resolve.r_bank);
        assert (design_resolve.p_bank == mutant_resolve.p_bank);
        if (design_resolve.p_valid && !design_resolve.p_status && design_resolve.p_first) begin
            assert (read_seen);
        end
        assert (beat_valid[0] == beat_valid[1]);
        assert (beat_status[0] == beat_status[1]);
        assert (beat_last[0] == beat_last[1]);
        assert (beat_origin[0] == beat_origin[1]);
        assert (credit_return[0] == credit_return[1]);
        if (beat_valid[0] && !beat_status[0]) begin
            assert (pop_even[0] == pop_even[1]);
            assert (pop_odd[0] == pop_odd[1]);
        end
        assert (design_egress.write_ptr == mutant_egress.write_ptr);
        assert (design_egress.read_ptr == mutant_egress.read_ptr);
        assert (design_egress.count == mutant_egress.count);
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
        for (genvar sample = 0; sample < 8; sample++) begin : g_sample
            always_comb begin
                assert (design_resolve.g_half[half].g_sample[sample].carry
                        == mutant_resolve.g_half[half].g_sample[sample].carry);
            end
        end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        always_comb begin
            assert (design_egress.fifo[slot] == mutant_egress.fifo[slot]);
        end
    end

endmodule

module mutant_98_left_cover #(
    parameter int TILE_ROWS = 12,
    parameter bit CLEAR_FREE = 0
) (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        lc_valid,
    input logic        lc_bank,
    input logic [3:0]  lc_row,
    input logic [15:0] lc_mask,
    input logic        lc_dir,
    input logic        lc_rd_en,
    input logic        status_read,
    input logic        lc_rd_bank,
    input logic [3:0]  lc_rd_row,
    input logic        lc_clr
);

    logic [1:0][1:0]  lc_busy;
    logic [1:0][95:0] lc_rd_data;
    logic [1:0]       read;

    // the mutant's copy may read in any further cycle
    assign read = {lc_rd_en || status_read, lc_rd_en};

    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
        cov_left_cover #(.TILE_ROWS(TILE_ROWS)) u_left_cover (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .lc_valid   (lc_valid),
            .lc_bank    (lc_bank),
            .lc_row     (lc_row),
            .lc_mask    (lc_mask),
            .lc_dir     (lc_dir),
            .lc_busy    (lc_busy[copy]),
            .lc_rd_en   (read[copy]),
            .lc_rd_bank (lc_rd_bank),
            .lc_rd_row  (lc_rd_row),
            .lc_rd_data (lc_rd_data[copy]),
            .lc_clr     (lc_clr)
        );
    end

    // reset until the first clock edge
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    logic read_seen = 1'b0;

    always_ff @(posedge clk) begin
        read_seen <= lc_rd_en;
    end

    // what mutant_98_resolve proves of the resolve's read and clear
    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
        if (lc_rd_en) begin
            assume (lc_rd_row < 4'(TILE_ROWS));
        end
        if (lc_clr && !CLEAR_FREE) begin
            assume (read_seen);
        end
    end

    always_comb begin
        assert (lc_busy[0] == lc_busy[1]);
        if (read_seen) begin
            assert (lc_rd_data[0] == lc_rd_data[1]);
            assert (g_copy[0].u_left_cover.clear_bank == g_copy[1].u_left_cover.clear_bank);
            assert (g_copy[0].u_left_cover.clear_row == g_copy[1].u_left_cover.clear_row);
        end
        assert (g_copy[0].u_left_cover.counts == g_copy[1].u_left_cover.counts);
        assert (g_copy[0].u_left_cover.change_valid == g_copy[1].u_left_cover.change_valid);
        assert (g_copy[0].u_left_cover.change_bank == g_copy[1].u_left_cover.change_bank);
        assert (g_copy[0].u_left_cover.change_row == g_copy[1].u_left_cover.change_row);
        assert (g_copy[0].u_left_cover.change_mask == g_copy[1].u_left_cover.change_mask);
        assert (g_copy[0].u_left_cover.change_dir == g_copy[1].u_left_cover.change_dir);
    end

endmodule

module sg13g2_and2_1 (
    input  logic A,
    input  logic B,
    output logic X
);

    assign X = A & B;

endmodule
