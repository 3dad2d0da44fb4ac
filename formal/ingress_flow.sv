module ingress_flow #(
    parameter int LAG = 1
) (
    input logic        clk,
    input logic        edge_tvalid,
    input logic [63:0] edge_tdata,
    input logic        accept_en,
    input logic        rec_ready
);

    logic         rst_n;
    logic         edge_tready;
    logic         rec_valid;
    logic [1:0]   rec_kind;
    logic [63:0]  rec_data;
    logic [LAG:0] ready_seen;

    // reset in the first cycle only
    initial rst_n = 1'b0;

    always_ff @(posedge clk) begin
        rst_n <= 1'b1;
    end

    cov_ingress dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .edge_tvalid (edge_tvalid),
        .edge_tready (edge_tready),
        .edge_tdata  (edge_tdata),
        .accept_en   (accept_en),
        .rec_valid   (rec_valid),
        .rec_ready   (rec_ready),
        .rec_kind    (rec_kind),
        .rec_data    (rec_data)
    );

    // sender: a beat in cycle t only after edge_tready high in cycle t - LAG
    always_ff @(posedge clk) begin
        ready_seen <= {ready_seen[LAG-1:0], edge_tready};
    end

    always_comb begin
        if (rst_n) begin
            assume (!edge_tvalid || ready_seen[LAG-1]);
        end
    end

    // a beat is dropped only while the ingress does not accept
    always_comb begin
        if (rst_n) begin
            assert (!dut.drop || !accept_en);
        end
    end

endmodule
