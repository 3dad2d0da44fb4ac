module mutant_103_d0 #(
    parameter int TILE_ROWS = 12,
    parameter bit EVERY_CYCLE = 0
) (
    input logic             clk,
    input logic             rst_n,
    input logic             scan_mode,
    input logic             scan_en,

    input logic             bist_en,
    input logic [3:0]       bist_sel,
    input logic             bist_port,
    input logic [7:0]       bist_addr,
    input logic [31:0]      bist_wdata,
    input logic             bist_wen,
    input logic             bist_ren,
    input logic [7:0][31:0] other_port_a,
    input logic [7:0][31:0] other_port_b,
    input logic [1:0][15:0] mask_data,
    input logic [31:0]      other_word_a,
    input logic [31:0]      other_word_b,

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
    input logic [95:0]      lc_rd_data,

    input logic             upd_valid,
    input logic             upd_bank,
    input logic [7:0]       upd_addr,
    input logic [7:0]       upd_mask,
    input logic             upd_dir
);

    // macro 5 is the channel of lane 1, buffer 1 and half 0
    localparam int MACRO = 5;

    // shared blocks
    logic        bist_hold;
    logic        sram_hold;
    logic        macro_bist_enable;
    logic        macro_bist_write;
    logic        macro_bist_read;
    logic [7:0]  macro_bist_addr;
    logic [31:0] macro_bist_data;
    logic [7:0]  macro_men_a;
    logic [7:0]  macro_men_b;
    logic [1:0]  macro_men_mask;

    logic        seq_ready;
    logic [1:0]  bank_ready;
    logic        accept_en;
    logic        tile_ready;
    logic        tile_start;
    logic        start_bank;
    logic        start_fill;
    logic [15:0] start_origin;
    logic        tile_done;
    logic        tile_done_bank;
    logic        status_request;
    logic        status_accept;
    logic [31:0] status_word;
    logic        sweep_write;
    logic [7:0]  sweep_addr;
    logic        sweep_write_next;
    logic [7:0]  sweep_addr_next;

    logic        res_read;
    logic        res_bank;
    logic [7:0]  res_addr;
    logic        issue_read;
    logic        issue_bank;
    logic [7:0]  issue_addr;

    cov_sequencer sequencer (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .sram_hold        (sram_hold),
        .bist_hold        (bist_hold),
        .seq_valid        (seq_valid),
        .seq_ready        (seq_ready),
        .seq_kind         (seq_kind),
        .seq_data         (seq_data),
        .bank_ready       (bank_ready),
        .accept_en        (accept_en),
        .lane0_busy       (lane0_busy),
        .lane1_busy       (lane1_busy),
        .lc_busy          (lc_busy),
        .tile_ready       (tile_ready),
        .tile_start       (tile_start),
        .start_bank       (start_bank),
        .start_fill       (start_fill),
        .start_origin     (start_origin),
        .tile_done        (tile_done),
        .tile_done_bank   (tile_done_bank),
        .status_request   (status_request),
        .status_accept    (status_accept),
        .status_taken     (status_taken),
        .status_word      (status_word),
        .sweep_write      (sweep_write),
        .sweep_addr       (sweep_addr),
        .sweep_write_next (sweep_write_next),
        .sweep_addr_next  (sweep_addr_next)
    );

    cov_resolve #(.TILE_ROWS(TILE_ROWS)) resolve (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .tile_start     (tile_start),
        .start_bank     (start_bank),
        .start_fill     (start_fill),
        .start_origin   (start_origin),
        .tile_ready     (tile_ready),
        .tile_done      (tile_done),
        .tile_done_bank (tile_done_bank),
        .status_request (status_request),
        .status_accept  (status_accept),
        .credit_return  (credit_return),
        .res_read       (res_read),
        .res_bank       (res_bank),
        .res_addr       (res_addr),
        .issue_read     (issue_read),
        .issue_bank     (issue_bank),
        .issue_addr     (issue_addr),
        .even_data      (even_data),
        .odd_data       (odd_data),
        .lc_rd_en       (),
        .lc_rd_bank     (),
        .lc_rd_row      (),
        .lc_clr         (),
        .lc_rd_data     (lc_rd_data),
        .beat_valid     (),
        .beat_status    (),
        .beat_last      (),
        .beat_origin    (),
        .pop_even       (),
        .pop_odd        ()
    );

    // one copy of the channel and of the BIST return for the design (0) and the mutant (1)
    logic [1:0][31:0]      read_data;
    logic [1:0][31:0]      port_b_data;
    logic [1:0][7:0]       sat_hit;
    logic [1:0][7:0][31:0] bist_port_a;
    logic [1:0][7:0][31:0] bist_port_b;
    logic [1:0][31:0]      bist_rdata;

    cov_rmw #(.BUFFER(1)) design_rmw (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .sram_hold        (sram_hold),
        .upd_valid        (upd_valid),
        .upd_bank         (upd_bank),
        .upd_addr         (upd_addr),
        .upd_mask         (upd_mask),
        .upd_dir          (upd_dir),
        .issue_read       (issue_read),
        .issue_bank       (issue_bank),
        .issue_addr       (issue_addr),
        .read_data        (read_data[0]),
        .sweep_write_next (sweep_write_next),
        .sweep_addr_next  (sweep_addr_next),
        .bist_enable      (macro_bist_enable),
        .bist_men_a       (macro_men_a[MACRO]),
        .bist_men_b       (macro_men_b[MACRO]),
        .bist_write       (macro_bist_write),
        .bist_read        (macro_bist_read),
        .bist_addr        (macro_bist_addr),
        .bist_data        (macro_bist_data),
        .bist_port_b_data (port_b_data[0]),
        .sat_hit          (sat_hit[0])
    );

    cov_rmw_mutant #(.BUFFER(1)) mutant_rmw (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .sram_hold        (sram_hold),
        .upd_valid        (upd_valid),
        .upd_bank         (upd_bank),
        .upd_addr         (upd_addr),
        .upd_mask         (upd_mask),
        .upd_dir          (upd_dir),
        .issue_read       (issue_read),
        .issue_bank       (issue_bank),
        .issue_addr       (issue_addr),
        .read_data        (read_data[1]),
        .sweep_write_next (sweep_write_next),
        .sweep_addr_next  (sweep_addr_next),
        .bist_enable      (macro_bist_enable),
        .bist_men_a       (macro_men_a[MACRO]),
        .bist_men_b       (macro_men_b[MACRO]),
        .bist_write       (macro_bist_write),
        .bist_read        (macro_bist_read),
        .bist_addr        (macro_bist_addr),
        .bist_data        (macro_bist_data),
        .bist_port_b_data (port_b_data[1]),
        .sat_hit          (sat_hit[1])
    );

    // the other seven counter macros return the same data to both copies
    for (genvar copy = 0; copy < 2; copy++) begin : g_return
        always_comb begin
            bist_port_a[copy] = other_port_a;
            bist_port_b[copy] = other_port_b;
            bist_port_a[copy][MACRO] = read_data[copy];
            bist_port_b[copy][MACRO] = port_b_data[copy];
        end
    end

    cov_bist design_bist (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .bist_en           (bist_en),
        .bist_sel          (bist_sel),
        .bist_port         (bist_port),
        .bist_addr         (bist_addr),
        .bist_wdata        (bist_wdata),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_rdata        (bist_rdata[0]),
        .bist_hold         (bist_hold),
        .sram_hold         (sram_hold),
        .macro_bist_enable (macro_bist_enable),
        .macro_bist_write  (macro_bist_write),
        .macro_bist_read   (macro_bist_read),
        .macro_bist_addr   (macro_bist_addr),
        .macro_bist_data   (macro_bist_data),
        .macro_men_a       (macro_men_a),
        .macro_men_b       (macro_men_b),
        .macro_men_mask    (macro_men_mask),
        .port_a_data       (bist_port_a[0]),
        .port_b_data       (bist_port_b[0]),
        .mask_data         (mask_data)
    );

    cov_bist mutant_bist (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .bist_en           (bist_en),
        .bist_sel          (bist_sel),
        .bist_port         (bist_port),
        .bist_addr         (bist_addr),
        .bist_wdata        (bist_wdata),
        .bist_wen          (bist_wen),
        .bist_ren          (bist_ren),
        .bist_rdata        (bist_rdata[1]),
        .bist_hold         (),
        .sram_hold         (),
        .macro_bist_enable (),
        .macro_bist_write  (),
        .macro_bist_read   (),
        .macro_bist_addr   (),
        .macro_bist_data   (),
        .macro_men_a       (),
        .macro_men_b       (),
        .macro_men_mask    (),
        .port_a_data       (bist_port_a[1]),
        .port_b_data       (bist_port_b[1]),
        .mask_data         (mask_data)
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

    // the walker sends no pixel update before the clear sweep ends
    always_comb begin
        assume (!upd_valid || sequencer.sweep_done);
    end

    // macro state of the copies, the same at power-up
    always_comb begin
        if (!started) begin
            assume (design_rmw.u_sram.u_macro.word_zero == mutant_rmw.u_sram.u_macro.word_zero);
            assume (design_rmw.u_sram.u_macro.dout_a == mutant_rmw.u_sram.u_macro.dout_a);
            assume (design_rmw.u_sram.u_macro.dout_b == mutant_rmw.u_sram.u_macro.dout_b);
        end
    end

    // cycles since the reset, up to 7
    logic [2:0] age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age <= 3'd0;
        end else if (age != 3'd7) begin
            age <= age + 3'd1;
        end
    end

    // word 0 of the macro is undefined from the reset until the clear sweep ends or BIST writes it
    logic bist_wrote_zero;
    logic word_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_wrote_zero <= 1'b0;
        end else if (macro_bist_enable && macro_bist_write && macro_bist_addr == 8'h00
                     && (macro_men_a[MACRO] || macro_men_b[MACRO])) begin
            bist_wrote_zero <= 1'b1;
        end
    end

    assign word_open = !sequencer.sweep_done && !bist_wrote_zero;

    // a port's output register holds a BIST read of word 0 while it was undefined, until the port's next read
    logic load_a;
    logic load_b;
    logic open_read_a;
    logic open_read_b;
    logic open_a = 1'b0;
    logic open_b = 1'b0;
    logic open_a_q = 1'b0;
    logic open_b_q;

    assign load_a = design_rmw.u_sram.u_macro.a_men && design_rmw.u_sram.u_macro.a_ren;
    assign load_b = design_rmw.u_sram.u_macro.b_men && design_rmw.u_sram.u_macro.b_ren;
    assign open_read_a = macro_bist_enable && macro_men_a[MACRO] && macro_bist_read && !macro_bist_write
                         && macro_bist_addr == 8'h00 && word_open;
    assign open_read_b = macro_bist_enable && macro_men_b[MACRO] && macro_bist_read && !macro_bist_write
                         && macro_bist_addr == 8'h00 && word_open;

    always_ff @(posedge clk) begin
        if (load_a) begin
            open_a <= open_read_a;
        end
        if (load_b) begin
            open_b <= open_read_b;
        end
        open_a_q <= open_a;
    end

    // the port B register follows its port only on the edge after a BIST cycle, and clears with the reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_b_q <= 1'b0;
        end else if (!design_rmw.port_b_idle || scan_en) begin
            open_b_q <= open_b;
        end
    end

    // bist_rdata last loaded, on a read return or with scan_en, the return of macro 5 while its port held such a read
    logic open_rdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_rdata <= 1'b0;
        end else if (design_bist.read_d2 || scan_en) begin
            open_rdata <= (design_bist.pick_a_q[MACRO] && open_a_q) || (design_bist.pick_b_q[MACRO] && open_b_q);
        end
    end

    // no functional read of the macro is dropped by the SRAM hold while its port holds an undefined read, which
    // takes functional traffic during BIST or scan mode
    always_comb begin
        assume (!(sram_hold && design_rmw.port_a_read && open_a));
    end

    // outputs to the rest of the top
    always_comb begin
        assert (sat_hit[0] == sat_hit[1]);
        if (!open_a_q) begin
            assert (read_data[0] == read_data[1]);
        end
        if (!open_rdata || EVERY_CYCLE) begin
            assert (bist_rdata[0] == bist_rdata[1]);
        end
    end

    // the macro model holds: both copies read the same addresses and write the same data to every word but word 0
    always_comb begin
        assert (load_a == (mutant_rmw.u_sram.u_macro.a_men && mutant_rmw.u_sram.u_macro.a_ren));
        assert (load_b == (mutant_rmw.u_sram.u_macro.b_men && mutant_rmw.u_sram.u_macro.b_ren));
        if (load_a) begin
            assert (design_rmw.u_sram.u_macro.a_addr == mutant_rmw.u_sram.u_macro.a_addr);
        end
        if (load_b) begin
            assert (design_rmw.u_sram.u_macro.b_addr == mutant_rmw.u_sram.u_macro.b_addr);
        end
        if ((design_rmw.u_sram.u_macro.a_write && design_rmw.u_sram.u_macro.a_addr != 8'h00)
            || (mutant_rmw.u_sram.u_macro.a_write && mutant_rmw.u_sram.u_macro.a_addr != 8'h00)) begin
            assert (design_rmw.u_sram.u_macro.a_write == mutant_rmw.u_sram.u_macro.a_write);
            assert (design_rmw.u_sram.u_macro.a_addr == mutant_rmw.u_sram.u_macro.a_addr);
            assert (design_rmw.u_sram.u_macro.a_new == mutant_rmw.u_sram.u_macro.a_new);
        end
        if ((design_rmw.u_sram.u_macro.b_write && design_rmw.u_sram.u_macro.b_addr != 8'h00)
            || (mutant_rmw.u_sram.u_macro.b_write && mutant_rmw.u_sram.u_macro.b_addr != 8'h00)) begin
            assert (design_rmw.u_sram.u_macro.b_write == mutant_rmw.u_sram.u_macro.b_write);
            assert (design_rmw.u_sram.u_macro.b_addr == mutant_rmw.u_sram.u_macro.b_addr);
            assert (design_rmw.u_sram.u_macro.b_new == mutant_rmw.u_sram.u_macro.b_new);
        end
    end

    // strengthening
    // the sweep, and the resolve idle before it ends
    always_comb begin
        if (age != 3'd7) begin
            assert (!sequencer.sweep_done);
            assert (sweep_addr <= 8'(age));
        end
        if (sequencer.sweep_done) begin
            assert (!sweep_write);
        end else begin
            assert (sweep_write || sweep_addr == 8'h00);
            assert (bank_ready == 2'b00);
            assert (!sequencer.close_pending);
            assert (!resolve.active);
            assert (!design_rmw.resolve_hit);
            assert (!design_rmw.mouth_valid);
            assert (!design_rmw.s1_valid);
            assert (!design_rmw.s2_valid);
            assert (!design_rmw.s2_match);
        end
        if (age == 3'd0) begin
            assert (!sweep_write && sweep_addr == 8'h00);
            assert (!design_rmw.write_valid && !design_rmw.older_valid);
        end
        if (age == 3'd1) begin
            assert (sweep_addr == 8'h00);
        end
        if (age == 3'd2) begin
            assert (sweep_addr <= 8'h01);
        end
        assert (design_rmw.sweep_write == sweep_write);
        assert (design_rmw.sweep_addr == sweep_addr);
        if (age != 3'd0) begin
            assert (mutant_rmw.sweep_write == sweep_write);
        end
    end

    // BIST takes the macros no earlier than three cycles after the reset
    always_comb begin
        if (age == 3'd0) begin
            assert (design_bist.enable_q == 4'h0);
        end
        if (age == 3'd1) begin
            assert (design_bist.enable_q[3:1] == 3'h0);
        end
        if (age == 3'd2) begin
            assert (design_bist.enable_q[3:2] == 2'h0);
        end
        if (age < 3'd3) begin
            assert (!bist_wrote_zero);
        end
    end

    // the copies of the channel
    always_comb begin
        assert (design_rmw.mouth_valid == mutant_rmw.mouth_valid);
        assert (design_rmw.mouth_addr == mutant_rmw.mouth_addr);
        assert (design_rmw.mouth_mask == mutant_rmw.mouth_mask);
        assert (design_rmw.mouth_dir == mutant_rmw.mouth_dir);
        assert (design_rmw.resolve_hit == mutant_rmw.resolve_hit);
        assert (design_rmw.res_addr == mutant_rmw.res_addr);
        assert (design_rmw.sweep_addr == mutant_rmw.sweep_addr);
        assert (design_rmw.s1_valid == mutant_rmw.s1_valid);
        assert (design_rmw.s1_addr == mutant_rmw.s1_addr);
        assert (design_rmw.s1_mask == mutant_rmw.s1_mask);
        assert (design_rmw.s1_dir == mutant_rmw.s1_dir);
        assert (design_rmw.s2_valid == mutant_rmw.s2_valid);
        assert (design_rmw.s2_addr == mutant_rmw.s2_addr);
        assert (design_rmw.s2_mask == mutant_rmw.s2_mask);
        assert (design_rmw.s2_dir == mutant_rmw.s2_dir);
        assert (design_rmw.s2_match == mutant_rmw.s2_match);
        assert (design_rmw.port_b_idle == mutant_rmw.port_b_idle);
        if (design_rmw.s2_valid) begin
            assert (design_rmw.s2_from_write == mutant_rmw.s2_from_write);
            assert (design_rmw.s2_from_older == mutant_rmw.s2_from_older);
            assert (design_rmw.s2_from_oldest == mutant_rmw.s2_from_oldest);
            assert (design_rmw.s2_from_array == mutant_rmw.s2_from_array);
            if (design_rmw.s2_from_oldest) begin
                assert (design_rmw.oldest_data == mutant_rmw.oldest_data);
            end
        end
        if (design_rmw.s1_valid) begin
            assert (!open_a);
        end
        if (design_rmw.s2_valid) begin
            assert (!open_a_q);
        end
        if (design_rmw.s2_match) begin
            assert (design_rmw.s2_valid);
        end
        if (design_rmw.s2_valid && design_rmw.s2_from_write) begin
            assert (design_rmw.write_valid);
        end
        if (mutant_rmw.s2_valid && mutant_rmw.s2_from_write) begin
            assert (mutant_rmw.write_valid);
        end
        if (design_rmw.s2_valid && design_rmw.s2_from_older) begin
            assert (design_rmw.older_valid);
        end
        if (mutant_rmw.s2_valid && mutant_rmw.s2_from_older) begin
            assert (mutant_rmw.older_valid);
        end

        // the mutant's early clear of word 0, in the cycle after the reset; the older write loads only while an
        // update in the channel can read it
        if (design_rmw.write_valid == mutant_rmw.write_valid) begin
            if (design_rmw.write_valid) begin
                assert (design_rmw.write_addr == mutant_rmw.write_addr);
                assert (design_rmw.write_data == mutant_rmw.write_data);
            end
        end else begin
            assert (age == 3'd1);
            assert (mutant_rmw.write_valid);
            assert (mutant_rmw.write_addr == 8'h00);
            assert (mutant_rmw.write_data == 32'h0000_0000);
        end
        if (design_rmw.older_valid == mutant_rmw.older_valid) begin
            if (design_rmw.older_valid && (design_rmw.s1_valid || design_rmw.s2_valid)) begin
                assert (design_rmw.older_addr == mutant_rmw.older_addr);
                assert (design_rmw.older_data == mutant_rmw.older_data);
            end
        end else begin
            assert (age == 3'd2);
            assert (mutant_rmw.older_valid);
        end

        if (!open_a_q) begin
            assert (design_rmw.read_q == mutant_rmw.read_q);
        end
        if (!open_b_q) begin
            assert (design_rmw.bist_port_b_data == mutant_rmw.bist_port_b_data);
        end
    end

    // the macros: word 0 differs only until the design's sweep clears it, and the output registers only after
    // a read of it then
    always_comb begin
        if (!open_a) begin
            assert (design_rmw.u_sram.u_macro.dout_a == mutant_rmw.u_sram.u_macro.dout_a);
        end
        if (!open_b) begin
            assert (design_rmw.u_sram.u_macro.dout_b == mutant_rmw.u_sram.u_macro.dout_b);
        end
        if (design_rmw.u_sram.u_macro.word_zero != mutant_rmw.u_sram.u_macro.word_zero) begin
            assert (word_open);
            assert (mutant_rmw.u_sram.u_macro.word_zero == 32'h0000_0000);
            assert (sweep_addr == 8'h00
                    || (sweep_write && sweep_addr == 8'h01 && design_rmw.write_valid
                        && design_rmw.write_addr == 8'h00 && design_rmw.write_data == 32'h0000_0000));
        end
    end

    // the two BIST blocks differ only in the return data
    always_comb begin
        assert (design_bist.enable_q == mutant_bist.enable_q);
        assert (design_bist.men_a_q == mutant_bist.men_a_q);
        assert (design_bist.men_b_q == mutant_bist.men_b_q);
        assert (design_bist.men_mask_q == mutant_bist.men_mask_q);
        assert (design_bist.sel_q == mutant_bist.sel_q);
        assert (design_bist.port_q == mutant_bist.port_q);
        assert (design_bist.macro_bist_write == mutant_bist.macro_bist_write);
        assert (design_bist.macro_bist_read == mutant_bist.macro_bist_read);
        assert (design_bist.macro_bist_addr == mutant_bist.macro_bist_addr);
        assert (design_bist.macro_bist_data == mutant_bist.macro_bist_data);
        assert (design_bist.sel_d1 == mutant_bist.sel_d1);
        assert (design_bist.port_d1 == mutant_bist.port_d1);
        assert (design_bist.read_q == mutant_bist.read_q);
        assert (design_bist.read_d1 == mutant_bist.read_d1);
        assert (design_bist.read_d2 == mutant_bist.read_d2);
        assert (design_bist.pick_a_q == mutant_bist.pick_a_q);
        assert (design_bist.pick_b_q == mutant_bist.pick_b_q);
        assert (design_bist.pick_mask_q == mutant_bist.pick_mask_q);
    end

endmodule

// Counter macro: word 0 and both output registers are kept as in the macro's behavioural model, with the BIST
// pins taken while BIST_EN is high. A read of any other word returns an input of the miter, free in every
// cycle and the same in both copies, which holds while both copies read the same addresses and write the same
// data to every other word. The miter asserts both.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    logic [31:0] word_zero;
    logic [31:0] dout_a;
    logic [31:0] dout_b;

    logic [31:0] other_a;
    logic [31:0] other_b;

    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [7:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_bm;
    logic [31:0] a_old;
    logic [31:0] a_new;
    logic        a_write;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [7:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] b_bm;
    logic [31:0] b_old;
    logic [31:0] b_new;
    logic        b_write;

    assign other_a = $root.mutant_103_d0.other_word_a;
    assign other_b = $root.mutant_103_d0.other_word_b;

    assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
    assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
    assign a_old = (a_addr == 8'h00) ? word_zero : other_a;
    assign a_new = (a_old & ~a_bm) | (a_din & a_bm);
    assign a_write = a_men && a_wen;

    assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
    assign b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
    assign b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
    assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
    assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;
    assign b_old = (b_addr == 8'h00) ? word_zero : other_b;
    assign b_new = (b_old & ~b_bm) | (b_din & b_bm);
    assign b_write = b_men && b_wen;

    // a read on one edge returns the word from before the writes of that edge
    always_ff @(posedge A_CLK) begin
        if (a_men && a_ren) begin
            dout_a <= a_wen ? a_new : a_old;
        end
        if (b_men && b_ren) begin
            dout_b <= b_wen ? b_new : b_old;
        end
        if (b_write && b_addr == 8'h00) begin
            word_zero <= b_new;
        end else if (a_write && a_addr == 8'h00) begin
            word_zero <= a_new;
        end
    end

    assign A_DOUT = dout_a;
    assign B_DOUT = dout_b;

endmodule
