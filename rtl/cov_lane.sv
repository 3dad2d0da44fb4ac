module cov_lane #(
  parameter int LANE = 0,
  parameter int QUEUE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sram_hold,

  input  logic             upd_valid,
  output logic             upd_ready,
  input  logic             upd_bank,
  input  logic [3:0]       upd_row,
  input  logic [3:0]       upd_pair,
  input  logic [15:0]      upd_cur,
  input  logic [15:0]      upd_prev,
  input  logic [7:0]       upd_index,
  input  logic             upd_dir,

  output logic             mask_idle,
  input  logic             mask_we,
  input  logic [7:0]       mask_addr,
  input  logic [15:0]      mask_wdata,

  output logic [1:0]       lane_busy,

  input  logic             res_read,
  input  logic             res_bank,
  input  logic [7:0]       res_addr,
  output logic [3:0][31:0] read_data,

  input  logic             sweep_write,
  input  logic [7:0]       sweep_addr,

  input  logic             bist_enable,
  input  logic [3:0]       bist_men_a,
  input  logic [3:0]       bist_men_b,
  input  logic             bist_men_mask,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [7:0]       bist_addr,
  input  logic [31:0]      bist_data,
  output logic [3:0][31:0] bist_port_b_data,
  output logic [15:0]      bist_mask_data
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic        bank;
    logic [3:0]  row;
    logic [3:0]  pair;
    logic [15:0] cur;
    logic [15:0] prev;
    logic [7:0]  index;
    logic        dir;
  } entry_t;

  typedef struct packed {
    logic        bank;
    logic [3:0]  row;
    logic [3:0]  pair;
    logic [15:0] cur;
    logic [15:0] prev;
    logic        dir;
  } stage_t;

  entry_t                  queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    mask_busy;
  assign mask_idle = !mask_busy;
  logic [COUNT_BITS-1:0]   bank1_count;
  logic [COUNT_BITS-1:0]   bank1_count_next;
  logic                    push;
  logic                    pop;
  entry_t                  incoming;
  entry_t                  head;

  logic                    p1_valid;
  stage_t                  p1;
  logic                    p2_valid;
  stage_t                  p2;
  logic [15:0]             p2_table;
  logic [15:0]             mask_rdata;
  logic [15:0]             update_mask;

  // valid and bank of the mouth, s1 and s2 stages in the channels
  logic [2:0]              tail_valid;
  logic [2:0]              tail_bank;
  logic [1:0]              queued;
  logic [1:0]              stage_busy;

  // update queue
  assign incoming = '{bank: upd_bank, row: upd_row, pair: upd_pair, cur: upd_cur, prev: upd_prev, index: upd_index, dir: upd_dir};
  assign push = upd_valid && upd_ready;
  assign pop = count != '0;
  assign head = queue[read_ptr];

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign bank1_count_next = bank1_count + COUNT_BITS'(push && upd_bank) - COUNT_BITS'(pop && head.bank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        queue[slot] <= '0;
      end
    end else if (push) begin
      queue[write_ptr] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      bank1_count <= '0;
      upd_ready <= 1'b0;
      mask_busy <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count_next;
      bank1_count <= bank1_count_next;
      upd_ready <= count_next < COUNT_BITS'(QUEUE_DEPTH);
      mask_busy <= count_next != '0;
    end
  end

  // mask table
  cov_sram_mask u_mask (
    .clk         (clk),
    .sram_hold   (sram_hold),
    .read_en     (pop),
    .write_en    (mask_we),
    .addr        (mask_we ? mask_addr : head.index),
    .write_data  (mask_wdata),
    .read_data   (mask_rdata),
    .bist_enable (bist_enable),
    .bist_men    (bist_men_mask),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data[15:0])
  );

  // table read stage, entry registered at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1 <= '0;
      p2_valid <= 1'b0;
      p2 <= '0;
      p2_table <= 16'h0000;
    end else begin
      p1_valid <= pop;
      p1 <= '{bank: head.bank, row: head.row, pair: head.pair, cur: head.cur, prev: head.prev, dir: head.dir};
      p2_valid <= p1_valid;
      p2 <= p1;
      p2_table <= mask_rdata;
    end
  end

  assign bist_mask_data = p2_table;

  // update mask
  assign update_mask = (p2.cur & p2_table) | (p2.prev & ~p2_table);

  // broadcast to the four channels
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar half = 0; half < 2; half++) begin : g_half
      cov_rmw #(
        .BUFFER (buffer)
      ) u_rmw (
        .clk              (clk),
        .rst_n            (rst_n),
        .sram_hold        (sram_hold),
        .upd_valid        (p2_valid),
        .upd_bank         (p2.bank),
        .upd_addr         ({p2.row, p2.pair}),
        .upd_mask         (update_mask[8 * half +: 8]),
        .upd_dir          (p2.dir),
        .res_read         (res_read),
        .res_bank         (res_bank),
        .res_addr         (res_addr),
        .read_data        (read_data[2 * buffer + half]),
        .sweep_write      (sweep_write),
        .sweep_addr       (sweep_addr),
        .bist_enable      (bist_enable),
        .bist_men_a       (bist_men_a[2 * buffer + half]),
        .bist_men_b       (bist_men_b[2 * buffer + half]),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_port_b_data (bist_port_b_data[2 * buffer + half])
      );
    end
  end

  // busy per buffer, through the cycle in which the macro takes the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 3'b000;
      tail_bank <= 3'b000;
      lane_busy <= 2'b00;
    end else begin
      tail_valid <= {tail_valid[1:0], p2_valid};
      tail_bank <= {tail_bank[1:0], p2.bank};
      lane_busy <= queued | stage_busy;
    end
  end

  assign queued[1] = (bank1_count != '0) || (push && upd_bank);
  assign queued[0] = (count != bank1_count) || (push && !upd_bank);

  for (genvar bank = 0; bank < 2; bank++) begin : g_busy
    assign stage_busy[bank] = (p1_valid && (p1.bank == bank[0]))
                            || (p2_valid && (p2.bank == bank[0]))
                            || ((tail_valid & ~(tail_bank ^ {3{bank[0]}})) != 3'b000);
  end

endmodule
