module cov_raster #(
  parameter int TILE_ROWS = 12,
  parameter int SPARE_GROUPS = 208
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        edge_tvalid,
  output logic        edge_tready,
  input  logic [63:0] edge_tdata,

  output logic        cov_tvalid,
  input  logic        cov_tready,
  output logic [31:0] cov_tdata,
  output logic        cov_tlast,
  output logic        cov_tuser,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_port,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [31:0] bist_rdata
);

  logic                  rst_sync_n;

  logic                  accept_en;
  logic                  rec_valid;
  logic                  rec_ready;
  logic [1:0]            rec_kind;
  logic [63:0]           rec_data;

  logic [1:0]            upd_valid;
  logic [1:0]            upd_ready;
  logic [1:0]            upd_bank;
  logic [1:0][3:0]       upd_row;
  logic [1:0][3:0]       upd_pair;
  logic [1:0][15:0]      upd_cur;
  logic [1:0][15:0]      upd_prev;
  logic [1:0][7:0]       upd_index;
  logic [1:0]            upd_dir;
  logic [1:0]            mask_idle;
  logic                  mask_we;
  logic [7:0]            mask_addr;
  logic [15:0]           mask_wdata;
  logic [1:0][1:0]       lane_busy;

  logic                  lc_valid;
  logic                  lc_bank;
  logic [3:0]            lc_row;
  logic [15:0]           lc_mask;
  logic                  lc_dir;
  logic [1:0]            lc_busy;
  logic                  lc_rd_en;
  logic                  lc_rd_bank;
  logic [3:0]            lc_rd_row;
  logic                  lc_clr;
  logic [95:0]           lc_rd_data;

  logic                  seq_valid;
  logic                  seq_ready;
  logic                  seq_kind;
  logic [31:0]           seq_data;
  logic [1:0]            bank_ready;

  logic                  tile_ready;
  logic                  tile_start;
  logic                  start_bank;
  logic                  start_fill;
  logic [15:0]           start_origin;
  logic                  tile_done;
  logic                  tile_done_bank;
  logic                  status_request;
  logic                  status_accept;
  logic                  status_taken;
  logic [31:0]           status_word;
  logic                  sweep_write;
  logic [7:0]            sweep_addr;

  logic                  res_read;
  logic                  res_bank;
  logic [7:0]            res_addr;
  logic [1:0][3:0][31:0] read_data;
  logic [1:0][3:0][31:0] port_b_data;
  logic [1:0][15:0]      mask_data;
  logic [7:0][31:0]      bist_port_a;
  logic [7:0][31:0]      bist_port_b;

  logic                  beat_valid;
  logic                  beat_status;
  logic                  beat_last;
  logic [15:0]           beat_origin;
  logic [1:0][3:0]       pop_even;
  logic [1:0][3:0]       pop_odd;
  logic                  credit_return;

  logic                  bist_hold;
  logic                  sram_hold;
  logic                  macro_bist_enable;
  logic                  macro_bist_write;
  logic                  macro_bist_read;
  logic [7:0]            macro_bist_addr;
  logic [31:0]           macro_bist_data;
  logic [7:0]            macro_men_a;
  logic [7:0]            macro_men_b;
  logic [1:0]            macro_men_mask;

  // chains are stitched in the layout
  assign scan_out = 8'h00;

  cov_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  cov_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .edge_tvalid (edge_tvalid),
    .edge_tready (edge_tready),
    .edge_tdata  (edge_tdata),
    .accept_en   (accept_en),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_kind    (rec_kind),
    .rec_data    (rec_data)
  );

  cov_walker #(
    .TILE_ROWS (TILE_ROWS)
  ) u_walker (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_kind   (rec_kind),
    .rec_data   (rec_data),
    .upd_valid  (upd_valid),
    .upd_ready  (upd_ready),
    .upd_bank   (upd_bank),
    .upd_row    (upd_row),
    .upd_pair   (upd_pair),
    .upd_cur    (upd_cur),
    .upd_prev   (upd_prev),
    .upd_index  (upd_index),
    .upd_dir    (upd_dir),
    .mask_idle  (mask_idle),
    .mask_we    (mask_we),
    .mask_addr  (mask_addr),
    .mask_wdata (mask_wdata),
    .lc_valid   (lc_valid),
    .lc_bank    (lc_bank),
    .lc_row     (lc_row),
    .lc_mask    (lc_mask),
    .lc_dir     (lc_dir),
    .seq_valid  (seq_valid),
    .seq_ready  (seq_ready),
    .seq_kind   (seq_kind),
    .seq_data   (seq_data),
    .bank_ready (bank_ready)
  );

  // lane l holds pixel parity l, its channel c = 2 * buffer + half
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    cov_lane #(
      .LANE (lane)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .sram_hold        (sram_hold),
      .upd_valid        (upd_valid[lane]),
      .upd_ready        (upd_ready[lane]),
      .upd_bank         (upd_bank[lane]),
      .upd_row          (upd_row[lane]),
      .upd_pair         (upd_pair[lane]),
      .upd_cur          (upd_cur[lane]),
      .upd_prev         (upd_prev[lane]),
      .upd_index        (upd_index[lane]),
      .upd_dir          (upd_dir[lane]),
      .mask_idle        (mask_idle[lane]),
      .mask_we          (mask_we),
      .mask_addr        (mask_addr),
      .mask_wdata       (mask_wdata),
      .lane_busy        (lane_busy[lane]),
      .res_read         (res_read),
      .res_bank         (res_bank),
      .res_addr         (res_addr),
      .read_data        (read_data[lane]),
      .sweep_write      (sweep_write),
      .sweep_addr       (sweep_addr),
      .bist_enable      (macro_bist_enable),
      .bist_men_a       ({macro_men_a[6 + lane], macro_men_a[4 + lane], macro_men_a[2 + lane], macro_men_a[lane]}),
      .bist_men_b       ({macro_men_b[6 + lane], macro_men_b[4 + lane], macro_men_b[2 + lane], macro_men_b[lane]}),
      .bist_men_mask    (macro_men_mask[lane]),
      .bist_write       (macro_bist_write),
      .bist_read        (macro_bist_read),
      .bist_addr        (macro_bist_addr),
      .bist_data        (macro_bist_data),
      .bist_port_b_data (port_b_data[lane]),
      .bist_mask_data   (mask_data[lane])
    );

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      assign bist_port_a[2 * channel + lane] = read_data[lane][channel];
      assign bist_port_b[2 * channel + lane] = port_b_data[lane][channel];
    end
  end

  cov_left_cover #(
    .TILE_ROWS (TILE_ROWS)
  ) u_left_cover (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .lc_valid   (lc_valid),
    .lc_bank    (lc_bank),
    .lc_row     (lc_row),
    .lc_mask    (lc_mask),
    .lc_dir     (lc_dir),
    .lc_busy    (lc_busy),
    .lc_rd_en   (lc_rd_en),
    .lc_rd_bank (lc_rd_bank),
    .lc_rd_row  (lc_rd_row),
    .lc_rd_data (lc_rd_data),
    .lc_clr     (lc_clr)
  );

  cov_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .sram_hold      (sram_hold),
    .bist_hold      (bist_hold),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .seq_kind       (seq_kind),
    .seq_data       (seq_data),
    .bank_ready     (bank_ready),
    .accept_en      (accept_en),
    .lane0_busy     (lane_busy[0]),
    .lane1_busy     (lane_busy[1]),
    .lc_busy        (lc_busy),
    .tile_ready     (tile_ready),
    .tile_start     (tile_start),
    .start_bank     (start_bank),
    .start_fill     (start_fill),
    .start_origin   (start_origin),
    .tile_done      (tile_done),
    .tile_done_bank (tile_done_bank),
    .status_request (status_request),
    .status_accept  (status_accept),
    .status_taken   (status_taken),
    .status_word    (status_word),
    .sweep_write    (sweep_write),
    .sweep_addr     (sweep_addr)
  );

  cov_resolve #(
    .TILE_ROWS (TILE_ROWS)
  ) u_resolve (
    .clk            (clk),
    .rst_n          (rst_sync_n),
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
    .even_data      (read_data[0]),
    .odd_data       (read_data[1]),
    .lc_rd_en       (lc_rd_en),
    .lc_rd_bank     (lc_rd_bank),
    .lc_rd_row      (lc_rd_row),
    .lc_clr         (lc_clr),
    .lc_rd_data     (lc_rd_data),
    .beat_valid     (beat_valid),
    .beat_status    (beat_status),
    .beat_last      (beat_last),
    .beat_origin    (beat_origin),
    .pop_even       (pop_even),
    .pop_odd        (pop_odd)
  );

  cov_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .beat_valid    (beat_valid),
    .beat_status   (beat_status),
    .beat_last     (beat_last),
    .beat_origin   (beat_origin),
    .pop_even      (pop_even),
    .pop_odd       (pop_odd),
    .status_word   (status_word),
    .status_taken  (status_taken),
    .credit_return (credit_return),
    .cov_tvalid    (cov_tvalid),
    .cov_tready    (cov_tready),
    .cov_tdata     (cov_tdata),
    .cov_tlast     (cov_tlast),
    .cov_tuser     (cov_tuser)
  );

  cov_bist u_bist (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_mode         (scan_mode),
    .bist_en           (bist_en),
    .bist_sel          (bist_sel),
    .bist_port         (bist_port),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_rdata        (bist_rdata),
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
    .port_a_data       (bist_port_a),
    .port_b_data       (bist_port_b),
    .mask_data         (mask_data)
  );

  // spare cells for metal-only changes
  for (genvar group = 0; group < SPARE_GROUPS; group++) begin : u_spare
    cov_spare_group u_group (
      .clk     (clk),
      .rst_n   (rst_sync_n),
      .scan_en (scan_en)
    );
  end

endmodule
