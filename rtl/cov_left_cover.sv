module cov_left_cover #(
  parameter int TILE_ROWS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lc_valid,
  input  logic        lc_bank,
  input  logic [3:0]  lc_row,
  input  logic [15:0] lc_mask,
  input  logic        lc_dir,
  output logic [1:0]  lc_busy,

  input  logic        lc_rd_en,
  input  logic        lc_rd_bank,
  input  logic [3:0]  lc_rd_row,
  output logic [95:0] lc_rd_data,
  input  logic        lc_clr
);

  logic [1:0][TILE_ROWS-1:0][95:0] counts;

  logic        change_valid;
  logic        change_bank;
  logic [3:0]  change_row;
  logic [15:0] change_mask;
  logic        change_dir;
  logic [95:0] change_old;
  logic [95:0] change_new;

  logic        clear_bank;
  logic [3:0]  clear_row;

  // change register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_valid <= 1'b0;
      change_bank <= 1'b0;
      change_row <= 4'h0;
      change_mask <= 16'h0000;
      change_dir <= 1'b0;
    end else begin
      change_valid <= lc_valid;
      change_bank <= lc_bank;
      change_row <= lc_row;
      change_mask <= lc_mask;
      change_dir <= lc_dir;
    end
  end

  assign lc_busy[0] = change_valid && !change_bank;
  assign lc_busy[1] = change_valid && change_bank;

  // shared row adder
  always_comb begin
    change_old = '0;
    for (int row = 0; row < TILE_ROWS; row++) begin
      if (change_row == 4'(row)) begin
        change_old = change_bank ? counts[1][row] : counts[0][row];
      end
    end
  end

  for (genvar sample = 0; sample < 16; sample++) begin : g_sample
    logic [5:0] count;
    logic       saturate;

    assign count = change_old[6 * sample +: 6];
    assign saturate = change_dir ? (count == 6'b100000) : (count == 6'b011111);
    assign change_new[6 * sample +: 6] = (change_mask[sample] && !saturate)
                                       ? (change_dir ? count - 6'd1 : count + 6'd1)
                                       : count;
  end

  // resolve read, and the clear of that row one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lc_rd_data <= '0;
      clear_bank <= 1'b0;
      clear_row <= 4'h0;
    end else if (lc_rd_en) begin
      lc_rd_data <= lc_rd_bank ? counts[1][lc_rd_row] : counts[0][lc_rd_row];
      clear_bank <= lc_rd_bank;
      clear_row <= lc_rd_row;
    end
  end

  // rows, each behind its own clock gate
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        bank_clear;
    logic [95:0] bank_next;

    // one zero path per bank, so the row gates alone choose which row loads
    assign bank_clear = lc_clr && (clear_bank == bank[0]);
    assign bank_next = bank_clear ? 96'h0 : change_new;

    for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
      logic        add_here;
      logic        clear_here;
      logic        gated_clk;
      logic [95:0] count_q;

      assign add_here = change_valid && (change_bank == bank[0]) && (change_row == 4'(row));
      assign clear_here = lc_clr && (clear_bank == bank[0]) && (clear_row == 4'(row));

      cov_clock_gate u_gate (
        .clk       (clk),
        .enable    (add_here || clear_here),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          count_q <= 96'h0;
        end else begin
          count_q <= bank_next;
        end
      end

      assign counts[bank][row] = count_q;

    end

    add_clear_apart: assert property (
      @(posedge clk) disable iff (!rst_n)
      !(bank_clear && change_valid && (change_bank == bank[0]))
    );
  end

endmodule
