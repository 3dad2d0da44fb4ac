module cov_sram_mask (
  input  logic        clk,
  input  logic        sram_hold,

  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_data
);

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       ((read_en | write_en) & ~sram_hold),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (16'hffff)
  );

endmodule
