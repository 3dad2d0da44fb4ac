module cov_sram_counter (
  input  logic        clk,
  input  logic        sram_hold,

  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  output logic [31:0] write_port_data,

  input  logic        bist_enable,
  input  logic        bist_men_a,
  input  logic        bist_men_b,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_data
);

  // port A only reads and port B only writes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_en & ~sram_hold),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_addr),
    .A_DIN       (32'h0000_0000),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'h0000_0000),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men_a),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (32'hffff_ffff),
    .B_CLK       (clk),
    .B_MEN       (write_en & ~sram_hold),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (write_port_data),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_men_b),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_data),
    .B_BIST_BM   (32'hffff_ffff)
  );

endmodule
