module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);

  output Q;
  input CLK, D, RESET_B, SCD, SCE;

  // only the drive differs from the drive-1 cell
  sg13g2_sdfrbpq_1 u_cell (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

endmodule
