module mutant_106 #(
    parameter int TILE_ROWS = 12
) (
    input logic             clk,
    input logic             rst_n,
    input logic             sram_hold,
    input logic             bist_hold,
    input logic             seq_valid,
    input logic             seq_kind,
    input logic [31:0]      seq_data,
    input logic [1:0]       lane0_busy,
    input logic [1:0]       lane1_busy,
    input logic [1:0]       lc_busy,
    input logic             status_taken,
    input logic             credit_return,
    input logic [3:0][31:0] even_data,
    input logic [3:0][31:0] odd_data,
    input logic [95:0]      lc_rd_data
);

    // one copy of the outputs for the design (0) and the mutant (1)
    logic [1:0]           seq_ready;
    logic [1:0][1:0]      bank_ready;
    logic [1:0]           accept_en;
    logic [1:0][31:0]     status_word;
    logic [1:0]           sweep_write;
    logic [1:0][7:0]      sweep_addr;
    logic [1:0]           res_read;
    logic [1:0]           res_bank;
    logic [1:0][7:0]      res_addr;
    logic [1:0]           lc_rd_en;
    logic [1:0]           lc_rd_bank;
    logic [1:0][3:0]      lc_rd_row;
    logic [1:0]           lc_clr;
    logic [1:0]           beat_valid;
    logic [1:0]           beat_status;
    logic [1:0]           beat_last;
    logic [1:0][15:0]     beat_origin;
    logic [1:0][1:0][3:0] pop_even;
    logic [1:0][1:0][3:0] pop_odd;

    logic [1:0]           tile_ready;
    logic [1:0]           tile_start;
    logic [1:0]           start_bank;
    logic [1:0]           start_fill;
    logic [1:0][15:0]     start_origin;
    logic [1:0]           tile_done;
    logic [1:0]           tile_done_bank;
    logic [1:0]           status_request;
    logic [1:0]           status_accept;

    // design
    cov_sequencer design_sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .sram_hold      (sram_hold),
        .bist_hold      (bist_hold),
        .seq_valid      (seq_valid),
        .seq_ready      (seq_ready[0]),
        .seq_kind       (seq_kind),
        .seq_data       (seq_data),
        .bank_ready     (bank_ready[0]),
        .accept_en      (accept_en[0]),
        .lane0_busy     (lane0_busy),
        .lane1_busy     (lane1_busy),
        .lc_busy        (lc_busy),
        .tile_ready     (tile_ready[0]),
        .tile_start     (tile_start[0]),
        .start_bank     (start_bank[0]),
        .start_fill     (start_fill[0]),
        .start_origin   (start_origin[0]),
        .tile_done      (tile_done[0]),
        .tile_done_bank (tile_done_bank[0]),
        .status_request (status_request[0]),
        .status_accept  (status_accept[0]),
        .status_taken   (status_taken),
        .status_word    (status_word[0]),
        .sweep_write    (sweep_write[0]),
        .sweep_addr     (sweep_addr[0])
    );

    cov_resolve #(.TILE_ROWS(TILE_ROWS)) design_resolve (
        .clk            (clk),
        .rst_n          (rst_n),
        .tile_start     (tile_start[0]),
        .start_bank     (start_bank[0]),
        .start_fill     (start_fill[0]),
        .start_origin   (start_origin[0]),
        .tile_ready     (tile_ready[0]),
        .tile_done      (tile_done[0]),
        .tile_done_bank (tile_done_bank[0]),
        .status_request (status_request[0]),
        .status_accept  (status_accept[0]),
        .credit_return  (credit_return),
        .res_read       (res_read[0]),
        .res_bank       (res_bank[0]),
        .res_addr       (res_addr[0]),
        .even_data      (even_data),
        .odd_data       (odd_data),
        .lc_rd_en       (lc_rd_en[0]),
        .lc_rd_bank     (lc_rd_bank[0]),
        .lc_rd_row      (lc_rd_row[0]),
        .lc_clr         (lc_clr[0]),
        .lc_rd_data     (lc_rd_data),
        .beat_valid     (beat_valid[0]),
        .beat_status    (beat_status[0]),
        .beat_last      (beat_last[0]),
        .beat_origin    (beat_origin[0]),
        .pop_even       (pop_even[0]),
        .pop_odd        (pop_odd[0])
    );

    // mutant
    cov_sequencer_mutant mutant_sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .sram_hold      (sram_hold),
        .bist_hold      (bist_hold),
        .seq_valid      (seq_valid),
        .seq_ready      (seq_ready[1]),
        .seq_kind       (seq_kind),
        .seq_data       (seq_data),
        .bank_ready     (bank_ready[1]),
        .accept_en      (accept_en[1]),
        .lane0_busy     (lane0_busy),
        .lane1_busy     (lane1_busy),
        .lc_busy        (lc_busy),
        .tile_ready     (tile_ready[1]),
        .tile_start     (tile_start[1]),
        .start_bank     (start_bank[1]),
        .start_fill     (start_fill[1]),
        .start_origin   (start_origin[1]),
        .tile_done      (tile_done[1]),
        .tile_done_bank (tile_done_bank[1]),
        .status_request (status_request[1]),
        .status_accept  (status_accept[1]),
        .status_taken   (status_taken),
        .status_word    (status_word[1]),
        .sweep_write    (sweep_write[1]),
        .sweep_addr     (sweep_addr[1])
    );

    cov_resolve #(.TILE_ROWS(TILE_ROWS)) mutant_resolve (
        .clk            (clk),
        .rst_n          (rst_n),
        .tile_start     (tile_start[1]),
        .start_bank     (start_bank[1]),
        .start_fill     (start_fill[1]),
        .start_origin   (start_origin[1]),
        .tile_ready     (tile_ready[1]),
        .tile_done      (tile_done[1]),
        .tile_done_bank (tile_done_bank[1]),
        .status_request (status_request[1]),
        .status_accept  (status_accept[1]),
        .credit_return  (credit_return),
        .res_read       (res_read[1]),
        .res_bank       (res_bank[1]),
        .res_addr       (res_addr[1]),
        .even_data      (even_data),
        .odd_data       (odd_data),
        .lc_rd_en       (lc_rd_en[1]),
        .lc_rd_bank     (lc_rd_bank[1]),
        .lc_rd_row      (lc_rd_row[1]),
        .lc_clr         (lc_clr[1]),
        .lc_rd_data     (lc_rd_data),
        .beat_valid     (beat_valid[1]),
        .beat_status    (beat_status[1]),
        .beat_last      (beat_last[1]),
        .beat_origin    (beat_origin[1]),
        .pop_even       (pop_even[1]),
        .pop_odd        (pop_odd[1])
    );

    // reset in the first cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // outputs to the rest of the top
    always_comb begin
        assert (seq_ready[0] == seq_ready[1]);
        assert (bank_ready[0] == bank_ready[1]);
        assert (accept_en[0] == accept_en[1]);
        assert (status_word[0] == status_word[1]);
        assert (sweep_write[0] == sweep_write[1]);
        assert (sweep_addr[0] == sweep_addr[1]);
        assert (res_read[0] == res_read[1]);
        assert (res_bank[0] == res_bank[1]);
        assert (res_addr[0] == res_addr[1]);
        assert (lc_rd_en[0] == lc_rd_en[1]);
        assert (lc_rd_bank[0] == lc_rd_bank[1]);
        assert (lc_rd_row[0] == lc_rd_row[1]);
        assert (lc_clr[0] == lc_clr[1]);
        assert (beat_valid[0] == beat_valid[1]);
        assert (beat_status[0] == beat_status[1]);
        assert (beat_last[0] == beat_last[1]);
        assert (beat_origin[0] == beat_origin[1]);
        assert (pop_even[0] == pop_even[1]);
        assert (pop_odd[0] == pop_odd[1]);
    end

    // between the sequencer and the resolve
    always_comb begin
        assert (tile_ready[0] == tile_ready[1]);
        assert (tile_start[0] == tile_start[1]);
        assert (start_bank[0] == start_bank[1]);
        assert (start_fill[0] == start_fill[1]);
        assert (start_origin[0] == start_origin[1]);
        assert (tile_done[0] == tile_done[1]);
        assert (tile_done_bank[0] == tile_done_bank[1]);
        assert (status_request[0] == status_request[1]);
        assert (status_accept[0] == status_accept[1]);
    end

    // the bank of the last tile started: the one before the pending close, or the one of the last close
    logic last_bank;
    logic reported;

    assign last_bank = design_sequencer.close_pending ? design_sequencer.next_bank : !design_sequencer.next_bank;
    assign reported = design_sequencer.bank_ready[last_bank]
                      || (design_resolve.active && design_resolve.tile_bank == last_bank)
                      || (tile_done[0] && tile_done_bank[0] == last_bank);

    // strengthening: the guard never decides, so every register of the copies is equal
    always_comb begin
        if (!design_sequencer.sweep_done) begin
            assert (!design_sequencer.close_pending);
            assert (!design_sequencer.next_bank);
            assert (!design_resolve.active);
            assert (!design_resolve.res_read);
        end
        if (design_sequencer.close_pending) begin
            assert (design_sequencer.pending_bank != design_sequencer.next_bank);
        end
        if (design_resolve.i_last) begin
            assert (design_resolve.res_read);
            assert (!design_resolve.active);
        end
        if (design_sequencer.sweep_done) begin
            assert (reported);
        end
        if (design_sequencer.sweep_done && !design_sequencer.close_pending) begin
            assert (design_sequencer.bank_ready[design_sequencer.next_bank]);
        end

        assert (design_sequencer.next_bank == mutant_sequencer.next_bank);
        assert (design_sequencer.close_pending == mutant_sequencer.close_pending);
        assert (design_sequencer.pending_bank == mutant_sequencer.pending_bank);
        assert (design_sequencer.pending_fill == mutant_sequencer.pending_fill);
        assert (design_sequencer.pending_origin == mutant_sequencer.pending_origin);
        assert (design_sequencer.status_pending == mutant_sequencer.status_pending);
        assert (design_sequencer.status_issued == mutant_sequencer.status_issued);
        assert (design_sequencer.sweep_done == mutant_sequencer.sweep_done);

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
        assert (design_resolve.r_bank == mutant_resolve.r_bank);
        assert (design_resolve.r_fill == mutant_resolve.r_fill);
        assert (design_resolve.r_row == mutant_resolve.r_row);
        assert (design_resolve.r_pair == mutant_resolve.r_pair);
        assert (design_resolve.r_origin == mutant_resolve.r_origin);
        assert (design_resolve.p_valid == mutant_resolve.p_valid);
        assert (design_resolve.p_status == mutant_resolve.p_status);
        assert (design_resolve.p_last == mutant_resolve.p_last);
        assert (design_resolve.p_bank == mutant_resolve.p_bank);
        assert (design_resolve.p_fill == mutant_resolve.p_fill);
        assert (design_resolve.p_first == mutant_resolve.p_first);
        assert (design_resolve.p_origin == mutant_resolve.p_origin);
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
        for (genvar sample = 0; sample < 8; sample++) begin : g_sample
            always_comb begin
                assert (design_resolve.g_half[half].g_sample[sample].carry
                        == mutant_resolve.g_half[half].g_sample[sample].carry);
            end
        end
    end

