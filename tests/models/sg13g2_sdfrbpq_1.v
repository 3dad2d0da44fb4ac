module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);

  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  bit window = 1'b0;
  logic pre;
  logic next;
  wire selected = (SCE === 1'b0) ? D : (SCE === 1'b1) ? SCD : (D === SCD) ? D : 1'bx;

  always @(reset_window_pkg::capture) begin
    pre = selected;
    window = 1'b1;
  end

  always @(reset_window_pkg::close)
    window = 1'b0;

  always @(negedge RESET_B)
    if (RESET_B === 1'b0)
      Q <= 1'b0;
    else if (Q !== 1'b0)
      Q <= 1'bx;

  always @(posedge CLK)
    if (RESET_B !== 1'b0) begin
      if (CLK !== 1'b1)
        next = (Q === selected) ? Q : 1'bx;
      else if (window && RESET_B === 1'b1)
        next = reset_window_pkg::settle($sformatf("%m"), pre, selected);
      else
        next = selected;
      Q <= (RESET_B === 1'b1 || next === 1'b0) ? next : 1'bx;
    end

endmodule
