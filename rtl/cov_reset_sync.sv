module cov_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // the tester drives the reset directly in scan mode
  sg13g2_mux2_1 u_bypass (.A0(second_q), .A1(rst_n), .S(scan_mode), .X(rst_sync_n));

endmodule
