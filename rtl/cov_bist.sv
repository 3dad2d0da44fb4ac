module cov_bist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_mode,

  input  logic            bist_en,
  input  logic [3:0]      bist_sel,
  input  logic            bist_port,
  input  logic [7:0]      bist_addr,
  input  logic [31:0]     bist_wdata,
  input  logic            bist_wen,
  input  logic            bist_ren,
  output logic [31:0]     bist_rdata,

  output logic            bist_hold,
  output logic            sram_hold,

  output logic            macro_bist_enable,
  output logic            macro_bist_write,
  output logic            macro_bist_read,
  output logic [7:0]      macro_bist_addr,
  output logic [31:0]     macro_bist_data,
  output logic [7:0]      macro_men_a,
  output logic [7:0]      macro_men_b,
  output logic [1:0]      macro_men_mask,

  input  logic [7:0][31:0] port_a_data,
  input  logic [7:0][31:0] port_b_data,
  input  logic [1:0][15:0] mask_data
);

  // enable_q[0] is the input register and enable_q[1] drives BIST_EN
  logic [3:0]  enable_q;
  logic [7:0]  men_a_q;
  logic [7:0]  men_b_q;
  logic [1:0]  men_mask_q;
  logic        access_allowed;
  logic [3:0]  sel_q;
  logic [3:0]  sel_d1;
  logic [3:0]  sel_d2;
  logic        port_q;
  logic        port_d1;
  logic        port_d2;
  logic        read_q;
  logic        read_d1;
  logic        read_d2;
  logic [31:0] selected;

  // input registers and per-port strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 4'h0;
      men_a_q <= 8'h00;
      men_b_q <= 8'h00;
      men_mask_q <= 2'b00;
      sel_q <= 4'h0;
      port_q <= 1'b0;
      macro_bist_write <= 1'b0;
      macro_bist_read <= 1'b0;
      macro_bist_addr <= 8'h00;
      macro_bist_data <= 32'h0000_0000;
    end else begin
      enable_q <= {enable_q[2:0], bist_en};
      for (int macro = 0; macro < 8; macro++) begin
        men_a_q[macro] <= (bist_wen || bist_ren) && (bist_sel == 4'(macro)) && !bist_port;
        men_b_q[macro] <= (bist_wen || bist_ren) && (bist_sel == 4'(macro)) && bist_port;
      end
      men_mask_q[0] <= (bist_wen || bist_ren) && (bist_sel == 4'd8);
      men_mask_q[1] <= (bist_wen || bist_ren) && (bist_sel == 4'd9);
      sel_q <= bist_sel;
      port_q <= bist_port;
      macro_bist_write <= bist_wen;
      macro_bist_read <= bist_ren;
      macro_bist_addr <= bist_addr;
      macro_bist_data <= bist_wdata;
    end
  end

  assign macro_bist_enable = enable_q[1];

  // the macros take no access in the cycle before or after BIST_EN changes,
  // so strobes pass only while BIST_EN and both neighbours are high
  assign access_allowed = enable_q[0] && enable_q[1] && enable_q[2] && !scan_mode;
  assign macro_men_a = men_a_q & {8{access_allowed}};
  assign macro_men_b = men_b_q & {8{access_allowed}};
  assign macro_men_mask = men_mask_q & {2{access_allowed}};

  // functional enables low from one cycle before BIST_EN rises to two after it falls
  assign bist_hold = enable_q != 4'h0;
  assign sram_hold = bist_hold || scan_mode;

  // read return, four cycles after the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_d1 <= 4'h0;
      sel_d2 <= 4'h0;
      port_d1 <= 1'b0;
      port_d2 <= 1'b0;
      read_q <= 1'b0;
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      sel_d1 <= sel_q;
      sel_d2 <= sel_d1;
      port_d1 <= port_q;
      port_d2 <= port_d1;
      read_q <= bist_ren;
      read_d1 <= read_q && access_allowed;
      read_d2 <= read_d1;
    end
  end

  always_comb begin
    selected = 32'h0000_0000;
    if (sel_d2 < 4'd8) begin
      selected = port_d2 ? port_b_data[sel_d2[2:0]] : port_a_data[sel_d2[2:0]];
    end else if (sel_d2 == 4'd8) begin
      selected = {16'h0000, mask_data[0]};
    end else if (sel_d2 == 4'd9) begin
      selected = {16'h0000, mask_data[1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= 32'h0000_0000;
    end else if (read_d2) begin
      bist_rdata <= selected;
    end
  end

endmodule
