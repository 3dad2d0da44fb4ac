`timescale 1ns/1ps

module c0_bypass_tb;

  localparam int TILE_ROWS = 12;
  localparam int TILE_BEATS = 16 * TILE_ROWS;
  localparam int SUBSCANLINES = 16 * TILE_ROWS;
  localparam int TILES = 4;
  localparam int MAX_WEST = 2048;
  localparam int MAX_EAST = 4096;
  localparam int CYCLE_LIMIT = 20000;
  localparam int GAP_CYCLE_LIMIT = 10000;
  localparam int SWEEP_LIMIT = 1024;
  localparam int QUIET_CYCLES = 64;
  localparam int GAP_TILES = 12;
  localparam int ROW_EDGE_LIMIT = 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        edge_tvalid = 1'b0;
  logic        edge_tready;
  logic [63:0] edge_tdata = '0;
  logic        cov_tvalid;
  logic        cov_tready = 1'b0;
  logic [31:0] cov_tdata;
  logic        cov_tlast;
  logic        cov_tuser;
  logic [7:0]  scan_out;
  logic [31:0] bist_rdata;

  cov_raster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .edge_tvalid (edge_tvalid),
    .edge_tready (edge_tready),
    .edge_tdata  (edge_tdata),
    .cov_tvalid  (cov_tvalid),
    .cov_tready  (cov_tready),
    .cov_tdata   (cov_tdata),
    .cov_tlast   (cov_tlast),
    .cov_tuser   (cov_tuser),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .bist_en     (1'b0),
    .bist_sel    (4'h0),
    .bist_port   (1'b0),
    .bist_addr   (8'h00),
    .bist_wdata  (32'h0000_0000),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_rdata  (bist_rdata)
  );

  // clock
  real period_ns = 7.518;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int unsigned seed = 1;
  int cycle = 0;
  int cycle_limit = CYCLE_LIMIT;
  bit gaps = 1'b0;
  logic [31:0] random_state = 32'h1;

  // west stream and expected east stream, in order
  logic [63:0] west [0:MAX_WEST-1];
  int west_gap [0:MAX_WEST-1];
  int west_count = 0;
  int west_sent = 0;
  int idle_left = 0;
  bit west_enable = 1'b0;
  logic [2:0] ready_seen = '0;

  logic [33:0] east [0:MAX_EAST-1];
  int east_count = 0;
  int east_seen = 0;

  // block state as the interface specification defines it
  logic [15:0] table_entry [0:255];
  bit table_loaded [0:255];
  int counter [0:TILE_ROWS-1][0:31][0:15];
  int left_cover [0:TILE_ROWS-1][0:15];
  bit even_odd = 1'b0;
  bit idle = 1'b1;
  int origin_x = 0;
  int origin_y = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle=%0d: %s", cycle, message);
    $error("%s", message);
    $finish;
  endtask

  function automatic int saturate(input int value, input int low, input int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  // records
  function automatic logic [63:0] edge_record(input bit dir, input int y_first, input int y_last, input int x,
                                             input int dxdy);
    return {2'd0, dir, 8'(y_first), 8'(y_last), 20'(x), 25'(dxdy)};
  endfunction

  function automatic logic [63:0] close_record();
    return {2'd1, 62'd0};
  endfunction

  function automatic logic [63:0] rule_record(input bit rule);
    return {2'd2, 4'd0, 57'd0, rule};
  endfunction

  function automatic logic [63:0] origin_record(input int x, input int y);
    return {2'd2, 4'd1, 42'd0, 8'(y), 8'(x)};
  endfunction

  function automatic logic [63:0] table_record(input int address, input int entry);
    return {2'd2, 4'd2, 34'd0, 8'(address), 16'(entry)};
  endfunction

  function automatic logic [63:0] status_record();
    return {2'd2, 4'd3, 58'd0};
  endfunction

  task automatic expect_beat(input logic [31:0] data, input bit last, input bit user);
    if (east_count >= MAX_EAST)
      fail("expected east stream too long");
    east[east_count] = {user, last, data};
    east_count++;
  endtask

  task automatic clear_tile();
    foreach (counter[r, p, s])
      counter[r][p][s] = 0;
    foreach (left_cover[r, s])
      left_cover[r][s] = 0;
  endtask

  // every crossing of an edge, through the row's representative line and table entry
  task automatic apply_edge(input logic [63:0] record);
    int step;
    int y_first;
    int y_last;
    int row;
    int sample;
    int index;
    int column;
    int target;
    longint x20;
    longint slope;
    longint middle;
    longint rounded;
    longint crossing;
    step = record[61] ? -1 : 1;
    y_first = int'(record[60:53]);
    y_last = int'(record[52:45]);
    x20 = longint'(signed'(record[44:25])) <<< 12;
    slope = longint'(signed'(record[24:0]));
    rounded = (slope + (1 << 15)) >>> 16;
    for (int j = y_first; j <= y_last && j < SUBSCANLINES; j++) begin
      row = j / 16;
      sample = j % 16;
      middle = x20 + longint'(16 * row + 8 - y_first) * slope;

      // crossing in 1/32 pixel
      crossing = 2 * (middle >>> 16) + 1 + 2 * longint'(sample - 8) * rounded;
      column = int'(crossing >>> 5);
      index = ((int'(rounded) & 15) << 4) | (int'(middle >>> 16) & 15);
      if (column < 0) begin
        left_cover[row][sample] = saturate(left_cover[row][sample] + step, -32, 31);
        continue;
      end
      if (!table_loaded[index])
        fail($sformatf("edge %h uses table entry %0d before it is loaded", record, index));
      target = table_entry[index][sample] ? column : column + 1;
      if (target > 31)
        continue;
      counter[row][target][sample] = saturate(counter[row][target][sample] + step, -8, 7);
    end
  endtask

  task automatic resolve_tile();
    logic [8:0] winding;
    logic [7:0] coverage [0:31];
    for (int r = 0; r < TILE_ROWS; r++) begin
      for (int s = 0; s < 16; s++) begin
        winding = 9'(left_cover[r][s]);
        for (int p = 0; p < 32; p++) begin
          if (s == 0)
            coverage[p] = 8'd0;
          winding += 9'(counter[r][p][s]);
          if (even_odd ? winding[0] : (winding != 9'd0))
            coverage[p]++;
        end
      end
      for (int k = 0; k < 16; k++)
        expect_beat({8'(origin_y), 8'(origin_x), coverage[2 * k + 1], coverage[2 * k]},
                    r == TILE_ROWS - 1 && k == 15, 1'b0);
    end
    clear_tile();
  endtask

  task automatic send(input logic [63:0] record, input int gap = 0);
    if (west_count >= MAX_WEST)
      fail("west stream too long");
    west[west_count] = record;
    west_gap[west_count] = gap;
    west_count++;
  endtask

  // the model takes the records in stream order
  task automatic model_record(input logic [63:0] record);
    case (record[63:62])
      2'd0: begin
        apply_edge(record);
        idle = 1'b0;
      end
      2'd1: begin
        resolve_tile();
        idle = 1'b1;
      end
      2'd2: begin
        case (record[61:58])
          4'd0: even_odd = record[0];
          4'd1: begin
            origin_x = int'(record[7:0]);
            origin_y = int'(record[15:8]);
          end
          4'd2: begin
            table_entry[record[23:16]] = record[15:0];
            table_loaded[record[23:16]] = 1'b1;
          end
          4'd3: expect_beat({29'd0, idle, 2'd0}, 1'b1, 1'b1);
          default: fail("bench sent an unknown record");
        endcase
      end
      default: fail("bench sent an unknown record");
    endcase
  endtask

  // vertical edge through the middle of a column, over subscanlines first to last
  task automatic send_column(input bit dir, input int column, input int first, input int last);
    send(edge_record(dir, first, last, (column << 8) + 128, 0));
  endtask

  // two +1 steps on one counter word in a row, then -1 steps that bring the winding back
  task automatic build_stream();
    int column;
    int right;
    int first;
    int last;
    int deferred [0:TILE_ROWS-1];

    foreach (table_loaded[i])
      table_loaded[i] = 1'b0;
    for (int i = 0; i < 256; i++)
      send(table_record(i, 16'hFFFF));
    send(rule_record(1'b0));

    for (int tile = 0; tile < TILES; tile++) begin
      send(origin_record(3 * tile + seed, 5 + tile));
      for (int r = 0; r < TILE_ROWS; r++) begin
        deferred[r] = -1;
        column = (5 * r + 3 * tile + seed) % 24;
        right = column + 1 + (r + tile) % 6;
        first = 16 * r + (r % 4);
        last = 16 * r + 15 - (r % 3);
        case ((r + tile) % 3)
          0: begin
            send_column(1'b0, column, 16 * r, 16 * r + 15);
            send_column(1'b0, column, 16 * r, 16 * r + 15);
            send_column(1'b1, column, 16 * r, 16 * r + 15);
            send_column(1'b1, column, 16 * r, 16 * r + 15);
          end
          1: begin
            send_column(1'b0, column, first, last);
            send_column(1'b0, column, first, last);
            send_column(1'b1, right, first, last);
            send_column(1'b1, right, first, last);
          end
          default: begin
            send_column(1'b0, column, 16 * r, 16 * r + 15);
            send_column(1'b0, column, 16 * r, 16 * r + 15);
            deferred[r] = column;
          end
        endcase
      end

      // the -1 steps of these rows come long after their +1 steps
      for (int r = 0; r < TILE_ROWS; r++)
        if (deferred[r] >= 0) begin
          send_column(1'b1, deferred[r], 16 * r, 16 * r + 15);
          send_column(1'b1, deferred[r], 16 * r, 16 * r + 15);
        end
      send(close_record());
    end
    send(status_record());
  endtask

  // xorshift, so that a seed gives the same stream on every simulator
  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // mostly short gaps, a few long enough to drain the block
  function automatic int idle_gap();
    int pick;
    pick = random_below(20);
    if (pick < 8)
      return 0;
    if (pick < 17)
      return 1 + random_below(6);
    if (pick < 19)
      return 7 + random_below(10);
    return 20 + random_below(30);
  endfunction

  // at most ROW_EDGE_LIMIT edges per row and tile, so that no counter saturates and status bit 8 stays 0
  int row_edges [0:TILE_ROWS-1];

  task automatic send_short_edge();
    int first;
    int last;
    first = random_below(SUBSCANLINES);
    last = first + random_below(20);
    if (last >= SUBSCANLINES)
      last = SUBSCANLINES - 1;
    if (row_edges[first / 16] >= ROW_EDGE_LIMIT || row_edges[last / 16] >= ROW_EDGE_LIMIT)
      return;
    row_edges[first / 16]++;
    if (last / 16 != first / 16)
      row_edges[last / 16]++;
    send(edge_record(random_below(2), first, last, random_below(38 * 256) - 3 * 256,
                     random_below(12 << 16) - (6 << 16)), idle_gap());
  endtask

  // short edges, closes, status reads and mask writes with idle gaps between them
  task automatic build_gap_stream();
    int records;

    foreach (table_loaded[i])
      table_loaded[i] = 1'b0;
    for (int i = 0; i < 256; i++)
      send(table_record(i, random_below(1 << 16)));
    send(rule_record(random_below(2)));

    for (int tile = 0; tile < GAP_TILES; tile++) begin
      send(origin_record(random_below(256), random_below(256)), idle_gap());
      foreach (row_edges[r])
        row_edges[r] = 0;
      records = 8 + random_below(41);
      for (int i = 0; i < records; i++)
        case (random_below(32))
          0, 1: send(status_record(), idle_gap());
          2: send(table_record(random_below(256), random_below(1 << 16)), idle_gap());
          3: send(rule_record(random_below(2)), idle_gap());
          default: send_short_edge();
        endcase
      send(close_record(), idle_gap());
      if (random_below(3) == 0)
        send(status_record(), idle_gap());
    end
    send(status_record(), idle_gap());
  endtask

  // sender keeps both ready latencies of the west link: it sends only after three cycles of edge_tready high
  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: %0d of %0d west records sent, %0d of %0d east beats received", west_sent,
                     west_count, east_seen, east_count));

    if (rst_n && cov_tvalid === 1'b1 && cov_tready === 1'b1) begin
      if (east_seen >= east_count)
        fail($sformatf("unexpected beat: tdata %h tlast %b tuser %b", cov_tdata, cov_tlast, cov_tuser));
      if ({cov_tuser, cov_tlast, cov_tdata} !== east[east_seen])
        fail($sformatf("beat %0d (tile %0d row %0d pair %0d): expected tuser %b tlast %b tdata %h, got %b %b %h",
                       east_seen, east_seen / TILE_BEATS, (east_seen % TILE_BEATS) / 16, east_seen % 16,
                       east[east_seen][33], east[east_seen][32], east[east_seen][31:0], cov_tuser, cov_tlast,
                       cov_tdata));
      east_seen++;
    end

    ready_seen = {ready_seen[1:0], edge_tready === 1'b1};
    if (west_enable && west_sent < west_count && idle_left > 0) begin
      idle_left--;
      edge_tvalid <= 1'b0;
      edge_tdata <= '0;
    end else if (west_enable && west_sent < west_count && ready_seen == 3'b111) begin
      edge_tvalid <= 1'b1;
      edge_tdata <= west[west_sent];
      west_sent++;
      if (west_sent < west_count)
        idle_left = west_gap[west_sent];
    end else begin
      edge_tvalid <= 1'b0;
      edge_tdata <= '0;
    end
    cov_tready <= rst_n;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    gaps = $test$plusargs("gaps");
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h2545_F491;
    if (random_state == '0)
      random_state = 32'h1;
    seed = seed % 8;
    clear_tile();
    if (gaps) begin
      cycle_limit = GAP_CYCLE_LIMIT;
      build_gap_stream();
    end else begin
      build_stream();
    end
    for (int i = 0; i < west_count; i++)
      model_record(west[i]);

    // reset with clock edges in it, then the clear sweep
    repeat (4) @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b1;
    for (int i = 0; i < SWEEP_LIMIT && edge_tready !== 1'b1; i++)
      @(posedge clk);
    if (edge_tready !== 1'b1)
      fail("edge_tready did not rise after the clear sweep");

    idle_left = west_gap[0];
    west_enable = 1'b1;
    while (west_sent < west_count || east_seen < east_count)
      @(posedge clk);
    repeat (QUIET_CYCLES) @(posedge clk);
    $display("c0_bypass: %0d records, %0d beats checked", west_count, east_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
