module cov_spare_group (
  input logic clk,
  input logic rst_n,
  input logic scan_en
);

  // outputs stay open until a metal change connects them
  logic flop_q;
  logic mux2_x;
  logic nand2_y;
  logic nor2_y;
  logic nand4_y;
  logic nor4_y;
  logic inv_y;
  logic a21oi_y;
  logic o21ai_y;

  sg13g2_sdfrbpq_1 u_spare_flop (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (1'b0),
    .SCD     (1'b0),
    .SCE     (scan_en),
    .Q       (flop_q)
  );

  sg13g2_mux2_1 u_spare_mux2 (
    .A0 (1'b0),
    .A1 (1'b0),
    .S  (1'b0),
    .X  (mux2_x)
  );

  sg13g2_nand2_1 u_spare_nand2 (
    .A (1'b0),
    .B (1'b0),
    .Y (nand2_y)
  );

  sg13g2_nor2_1 u_spare_nor2 (
    .A (1'b0),
    .B (1'b0),
    .Y (nor2_y)
  );

  sg13g2_nand4_1 u_spare_nand4 (
    .A (1'b0),
    .B (1'b0),
    .C (1'b0),
    .D (1'b0),
    .Y (nand4_y)
  );

  sg13g2_nor4_1 u_spare_nor4 (
    .A (1'b0),
    .B (1'b0),
    .C (1'b0),
    .D (1'b0),
    .Y (nor4_y)
  );

  sg13g2_inv_1 u_spare_inv (
    .A (1'b0),
    .Y (inv_y)
  );

  sg13g2_a21oi_1 u_spare_a21oi (
    .A1 (1'b0),
    .A2 (1'b0),
    .B1 (1'b0),
    .Y  (a21oi_y)
  );

  sg13g2_o21ai_1 u_spare_o21ai (
    .A1 (1'b0),
    .A2 (1'b0),
    .B1 (1'b0),
    .Y  (o21ai_y)
  );

endmodule
