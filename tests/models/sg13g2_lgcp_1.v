module sg13g2_lgcp_1 (GCLK, CLK, GATE);

  output reg GCLK;
  input CLK, GATE;

  bit window = 1'b0;
  logic pre;
  logic enable;
  logic last_clock = 1'bx;

  always @(reset_window_pkg::capture) begin
    pre = GATE;
    window = 1'b1;
  end

  always @(reset_window_pkg::close)
    window = 1'b0;

  // the latch, its choice at the rising edge and GCLK in one process, so that GCLK never pulses in zero time
  always @(CLK or GATE) begin
    if (CLK === 1'b0)
      enable = GATE;
    else if (CLK === 1'b1) begin
      if (last_clock !== 1'b1 && window)
        enable = reset_window_pkg::settle($sformatf("%m"), pre, enable);
    end else if (enable !== GATE)
      enable = 1'bx;
    last_clock = CLK;
    GCLK = CLK & enable;
  end

endmodule