endmodule

module mutant_106_sequencer (
    input logic        clk,
    input logic        rst_n,
    input logic        sram_hold,
    input logic        bist_hold,
    input logic        seq_valid,
    input logic        seq_kind,
    input logic [31:0] seq_data,
    input logic [1:0]  lane0_busy,
    input logic [1:0]  lane1_busy,
    input logic [1:0]  lc_busy,
    input logic        tile_ready,
    input logic        tile_done,
    input logic        tile_done_bank,
    input logic        status_accept,
    input logic        status_taken
);

    // one copy of the outputs for the design (0) and the mutant (1)
    logic [1:0]       seq_ready;
    logic [1:0][1:0]  bank_ready;
    logic [1:0]       accept_en;
    logic [1:0]       tile_start;
    logic [1:0]       start_bank;
    logic [1:0]       start_fill;
    logic [1:0][15:0] start_origin;
    logic [1:0]       status_request;
    logic [1:0][31:0] status_word;
    logic [1:0]       sweep_write;
    logic [1:0][7:0]  sweep_addr;

    // design
    cov_sequencer design_sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .sram_hold      (sram_hold),
        .bist_hold      (bist_hold),
        .seq_valid      (seq_valid),
        .seq_ready      (seq_ready[0]),
        .seq_kind       (seq_kind),
        .seq_data       (seq_data),
        .bank_ready     (bank_ready[0]),
        .accept_en      (accept_en[0]),
        .lane0_busy     (lane0_busy),
        .lane1_busy     (lane1_busy),
        .lc_busy        (lc_busy),
        .tile_ready     (tile_ready),
        .tile_start     (tile_start[0]),
        .start_bank     (start_bank[0]),
        .start_fill     (start_fill[0]),
        .start_origin   (start_origin[0]),
        .tile_done      (tile_done),
        .tile_done_bank (tile_done_bank),
        .status_request (status_request[0]),
        .status_accept  (status_accept),
        .status_taken   (status_taken),
        .status_word    (status_word[0]),
        .sweep_write    (sweep_write[0]),
        .sweep_addr     (sweep_addr[0])
    );

    // mutant
    cov_sequencer_mutant mutant_sequencer (
        .clk            (clk),
        .rst_n          (rst_n),
        .sram_hold      (sram_hold),
        .bist_hold      (bist_hold),
        .seq_valid      (seq_valid),
        .seq_ready      (seq_ready[1]),
        .seq_kind       (seq_kind),
        .seq_data       (seq_data),
        .bank_ready     (bank_ready[1]),
        .accept_en      (accept_en[1]),
        .lane0_busy     (lane0_busy),
        .lane1_busy     (lane1_busy),
        .lc_busy        (lc_busy),
        .tile_ready     (tile_ready),
        .tile_start     (tile_start[1]),
        .start_bank     (start_bank[1]),
        .start_fill     (start_fill[1]),
        .start_origin   (start_origin[1]),
        .tile_done      (tile_done),
        .tile_done_bank (tile_done_bank),
        .status_request (status_request[1]),
        .status_accept  (status_accept),
        .status_taken   (status_taken),
        .status_word    (status_word[1]),
        .sweep_write    (sweep_write[1]),
        .sweep_addr     (sweep_addr[1])
    );

    // reset in the first cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    always_comb begin
        assert (seq_ready[0] == seq_ready[1]);
        assert (bank_ready[0] == bank_ready[1]);
        assert (accept_en[0] == accept_en[1]);
        assert (tile_start[0] == tile_start[1]);
        assert (start_bank[0] == start_bank[1]);
        assert (start_fill[0] == start_fill[1]);
        assert (start_origin[0] == start_origin[1]);
        assert (status_request[0] == status_request[1]);
        assert (status_word[0] == status_word[1]);
        assert (sweep_write[0] == sweep_write[1]);
        assert (sweep_addr[0] == sweep_addr[1]);
    end

endmodule
