module cov_egress (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            beat_valid,
  input  logic            beat_status,
  input  logic            beat_last,
  input  logic [15:0]     beat_origin,
  input  logic [1:0][3:0] pop_even,
  input  logic [1:0][3:0] pop_odd,
  input  logic [31:0]     status_word,
  output logic            status_taken,
  output logic            credit_return,

  output logic            cov_tvalid,
  input  logic            cov_tready,
  output logic [31:0]     cov_tdata,
  output logic            cov_tlast,
  output logic            cov_tuser
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic        last;
    logic        user;
    logic [31:0] data;
  } beat_t;

  beat_t      fifo [DEPTH];
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [3:0] count;

  logic [4:0] even_sum;
  logic [4:0] odd_sum;
  (* keep *) logic status_saturation;
  beat_t      incoming;
  logic       out_load;
  logic       from_fifo;
  logic       direct;
  logic       push;

  // coverage of both halves
  assign even_sum = {1'b0, pop_even[0]} + {1'b0, pop_even[1]};
  assign odd_sum = {1'b0, pop_odd[0]} + {1'b0, pop_odd[1]};

  // status bit 8 is reserved for the saturation flag and held low by this one
  // cell, which a metal change replaces with a spare mux
  sg13g2_and2_1 u_status_saturation (
    .A (status_word[8]),
    .B (1'b0),
    .X (status_saturation)
  );

  always_comb begin
    incoming.last = beat_last || beat_status;
    incoming.user = beat_status;
    if (beat_status) begin
      incoming.data = {status_word[31:9], status_saturation, status_word[7:0]};
    end else begin
      incoming.data = {beat_origin, 3'b000, odd_sum, 3'b000, even_sum};
    end
  end

  assign status_taken = beat_valid && beat_status;

  // skid fifo, bypassed when empty
  assign out_load = !cov_tvalid || cov_tready;
  assign from_fifo = out_load && (count != 4'd0);
  assign direct = out_load && (count == 4'd0) && beat_valid;
  assign push = beat_valid && !direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        fifo[slot] <= '0;
      end
    end else if (push) begin
      fifo[write_ptr] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'h0;
      read_ptr <= 3'h0;
      count <= 4'h0;
      credit_return <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'h1;
      end
      if (from_fifo) begin
        read_ptr <= read_ptr + 3'h1;
      end
      count <= count + 4'(push) - 4'(from_fifo);
      credit_return <= from_fifo || direct;
    end
  end

  // output register, whose load enable takes cov_tready unregistered because a
  // registered copy could not keep one beat per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_tvalid <= 1'b0;
      cov_tdata <= 32'h0000_0000;
      cov_tlast <= 1'b0;
      cov_tuser <= 1'b0;
    end else if (out_load) begin
      cov_tvalid <= from_fifo || direct;
      cov_tdata <= from_fifo ? fifo[read_ptr].data : incoming.data;
      cov_tlast <= from_fifo ? fifo[read_ptr].last : incoming.last;
      cov_tuser <= from_fifo ? fifo[read_ptr].user : incoming.user;
    end
  end

  fifo_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(push && count == 4'(DEPTH))
  );

endmodule
