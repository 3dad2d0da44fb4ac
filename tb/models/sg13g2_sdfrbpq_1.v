// the kit's model loads D only through its timing checks, which the two-state simulator drops
module sg13g2_sdfrbpq_1 (
    output reg Q,
    input      CLK,
    input      D,
    input      RESET_B,
    input      SCD,
    input      SCE
);

    always @(posedge CLK or negedge RESET_B) begin
        if (!RESET_B) begin
            Q <= 1'b0;
        end else begin
            Q <= SCE ? SCD : D;
        end
    end

endmodule
