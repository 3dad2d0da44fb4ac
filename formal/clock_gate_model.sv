// Clock gate cell: the enable or the test enable passes a latch that is open while the clock is low, and the
// output is the clock while the latch holds 1. It stands in for the wrapper's kit cell with a free clock.
module cov_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    logic open;

    always_latch begin
        if (!clk) begin
            open = enable || scan_en;
        end
    end

    assign gated_clk = clk && open;

endmodule
