module cov_resolve #(
  parameter int TILE_ROWS = 12
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             tile_start,
  input  logic             start_bank,
  input  logic             start_fill,
  input  logic [15:0]      start_origin,
  output logic             tile_ready,
  output logic             tile_done,
  output logic             tile_done_bank,
  input  logic             status_request,
  output logic             status_accept,
  input  logic             credit_return,

  output logic             res_read,
  output logic             res_bank,
  output logic [7:0]       res_addr,
  input  logic [3:0][31:0] even_data,
  input  logic [3:0][31:0] odd_data,

  output logic             lc_rd_en,
  output logic             lc_rd_bank,
  output logic [3:0]       lc_rd_row,
  output logic             lc_clr,
  input  logic [95:0]      lc_rd_data,

  output logic             beat_valid,
  output logic             beat_status,
  output logic             beat_last,
  output logic [15:0]      beat_origin,
  output logic [1:0][3:0]  pop_even,
  output logic [1:0][3:0]  pop_odd
);

  localparam logic [3:0] LAST_ROW = 4'(TILE_ROWS - 1);
  localparam int CREDITS = 8;

  logic        active;
  logic [3:0]  row;
  logic [3:0]  pair;
  logic        tile_bank;
  logic        tile_fill;
  logic [15:0] tile_origin;
  logic [3:0]  credits;
  logic [3:0]  credits_spent;
  assign credits = 4'(CREDITS) - credits_spent;

  logic        want_tile;
  logic        credit_ok;
  logic        tile_go;
  logic        status_go;
  logic [3:0]  issue_row;
  logic [3:0]  issue_pair;
  logic        issue_last;
  logic        issue_bank;
  logic        issue_fill;
  logic [15:0] issue_origin;

  logic        i_valid;
  logic        i_status;
  logic        i_last;
  logic        i_fill;
  logic [15:0] i_origin;

  logic        r_valid;
  logic        r_status;
  logic        r_last;
  logic        r_bank;
  logic        r_fill;
  logic [3:0]  r_row;
  logic [3:0]  r_pair;
  logic [15:0] r_origin;

  logic        p_valid;
  logic        p_status;
  logic        p_last;
  logic        p_bank;
  logic        p_fill;
  logic        p_first;
  logic [15:0] p_origin;

  // address sequence
  assign tile_ready = !active;
  assign want_tile = tile_start || active;
  assign credit_ok = (credits != 4'd0) || credit_return;
  assign tile_go = want_tile && credit_ok;
  assign status_go = status_request && !want_tile && credit_ok;
  assign status_accept = status_go;

  assign issue_row = tile_start ? 4'h0 : row;
  assign issue_pair = tile_start ? 4'h0 : pair;
  assign issue_last = (issue_row == LAST_ROW) && (issue_pair == 4'hf);
  assign issue_bank = tile_start ? start_bank : tile_bank;
  assign issue_fill = tile_start ? start_fill : tile_fill;
  assign issue_origin = tile_start ? start_origin : tile_origin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= 4'h0;
      pair <= 4'h0;
      tile_bank <= 1'b0;
      tile_fill <= 1'b0;
      tile_origin <= 16'h0000;
      credits_spent <= 4'd0;
    end else begin
      if (tile_start) begin
        tile_bank <= start_bank;
        tile_fill <= start_fill;
        tile_origin <= start_origin;
      end
      if (tile_go) begin
        active <= !issue_last;
        row <= (issue_pair == 4'hf) ? issue_row + 4'h1 : issue_row;
        pair <= issue_pair + 4'h1;
      end else if (tile_start) begin
        active <= 1'b1;
        row <= 4'h0;
        pair <= 4'h0;
      end
      credits_spent <= credits_spent + 4'(tile_go || status_go) - 4'(credit_return);
    end
  end

  // issue stage, at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_read <= 1'b0;
      res_bank <= 1'b0;
      res_addr <= 8'h00;
      i_valid <= 1'b0;
      i_status <= 1'b0;
      i_last <= 1'b0;
      i_fill <= 1'b0;
      i_origin <= 16'h0000;
    end else begin
      res_read <= tile_go;
      res_bank <= issue_bank;
      res_addr <= {issue_row, issue_pair};
      i_valid <= tile_go || status_go;
      i_status <= status_go;
      i_last <= tile_go && issue_last;
      i_fill <= issue_fill;
      i_origin <= issue_origin;
    end
  end

  assign tile_done = res_read && i_last;
  assign tile_done_bank = res_bank;

  // read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_status <= 1'b0;
      r_last <= 1'b0;
      r_bank <= 1'b0;
      r_fill <= 1'b0;
      r_row <= 4'h0;
      r_pair <= 4'h0;
      r_origin <= 16'h0000;
    end else begin
      r_valid <= i_valid;
      r_status <= i_status;
      r_last <= i_last;
      r_bank <= res_bank;
      r_fill <= i_fill;
      r_row <= res_addr[7:4];
      r_pair <= res_addr[3:0];
      r_origin <= i_origin;
    end
  end

  // left cover of the row, ready with the first word
  assign lc_rd_en = r_valid && !r_status && (r_pair == 4'h0);
  assign lc_rd_bank = r_bank;
  assign lc_rd_row = r_row;

  // prefix stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_status <= 1'b0;
      p_last <= 1'b0;
      p_bank <= 1'b0;
      p_fill <= 1'b0;
      p_first <= 1'b0;
      p_origin <= 16'h0000;
    end else begin
      p_valid <= r_valid;
      p_status <= r_status;
      p_last <= r_last;
      p_bank <= r_bank;
      p_fill <= r_fill;
      p_first <= r_pair == 4'h0;
      p_origin <= r_origin;
    end
  end

  assign lc_clr = p_valid && !p_status && p_first;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [31:0] even_word;
    logic [31:0] odd_word;
    logic [7:0]  even_covered;
    logic [7:0]  odd_covered;
    logic [3:0]  even_count;
    logic [3:0]  odd_count;

    assign even_word = p_bank ? even_data[2 + half] : even_data[half];
    assign odd_word = p_bank ? odd_data[2 + half] : odd_data[half];

    for (genvar i = 0; i < 8; i++) begin : g_sample
      logic [8:0] carry;
      logic [8:0] base;
      logic [8:0] even_step;
      logic [8:0] pair_step;
      logic [8:0] even_winding;
      logic [8:0] odd_winding;

      // both sums come from the same base so the carry loop holds one adder
      assign base = p_first ? {{3{lc_rd_data[48 * half + 6 * i + 5]}}, lc_rd_data[48 * half + 6 * i +: 6]} : carry;
      assign even_step = {{5{even_word[4 * i + 3]}}, even_word[4 * i +: 4]};
      assign pair_step = even_step + {{5{odd_word[4 * i + 3]}}, odd_word[4 * i +: 4]};
      assign even_winding = base + even_step;
      assign odd_winding = base + pair_step;

      assign even_covered[i] = p_fill ? even_winding[0] : (even_winding != 9'h000);
      assign odd_covered[i] = p_fill ? odd_winding[0] : (odd_winding != 9'h000);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          carry <= 9'h000;
        end else if (p_valid && !p_status) begin
          carry <= odd_winding;
        end
      end
    end

    always_comb begin
      even_count = 4'h0;
      odd_count = 4'h0;
      for (int i = 0; i < 8; i++) begin
        even_count = even_count + 4'(even_covered[i]);
        odd_count = odd_count + 4'(odd_covered[i]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pop_even[half] <= 4'h0;
        pop_odd[half] <= 4'h0;
      end else begin
        pop_even[half] <= even_count;
        pop_odd[half] <= odd_count;
      end
    end
  end

  // egress stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_status <= 1'b0;
      beat_last <= 1'b0;
      beat_origin <= 16'h0000;
    end else begin
      beat_valid <= p_valid;
      beat_status <= p_status;
      beat_last <= p_last;
      beat_origin <= p_origin;
    end
  end

  credits_bounded: assert property (
    @(posedge clk) disable iff (!rst_n)
    credits <= 4'(CREDITS)
  );

endmodule
