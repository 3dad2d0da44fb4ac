module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);

  output Q;
  input CLK, D, RESET_B;

  // only the drive differs from the drive-1 cell
  sg13g2_dfrbpq_1 u_cell (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));

endmodule
