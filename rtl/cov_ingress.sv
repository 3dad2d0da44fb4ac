module cov_ingress (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        edge_tvalid,
    output logic        edge_tready,
    input  logic [63:0] edge_tdata,

    input  logic        accept_en,

    output logic        rec_valid,
    input  logic        rec_ready,
    output logic [1:0]  rec_kind,
    output logic [63:0] rec_data
);

    localparam int DEPTH = 8;

    // ready falls once this many entries or fewer would stay free
    localparam logic [3:0] READY_RESERVE = 4'd2;

    localparam logic [1:0] KIND_EDGE = 2'd0;
    localparam logic [1:0] KIND_CLOSE = 2'd1;
    localparam logic [1:0] KIND_MASK = 2'd2;
    localparam logic [1:0] KIND_STATUS = 2'd3;

    // input register
    logic        in_valid;
    logic [63:0] in_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_data <= '0;
        end else begin
            in_valid <= edge_tvalid;
            in_data <= edge_tdata;
        end
    end

    // fifo state
    logic [63:0] fifo_mem [DEPTH];
    logic [2:0]  rd_ptr;
    logic [2:0]  wr_ptr;
    logic [3:0]  fifo_count;
    logic [3:0]  count_next;
    logic [3:0]  fifo_free;

    logic        fifo_empty;
    logic        in_take;
    logic        head_valid;
    logic [63:0] head;
    logic        pop;
    logic        room;
    logic        push;
    logic        fifo_pop;
    logic        drop;

    assign fifo_empty = (fifo_count == 4'd0);
    assign in_take = in_valid && accept_en;
    assign head_valid = !fifo_empty || in_take;
    assign head = fifo_empty ? in_data : fifo_mem[rd_ptr];

    // decode
    logic [1:0] head_type;
    logic [3:0] head_sub;
    logic       is_edge;
    logic       is_close;
    logic       is_fill;
    logic       is_origin;
    logic       is_mask;
    logic       is_status;
    logic       is_unknown;
    logic       forward;
    logic       rec_free;

    assign head_type = head[63:62];
    assign head_sub = head[61:58];
    assign is_edge = (head_type == 2'd0);
    assign is_close = (head_type == 2'd1);
    assign is_fill = (head_type == 2'd2) && (head_sub == 4'd0);
    assign is_origin = (head_type == 2'd2) && (head_sub == 4'd1);
    assign is_mask = (head_type == 2'd2) && (head_sub == 4'd2);
    assign is_status = (head_type == 2'd2) && (head_sub == 4'd3);
    assign is_unknown = !(is_edge || is_close || is_fill || is_origin || is_mask || is_status);
    assign forward = is_edge || is_close || is_mask || is_status;

    assign rec_free = !rec_valid || rec_ready;
    assign pop = head_valid && (!forward || rec_free);

    // fall-through when empty, so a beat popped straight from the input register is never stored
    assign fifo_pop = pop && !fifo_empty;
    assign room = (fifo_count != DEPTH[3:0]) || fifo_pop;
    assign push = in_take && room && !(fifo_empty && pop);
    assign drop = in_valid && (!accept_en || !room);

    assign count_next = fifo_count + {3'd0, push} - {3'd0, fifo_pop};
    assign fifo_free = DEPTH[3:0] - count_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_ptr <= '0;
            wr_ptr <= '0;
            fifo_count <= '0;
        end else begin
            if (fifo_pop) begin
                rd_ptr <= rd_ptr + 3'd1;
            end
            if (push) begin
                wr_ptr <= wr_ptr + 3'd1;
            end
            fifo_count <= count_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                fifo_mem[i] <= '0;
            end
        end else if (push) begin
            fifo_mem[wr_ptr] <= in_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_tready <= 1'b0;
        end else begin
            edge_tready <= accept_en && (fifo_free > READY_RESERVE);
        end
    end

    // configuration and flags
    logic        fill_rule;
    logic [15:0] origin;
    logic        overflow;
    logic        unknown;
    logic        edge_seen;
    logic [31:0] status_word;

    assign status_word = {29'd0, !edge_seen, unknown, overflow};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_rule <= 1'b0;
            origin <= '0;
            overflow <= 1'b0;
            unknown <= 1'b0;
            edge_seen <= 1'b0;
        end else begin
            if (pop && is_fill) begin
                fill_rule <= head[0];
            end
            if (pop && is_origin) begin
                origin <= head[15:0];
            end

            // a flag raised in the cycle of a status read is kept for the next read
            overflow <= (overflow && !(pop && is_status)) || drop;
            unknown <= (unknown && !(pop && is_status)) || (pop && is_unknown);

            if (pop && is_edge) begin
                edge_seen <= 1'b1;
            end else if (pop && is_close) begin
                edge_seen <= 1'b0;
            end
        end
    end

    // record register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_valid <= 1'b0;
            rec_kind <= '0;
            rec_data <= '0;
        end else if (rec_free) begin
            rec_valid <= pop && forward;
            if (pop && forward) begin
                if (is_edge) begin
                    rec_kind <= KIND_EDGE;
                    rec_data <= head;
                end else if (is_close) begin
                    rec_kind <= KIND_CLOSE;
                    rec_data <= {47'd0, fill_rule, origin};
                end else if (is_mask) begin
                    rec_kind <= KIND_MASK;
                    rec_data <= {40'd0, head[23:0]};
                end else begin
                    rec_kind <= KIND_STATUS;
                    rec_data <= {32'd0, status_word};
                end
            end
        end
    end

    fifo_bounded: assert property (@(posedge clk) fifo_count <= DEPTH[3:0]);
    no_push_when_full: assert property (@(posedge clk) !(fifo_count == DEPTH[3:0] && !fifo_pop && push));

endmodule
