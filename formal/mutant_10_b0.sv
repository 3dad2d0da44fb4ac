module mutant_10_b0 #(
    parameter bit EVERY_CYCLE = 0
) (
    input logic            clk,
    input logic            rst_n,
    input logic            beat_valid,
    input logic            beat_status,
    input logic            beat_last,
    input logic [15:0]     beat_origin,
    input logic [1:0][3:0] pop_even,
    input logic [1:0][3:0] pop_odd,
    input logic [31:0]     status_word,
    input logic            saturation_flag,
    input logic            cov_tready
);

    // one copy of the outputs for the design (0) and the mutant (1)
    logic [1:0]       status_taken;
    logic [1:0]       credit_return;
    logic [1:0]       cov_tvalid;
    logic [1:0][31:0] cov_tdata;
    logic [1:0]       cov_tlast;
    logic [1:0]       cov_tuser;

    cov_egress design_egress (
        .clk             (clk),
        .rst_n           (rst_n),
        .beat_valid      (beat_valid),
        .beat_status     (beat_status),
        .beat_last       (beat_last),
        .beat_origin     (beat_origin),
        .pop_even        (pop_even),
        .pop_odd         (pop_odd),
        .status_word     (status_word),
        .saturation_flag (saturation_flag),
        .status_taken    (status_taken[0]),
        .credit_return   (credit_return[0]),
        .cov_tvalid      (cov_tvalid[0]),
        .cov_tready      (cov_tready),
        .cov_tdata       (cov_tdata[0]),
        .cov_tlast       (cov_tlast[0]),
        .cov_tuser       (cov_tuser[0])
    );

    cov_egress_mutant mutant_egress (
        .clk             (clk),
        .rst_n           (rst_n),
        .beat_valid      (beat_valid),
        .beat_status     (beat_status),
        .beat_last       (beat_last),
        .beat_origin     (beat_origin),
        .pop_even        (pop_even),
        .pop_odd         (pop_odd),
        .status_word     (status_word),
        .saturation_flag (saturation_flag),
        .status_taken    (status_taken[1]),
        .credit_return   (credit_return[1]),
        .cov_tvalid      (cov_tvalid[1]),
        .cov_tready      (cov_tready),
        .cov_tdata       (cov_tdata[1]),
        .cov_tlast       (cov_tlast[1]),
        .cov_tuser       (cov_tuser[1])
    );

    // reset in the first cycle
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    // outputs to the rest of the top
    always_comb begin
        assert (status_taken[0] == status_taken[1]);
        assert (credit_return[0] == credit_return[1]);
        assert (cov_tvalid[0] == cov_tvalid[1]);
        assert (cov_tlast[0] == cov_tlast[1]);
        assert (cov_tuser[0] == cov_tuser[1]);
        if (cov_tvalid[0] || EVERY_CYCLE) begin
            assert (cov_tdata[0] == cov_tdata[1]);
        end
    end

    // slots written since the reset, counted up to all eight; pushes fill the slots in order from slot 0
    logic [3:0] filled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= 4'd0;
        end else if (design_egress.push && filled != 4'd8) begin
            filled <= filled + 4'd1;
        end
    end

    // strengthening
    always_comb begin
        assert (design_egress.write_ptr == mutant_egress.write_ptr);
        assert (design_egress.read_ptr == mutant_egress.read_ptr);
        assert (design_egress.count == mutant_egress.count);
        assert (design_egress.write_ptr == design_egress.read_ptr + design_egress.count[2:0]);
        assert (filled <= 4'd8);
        if (filled != 4'd8) begin
            assert (design_egress.write_ptr == filled[2:0]);
            assert (design_egress.count <= filled);
        end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        always_comb begin
            if (4'(slot) < filled) begin
                assert (design_egress.fifo[slot] == mutant_egress.fifo[slot]);
            end
        end
    end

endmodule

module sg13g2_and2_1 (
    input  logic A,
    input  logic B,
    output logic X
);

    assign X = A & B;

endmodule
