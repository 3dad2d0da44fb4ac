module cov_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_hold,
  input  logic        bist_hold,

  input  logic        seq_valid,
  output logic        seq_ready,
  input  logic        seq_kind,
  input  logic [31:0] seq_data,
  output logic [1:0]  bank_ready,
  output logic        accept_en,

  input  logic [1:0]  lane0_busy,
  input  logic [1:0]  lane1_busy,
  input  logic [1:0]  lc_busy,

  input  logic        tile_ready,
  output logic        tile_start,
  output logic        start_bank,
  output logic        start_fill,
  output logic [15:0] start_origin,
  input  logic        tile_done,
  input  logic        tile_done_bank,

  output logic        status_request,
  input  logic        status_accept,
  input  logic        status_taken,
  output logic [31:0] status_word,

  output logic        sweep_write,
  output logic [7:0]  sweep_addr
);

  localparam logic KIND_CLOSE = 1'b0;

  logic        next_bank;
  logic        sweep_done;
  logic        close_pending;
  logic        pending_bank;
  logic        pending_fill;
  logic [15:0] pending_origin;
  logic        status_pending;
  logic        status_issued;

  logic        can_take;
  logic        close_take;
  logic        status_take;
  logic [1:0]  buffer_busy;
  logic        close_bank;
  logic        sweep_last;

  assign buffer_busy = lane0_busy | lane1_busy | lc_busy;

  // a close waits until its buffer is free of the previous resolve, so that
  // the tile_done of that resolve never sets bank_ready after the close
  assign can_take = sweep_done && !close_pending && !status_pending;
  assign seq_ready = can_take && ((seq_kind != KIND_CLOSE) || bank_ready[next_bank]);
  assign close_take = seq_valid && seq_ready && (seq_kind == KIND_CLOSE);
  assign status_take = seq_valid && seq_ready && (seq_kind != KIND_CLOSE);

  // start at once when the lanes and left cover are drained
  assign close_bank = close_pending ? pending_bank : next_bank;
  assign tile_start = (close_take || close_pending) && tile_ready && !buffer_busy[close_bank];
  assign start_bank = close_bank;
  assign start_fill = close_pending ? pending_fill : seq_data[16];
  assign start_origin = close_pending ? pending_origin : seq_data[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bank <= 1'b0;
      close_pending <= 1'b0;
      pending_bank <= 1'b0;
      pending_fill <= 1'b0;
      pending_origin <= 16'h0000;
    end else begin
      if (close_take) begin
        next_bank <= !next_bank;
        pending_bank <= next_bank;
        pending_fill <= seq_data[16];
        pending_origin <= seq_data[15:0];
      end
      close_pending <= (close_take || close_pending) && !tile_start;
    end
  end

  // buffer roles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ready <= 2'b00;
    end else if (!sweep_done) begin
      bank_ready <= {2{sweep_last}};
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (close_take && (next_bank == bank[0])) begin
          bank_ready[bank] <= 1'b0;
        end else if (tile_done && (tile_done_bank == bank[0])) begin
          bank_ready[bank] <= 1'b1;
        end
      end
    end
  end

  // status ordering
  assign status_request = status_pending && !status_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      status_issued <= 1'b0;
      status_word <= 32'h0000_0000;
    end else begin
      if (status_take) begin
        status_pending <= 1'b1;
        status_word <= seq_data;
      end else if (status_taken) begin
        status_pending <= 1'b0;
      end
      if (status_taken) begin
        status_issued <= 1'b0;
      end else if (status_accept) begin
        status_issued <= 1'b1;
      end
    end
  end

  // clear sweep of every counter word, restarted from word 0 after a scan or
  // bist hold because the writes in flight are lost
  assign sweep_last = !sweep_done && !sram_hold && sweep_write && (sweep_addr == 8'hff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_write <= 1'b0;
      sweep_addr <= 8'h00;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      if (sram_hold) begin
        sweep_write <= 1'b0;
        sweep_addr <= 8'h00;
      end else if (sweep_last) begin
        sweep_write <= 1'b0;
        sweep_done <= 1'b1;
      end else begin
        sweep_write <= 1'b1;
        sweep_addr <= sweep_write ? sweep_addr + 8'h01 : 8'h00;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_en <= 1'b0;
    end else begin
      accept_en <= sweep_done && !bist_hold;
    end
  end

endmodule
