module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);

  output reg Q;
  input CLK, D, RESET_B;

  bit window = 1'b0;
  logic pre;
  logic next;

  always @(reset_window_pkg::capture) begin
    pre = D;
    window = 1'b1;
  end

  always @(reset_window_pkg::close)
    window = 1'b0;

  always @(negedge RESET_B)
    if (RESET_B === 1'b0)
      Q <= 1'b0;
    else if (Q !== 1'b0)
      Q <= 1'bx;

  // a clock edge to x keeps Q only where D equals it, as in the kit's table
  always @(posedge CLK)
    if (RESET_B !== 1'b0) begin
      if (CLK !== 1'b1)
        next = (Q === D) ? Q : 1'bx;
      else if (window && RESET_B === 1'b1)
        next = reset_window_pkg::settle($sformatf("%m"), pre, D);
      else
        next = D;
      Q <= (RESET_B === 1'b1 || next === 1'b0) ? next : 1'bx;
    end

endmodule
