`timescale 1ns/1ps

module cov_raster_tb;

  localparam int TILE_ROWS = 12;
  localparam int TILE_BEATS = 16 * TILE_ROWS;
  localparam int SUBSCANLINES = 16 * TILE_ROWS;
  localparam int MAX_WEST = 32768;
  localparam int MAX_EAST = 32768;
  localparam int MAX_TILES = 2048;
  localparam int SWEEP_CYCLES = 256;
  localparam int BIST_LATENCY = 4;
  localparam int BIST_READY_LAG = 3;
  localparam int CLOSE_LATENCY = 8;
  localparam real UPDATE_RATE = 1.95;
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 3000000;
  localparam int QUIET_CYCLES = 64;
  localparam int PAUSE = 255;
  localparam int READY_LAG = 1;
  localparam int READY_HOLD = 64;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        edge_tvalid = 1'b0;
  logic        edge_tready;
  logic [63:0] edge_tdata = '0;
  logic        cov_tvalid;
  logic        cov_tready = 1'b0;
  logic [31:0] cov_tdata;
  logic        cov_tlast;
  logic        cov_tuser;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = '0;
  logic        bist_port = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel),
    .bist_port   (bist_port),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_rdata  (bist_rdata)
  );

  // clock
  real period_ns = 7.518;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.518;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run state
  string test_name = "";
  string case_dir = "tests/cases";
  string phase = "start";
  int unsigned seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  int cycle = 0;
  int progress_cycle = 0;

  // west program from word 1
  logic [79:0] west_words [0:MAX_WEST];
  int west_total = 0;
  int west_next = 1;
  int west_gap = 0;
  bit west_active = 1'b0;
  bit inject = 1'b0;
  logic [63:0] inject_record = '0;
  int first_edge_cycle = -1;
  int first_beat_cycle = -1;
  int close_sent = 0;
  int close_cycle [0:MAX_TILES-1];
  longint total_updates = 0;

  // expected beats from word 1
  logic [71:0] east_words [0:MAX_EAST];
  int expect_count = 0;
  int rx_count = 0;

  // east measurements
  int tile_count = 0;
  bit tile_open = 1'b0;
  int tile_first [0:MAX_TILES-1];
  int tile_last [0:MAX_TILES-1];
  bit prev_hold = 1'b0;
  logic [33:0] prev_beat = '0;
  int valid_start = 0;

  // east sink
  bit ready_random = 1'b0;
  bit east_hold = 1'b0;
  bit east_held = 1'b0;
  int stall_left = 0;

  // west ready as the sender sees it, bit 0 from the cycle just ended
  int sender_lag = READY_LAG;
  logic [7:0] ready_seen = '0;
  int low_run = 0;
  int low_beats = 0;

  // bench-made stimulus
  int unsigned stimulus_state = 32'h2545_F491;
  logic [255:0] want_row [0:TILE_ROWS-1];
  logic [31:0] want_checked [0:TILE_ROWS-1];

  // slopes of the sweep: near 0, 0.5, 1, 2, 8, 31, 100, 255.99 and the field's largest
  int sweep_slopes [9] = '{32'h0000_0123, 32'h0000_8000, 32'h0001_0000, 32'h0002_0000, 32'h0008_0000,
                           32'h001F_0000, 32'h0064_0000, 32'h00FF_FD71, 32'h00FF_FFFF};

  // reset and sweep tracking
  int reset_samples = 0;
  bit sweep_open = 1'b0;
  int sweep_from = -1;
  int sweep_end = -1;
  int bist_high = 0;

  // bist read tracking
  int read_due [0:15];
  logic [31:0] read_want [0:15];
  logic [31:0] read_mask [0:15];
  int read_head = 0;
  int read_tail = 0;
  bit rdata_known = 1'b0;
  logic [31:0] rdata_last = '0;

  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // kept apart from next_random, whose draws follow the block's timing
  function automatic int unsigned draw(input int unsigned range);
    stimulus_state ^= stimulus_state << 13;
    stimulus_state ^= stimulus_state >> 17;
    stimulus_state ^= stimulus_state << 5;
    return stimulus_state % range;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL test=%s phase=%s cycle=%0d time=%0.3f ns: %s", test_name, phase, cycle - 1,
             $realtime, message);
    $error("%s", message);
    $finish;
  endtask

  // records
  function automatic logic [63:0] close_record();
    return {2'd1, 62'd0};
  endfunction

  function automatic logic [63:0] status_record();
    return {2'd2, 4'd3, 58'd0};
  endfunction

  function automatic logic [63:0] origin_record(input int tile_x, input int tile_y);
    return {2'd2, 4'd1, 42'd0, 8'(tile_y), 8'(tile_x)};
  endfunction

  function automatic logic [63:0] mask_record(input int address, input int entry);
    return {2'd2, 4'd2, 34'd0, 8'(address), 16'(entry)};
  endfunction

  function automatic logic [63:0] fill_rule_record(input bit even_odd);
    return {2'd2, 4'd0, 57'd0, even_odd};
  endfunction

  function automatic logic [63:0] edge_record(input bit dir, input int y_first, input int y_last, input int x,
                                             input int dxdy);
    return {2'd0, dir, 8'(y_first), 8'(y_last), 20'(x), 25'(dxdy)};
  endfunction

  // crossing columns per pixel row
  function automatic void edge_columns(input logic [63:0] record, output logic [31:0] columns [0:TILE_ROWS-1],
                                       output int outside);
    int y_first;
    int y_last;
    int row;
    longint x20;
    longint slope;
    longint middle;
    longint rounded;
    longint crossing;
    longint column;
    y_first = int'(record[60:53]);
    y_last = int'(record[52:45]);
    x20 = longint'(signed'(record[44:25])) <<< 12;
    slope = longint'(signed'(record[24:0]));
    rounded = (slope + (1 << 15)) >>> 16;
    outside = 0;
    for (int r = 0; r < TILE_ROWS; r++)
      columns[r] = '0;
    if (record[63:62] != 2'd0)
      return;

    // crossings in units of 1/32 pixel: X = floor(16 x_8) / 16 + 1/32, then R / 16 per subscanline
    for (int j = y_first; j <= y_last && j < SUBSCANLINES; j++) begin
      row = j / 16;
      middle = x20 + longint'(16 * row + 8 - y_first) * slope;
      crossing = 2 * (middle >>> 16) + 1 + 2 * longint'(j % 16 - 8) * rounded;
      column = crossing >>> 5;
      if (column >= 0 && column <= 31)
        columns[row][int'(column)] = 1'b1;
      else
        outside++;
    end
  endfunction

  // updates sent to the lanes
  function automatic int edge_updates(input logic [63:0] record);
    logic [31:0] columns [0:TILE_ROWS-1];
    int outside;
    int count;
    edge_columns(record, columns, outside);
    count = 0;
    for (int r = 0; r < TILE_ROWS; r++)
      count += $countones(columns[r] | (columns[r] << 1));
    return count;
  endfunction

  // updates per lane
  function automatic void lane_updates(input logic [63:0] record, output int even, output int odd);
    logic [31:0] columns [0:TILE_ROWS-1];
    logic [31:0] pixels;
    int outside;
    edge_columns(record, columns, outside);
    even = 0;
    odd = 0;
    for (int r = 0; r < TILE_ROWS; r++) begin
      pixels = columns[r] | (columns[r] << 1);
      even += $countones(pixels & 32'h5555_5555);
      odd += $countones(pixels & 32'hAAAA_AAAA);
    end
  endfunction

  // 2:1 parity edge
  function automatic bit parity_edge(input logic [63:0] record);
    logic [31:0] columns [0:TILE_ROWS-1];
    logic [31:0] pixels;
    int outside;
    int crossed;
    int even;
    int odd;
    edge_columns(record, columns, outside);
    if (record[63:62] != 2'd0 || outside != 0)
      return 1'b0;
    crossed = 0;
    for (int r = 0; r < TILE_ROWS; r++) begin
      if (columns[r] == 0)
        continue;
      crossed++;
      pixels = columns[r] | (columns[r] << 1);
      even = $countones(pixels & 32'h5555_5555);
      odd = $countones(pixels & 32'hAAAA_AAAA);
      if (!((even == 2 && odd == 1) || (even == 1 && odd == 2)))
        return 1'b0;
    end
    return crossed >= 4;
  endfunction

  // west program and expected beats
  task automatic clear_program(input string name);
    phase = name;
    west_total = 0;
    west_next = 1;
    west_gap = 0;
    west_active = 1'b0;
    first_edge_cycle = -1;
    first_beat_cycle = -1;
    close_sent = 0;
    expect_count = 0;
    rx_count = 0;
    tile_count = 0;
    tile_open = 1'b0;
    east_held = 1'b0;
  endtask

  task automatic west_push(input int idle, input bit violation, input logic [63:0] record);
    if (west_total >= MAX_WEST || idle > 255)
      fail("west program too long or pause too long");
    west_total++;
    west_words[west_total] = {8'(idle), 7'd0, violation, record};
  endtask

  task automatic expect_push(input logic [31:0] data, input bit last, input bit user,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    if (expect_count >= MAX_EAST)
      fail("expected stream too long");
    expect_count++;
    east_words[expect_count] = {mask, 6'd0, user, last, data};
  endtask

  // expected tile, 16 from first to last pixel
  task automatic expect_tile(input int tile_x, input int tile_y, input int first, input int last);
    logic [7:0] even;
    logic [7:0] odd;
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      even = (2 * (beat % 16) >= first && 2 * (beat % 16) <= last) ? 8'd16 : 8'd0;
      odd = (2 * (beat % 16) + 1 >= first && 2 * (beat % 16) + 1 <= last) ? 8'd16 : 8'd0;
      expect_push({8'(tile_y), 8'(tile_x), odd, even}, beat == TILE_BEATS - 1, 1'b0);
    end
  endtask

  // expected tile from want_row, 8 bits a pixel, compared where want_checked is set
  task automatic expect_pixels(input int tile_x, input int tile_y);
    int row;
    int pixel;
    logic [31:0] mask;
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      row = beat / 16;
      pixel = 2 * (beat % 16);
      mask = {16'hFFFF, {8{want_checked[row][pixel + 1]}}, {8{want_checked[row][pixel]}}};
      expect_push({8'(tile_y), 8'(tile_x), want_row[row][8 * pixel +: 16]},
                  beat == TILE_BEATS - 1, 1'b0, mask);
    end
  endtask

  // case files
  task automatic load_case(input string name);
    string west_path;
    string east_path;
    int handle;
    logic [79:0] beat;
    logic [71:0] word;
    west_path = {case_dir, "/", name, ".west.hex"};
    east_path = {case_dir, "/", name, ".east.hex"};
    handle = $fopen(west_path, "r");
    if (handle == 0)
      fail({"case file missing: ", west_path});
    $fclose(handle);
    handle = $fopen(east_path, "r");
    if (handle == 0)
      fail({"case file missing: ", east_path});
    $fclose(handle);

    // fill with an illegal pattern so that a short file is caught
    for (int i = 0; i <= MAX_WEST; i++)
      west_words[i] = '1;
    for (int i = 0; i <= MAX_EAST; i++)
      east_words[i] = '1;
    $readmemh(west_path, west_words);
    $readmemh(east_path, east_words);

    if ($isunknown(west_words[0]) || west_words[0][79:32] != 0 || west_words[0][31:0] > MAX_WEST)
      fail($sformatf("%s: bad beat count %h", west_path, west_words[0]));
    if ($isunknown(east_words[0]) || east_words[0][71:32] != 0 || east_words[0][31:0] > MAX_EAST)
      fail($sformatf("%s: bad beat count %h", east_path, east_words[0]));
    west_total = int'(west_words[0][31:0]);
    expect_count = int'(east_words[0][31:0]);
    for (int i = 1; i <= west_total; i++) begin
      beat = west_words[i];
      if ($isunknown(beat) || beat[71:65] != 0)
        fail($sformatf("%s: word %0d missing or malformed", west_path, i));
    end
    for (int i = 1; i <= expect_count; i++) begin
      word = east_words[i];
      if ($isunknown(word) || word[39:34] != 0)
        fail($sformatf("%s: word %0d missing or malformed", east_path, i));
    end

    for (int i = 1, beats = 0; i <= expect_count; i++) begin
      if (east_words[i][33])
        continue;
      beats++;
      if (east_words[i][32]) begin
        if (beats != TILE_BEATS)
          fail($sformatf("%s: first tile has %0d beats, the testbench expects %0d", east_path, beats, TILE_BEATS));
        break;
      end
    end

    total_updates = 0;
    for (int i = 1; i <= west_total; i++)
      total_updates += edge_updates(west_words[i][63:0]);
    $display("case %s: %0d west beats, %0d east beats, %0d pixel updates", name, west_total, expect_count,
             total_updates);
  endtask

  // model's count from a comment line
  function automatic longint comment_count(input string path, input string heading);
    int handle;
    bit in_number;
    longint value;
    longint sum;
    string line;
    sum = -1;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while (!$feof(handle) && sum < 0) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() <= heading.len() || line.substr(0, heading.len() - 1) != heading)
        continue;
      sum = 0;
      value = 0;
      in_number = 1'b0;
      for (int i = heading.len(); i <= line.len(); i++) begin
        if (i < line.len() && line[i] >= "0" && line[i] <= "9") begin
          value = value * 10 + longint'(line[i] - "0");
          in_number = 1'b1;
        end else if (in_number) begin
          sum += value;
          value = 0;
          in_number = 1'b0;
        end
      end
    end
    $fclose(handle);
    return sum;
  endfunction

  // checks on the cycle just ended
  task automatic sample();
    int now;
    now = cycle - 1;

    if (rst_n === 1'b0)
      reset_samples++;

    if (reset_samples >= 2) begin
      if ($isunknown({edge_tready, cov_tvalid, cov_tlast, cov_tuser}))
        fail($sformatf("control output unknown: edge_tready %b cov_tvalid %b cov_tlast %b cov_tuser %b",
                       edge_tready, cov_tvalid, cov_tlast, cov_tuser));
      if (cov_tvalid === 1'b1 && $isunknown(cov_tdata))
        fail($sformatf("cov_tdata unknown while valid: %h", cov_tdata));
    end

    if (rst_n !== 1'b1) begin
      if (reset_samples >= 2 && (edge_tready !== 1'b0 || cov_tvalid !== 1'b0))
        fail($sformatf("edge_tready %b cov_tvalid %b during reset", edge_tready, cov_tvalid));
      sweep_open = 1'b1;
      sweep_from = -1;
      prev_hold = 1'b0;
      read_head = read_tail;
      rdata_known = 1'b0;
      return;
    end

    // clear sweep
    if (sweep_open) begin
      if (bist_en === 1'b1)
        sweep_from = -1;
      else if (sweep_from < 0)
        sweep_from = now;
      if (cov_tvalid !== 1'b0)
        fail("cov_tvalid high before the clear sweep ended");
      if (edge_tready === 1'b1) begin
        if (sweep_from < 0 || now - sweep_from < SWEEP_CYCLES)
          fail($sformatf("edge_tready rose %0d cycles after release, the sweep takes %0d", now - sweep_from,
                         SWEEP_CYCLES));
        sweep_end = now;
        sweep_open = 1'b0;
      end
    end

    // ready low in BIST
    bist_high = (bist_en === 1'b1) ? bist_high + 1 : 0;
    if (bist_high > BIST_READY_LAG && edge_tready !== 1'b0)
      fail($sformatf("edge_tready high %0d cycles into BIST", bist_high));

    // bist read data
    if (read_head != read_tail && read_due[read_head % 16] == now) begin
      if ((bist_rdata & read_mask[read_head % 16]) !== (read_want[read_head % 16] & read_mask[read_head % 16]))
        fail($sformatf("bist_rdata %h, expected %h under mask %h", bist_rdata, read_want[read_head % 16],
                       read_mask[read_head % 16]));
      rdata_last = bist_rdata;
      rdata_known = 1'b1;
      read_head++;
    end else if (rdata_known && bist_rdata !== rdata_last)
      fail($sformatf("bist_rdata changed from %h to %h with no read returning", rdata_last, bist_rdata));

    // west beats while edge_tready is low
    if (edge_tready === 1'b0) begin
      low_run++;
      if (edge_tvalid === 1'b1)
        low_beats++;
    end else begin
      low_run = 0;
      low_beats = 0;
    end

    // east stability
    if (prev_hold) begin
      if (cov_tvalid !== 1'b1)
        fail("cov_tvalid fell before the beat was taken");
      if ({cov_tuser, cov_tlast, cov_tdata} !== prev_beat)
        fail($sformatf("beat changed while stalled: tuser/tlast/tdata %b/%b/%h became %b/%b/%h", prev_beat[33],
                       prev_beat[32], prev_beat[31:0], cov_tuser, cov_tlast, cov_tdata));
    end else if (cov_tvalid === 1'b1)
      valid_start = now;

    if (cov_tvalid === 1'b1 && cov_tready === 1'b1)
      check_beat(now);

    prev_hold = (cov_tvalid === 1'b1) && (cov_tready !== 1'b1);
    prev_beat = {cov_tuser, cov_tlast, cov_tdata};
  endtask

  task automatic check_beat(input int now);
    logic [71:0] want;
    logic [31:0] mask;
    if (rx_count >= expect_count)
      fail($sformatf("unexpected beat %0d: tdata %h tlast %b tuser %b", rx_count, cov_tdata, cov_tlast,
                     cov_tuser));
    want = east_words[rx_count + 1];
    mask = want[71:40];
    if ((cov_tdata & mask) !== (want[31:0] & mask) || cov_tuser !== want[33] || cov_tlast !== want[32])
      fail($sformatf("beat %0d: expected tdata %h (mask %h) tlast %b tuser %b, got tdata %h tlast %b tuser %b",
                     rx_count, want[31:0], mask, want[32], want[33], cov_tdata, cov_tlast, cov_tuser));
    rx_count++;
    progress_cycle = cycle;

    if (cov_tuser === 1'b0) begin
      if (!tile_open) begin
        if (tile_count >= MAX_TILES)
          fail("too many tiles");
        tile_first[tile_count] = valid_start;
        tile_open = 1'b1;
      end
      if (cov_tlast === 1'b1) begin
        if (!ready_random && !east_held && now - tile_first[tile_count] + 1 != TILE_BEATS)
          fail($sformatf("tile took %0d cycles from first to last beat with cov_tready high, not %0d",
                         now - tile_first[tile_count] + 1, TILE_BEATS));
        tile_last[tile_count] = now;
        tile_count++;
        tile_open = 1'b0;
      end
    end
  endtask

  // west sender
  task automatic drive_west();
    logic [79:0] word;
    if (inject) begin
      edge_tvalid <= 1'b1;
      edge_tdata <= inject_record;
      inject = 1'b0;
      return;
    end
    if (!west_active || west_next > west_total || west_gap > 0) begin
      if (west_active && west_next <= west_total)
        west_gap--;
      edge_tvalid <= 1'b0;
      edge_tdata <= {next_random(), next_random()};
      return;
    end
    word = west_words[west_next];
    if (word[64] == 1'b0 && !ready_seen[sender_lag - 1]) begin
      edge_tvalid <= 1'b0;
      edge_tdata <= {next_random(), next_random()};
      return;
    end
    edge_tvalid <= 1'b1;
    edge_tdata <= word[63:0];
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;
    if (word[63:62] == 2'd0 && first_edge_cycle < 0)
      first_edge_cycle = cycle;
    if (word[63:62] == 2'd1) begin
      if (close_sent < MAX_TILES)
        close_cycle[close_sent] = cycle;
      close_sent++;
    end
    progress_cycle = cycle;
    west_next++;
    if (west_next <= west_total)
      west_gap = int'(west_words[west_next][79:72]);
  endtask

  task automatic drive_ready();
    int unsigned value;
    if (east_hold) begin
      cov_tready <= 1'b0;
      return;
    end
    if (!ready_random) begin
      cov_tready <= 1'b1;
      return;
    end
    value = next_random();
    if (stall_left > 0) begin
      stall_left--;
      cov_tready <= 1'b0;
    end else if (value % 97 == 0) begin
      stall_left = 20 + int'((value >> 8) % 300);
      cov_tready <= 1'b0;
    end else
      cov_tready <= ((value >> 4) % 8) < 5;
  endtask

  // checks and drives, then the sequence
  event cycle_done;

  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT)
      fail("cycle limit reached");
    if (cycle - progress_cycle > STALL_LIMIT)
      fail($sformatf("stalled: %0d of %0d west beats sent, %0d of %0d east beats received", west_next - 1,
                     west_total, rx_count, expect_count));
    sample();
    ready_seen = {ready_seen[6:0], edge_tready === 1'b1};
    drive_west();
    drive_ready();
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // reset away from the clock edge
  task automatic assert_reset();
    #(period_ns * 0.37);
    rst_n = 1'b0;
    west_active = 1'b0;
    #(period_ns * 0.05);
    if (edge_tready !== 1'b0 || cov_tvalid !== 1'b0)
      fail($sformatf("rst_n did not clear edge_tready %b cov_tvalid %b at once", edge_tready, cov_tvalid));
  endtask

  task automatic release_reset();
    #(period_ns * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic wait_sweep();
    for (int i = 0; i < 4 * SWEEP_CYCLES && sweep_open; i++)
      tick();
    if (sweep_open)
      fail("edge_tready did not rise after the clear sweep");
    progress_cycle = cycle;
  endtask

  task automatic reset_block(input int low_cycles = 4);
    tick();
    assert_reset();
    ticks(low_cycles);
    release_reset();
    wait_sweep();
  endtask

  // beat regardless of ready
  task automatic send_anyway(input logic [63:0] record);
    inject_record = record;
    inject = 1'b1;
  endtask

  task automatic start_west();
    west_next = 1;
    west_gap = (west_total > 0) ? int'(west_words[1][79:72]) : 0;
    west_active = 1'b1;
  endtask

  task automatic finish_stream();
    while (west_next <= west_total || rx_count < expect_count)
      tick();
    west_active = 1'b0;
    ticks(QUIET_CYCLES);
  endtask

  task automatic run_case(input string name);
    clear_program(name);
    reset_block();
    load_case(name);
    start_west();
    finish_stream();
    $display("%s: %0d east beats checked", name, rx_count);
  endtask

  // bist access
  function automatic logic [31:0] bist_pattern(input int select, input int pass, input int address);
    logic [31:0] word;
    word = {8'(address), ~8'(address), 4'(select), 4'(pass), 8'(address * 37 + select * 11 + pass * 101)};
    return pass[0] ? ~word : word;
  endfunction

  task automatic bist_write(input int select, input bit port, input int address, input logic [31:0] data);
    bist_sel <= 4'(select);
    bist_port <= port;
    bist_addr <= 8'(address);
    bist_wdata <= data;
    bist_wen <= 1'b1;
    bist_ren <= 1'b0;
    tick();
    bist_wen <= 1'b0;
  endtask

  task automatic bist_read(input int select, input bit port, input int address, input logic [31:0] want,
                           input logic [31:0] mask);
    if (read_tail - read_head >= 16)
      fail("bist read queue overrun");
    bist_sel <= 4'(select);
    bist_port <= port;
    bist_addr <= 8'(address);
    bist_wdata <= next_random();
    bist_wen <= 1'b0;
    bist_ren <= 1'b1;
    read_due[read_tail % 16] = cycle + BIST_LATENCY;
    read_want[read_tail % 16] = want;
    read_mask[read_tail % 16] = mask;
    read_tail++;
    tick();
    bist_ren <= 1'b0;
  endtask

  task automatic bist_drain();
    while (read_head != read_tail)
      tick();
    progress_cycle = cycle;
  endtask

  task automatic bist_enter();
    bist_en <= 1'b1;
    ticks(4);
  endtask

  task automatic bist_leave();
    bist_drain();
    ticks(2);
    bist_en <= 1'b0;
    ticks(4);
  endtask

  // nonzero words in every counter macro, so that a missed sweep shows in the coverage
  task automatic bist_fill_counters();
    for (int select = 0; select < 8; select++)
      for (int address = 0; address < 256; address++)
        bist_write(select, select[0], address, bist_pattern(select, 2, address));
    progress_cycle = cycle;
  endtask

  // close latency probes
  task automatic add_probes();
    west_push(PAUSE, 1'b0, origin_record(8'h3C, 8'h7F));
    west_push(64, 1'b0, close_record());
    expect_tile(8'h3C, 8'h7F, 0, -1);

    // the idle field holds 255 at most, so a repeated origin record lengthens the pause
    west_push(PAUSE, 1'b0, origin_record(8'h3C, 8'h7F));
    west_push(PAUSE, 1'b0, edge_record(1'b0, 0, SUBSCANLINES - 1, -256, 0));
    west_push(64, 1'b0, close_record());
    expect_tile(8'h3C, 8'h7F, 0, 31);

    // entry 0 serves a vertical edge on a pixel boundary, where every sample lies at or right of it
    west_push(PAUSE, 1'b0, origin_record(8'h3C, 8'h7F));
    west_push(PAUSE, 1'b0, mask_record(0, 16'hFFFF));
    west_push(0, 1'b0, edge_record(1'b0, 0, SUBSCANLINES - 1, 4 * 256, 0));
    west_push(0, 1'b0, edge_record(1'b1, 0, SUBSCANLINES - 1, 20 * 256, 0));
    west_push(100, 1'b0, close_record());
    expect_tile(8'h3C, 8'h7F, 4, 19);

    west_push(PAUSE, 1'b0, origin_record(8'h3C, 8'h7F));
    west_push(PAUSE, 1'b0, close_record());
    west_push(0, 1'b0, origin_record(8'h11, 8'h22));
    west_push(0, 1'b0, close_record());
    expect_tile(8'h3C, 8'h7F, 0, -1);
    expect_tile(8'h11, 8'h22, 0, -1);
  endtask

  task automatic run_probes(output int worst);
    int latency;
    clear_program("close latency probes");
    add_probes();
    start_west();
    finish_stream();
    if (tile_count != 5 || close_sent != 5)
      fail($sformatf("probes: %0d tiles for %0d closes", tile_count, close_sent));
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      latency = tile_first[i] - close_cycle[i];
      $display("probe %0d: close latency %0d cycles", i + 1, latency);
      if (!ready_random && latency > CLOSE_LATENCY)
        fail($sformatf("probe %0d: close latency %0d cycles, more than %0d", i + 1, latency, CLOSE_LATENCY));
      if (latency > worst)
        worst = latency;
    end
    if (!ready_random && tile_first[4] != tile_last[3] + 1)
      fail($sformatf("east port idle for %0d cycles between back-to-back tiles", tile_first[4] - tile_last[3] - 1));
  endtask

  // runs
  task automatic run_workload();
    int case_tiles;
    int case_last_first;
    int case_first_edge;
    int worst_resolve;
    int gaps;
    int latency;
    longint model_updates;
    real rate;
    string mixes [$] = '{"lane_pairs", "full_width", "short_edges"};
    real mix_rate;
    real mix_rates [$];
    string misses;

    run_case("workload");
    case_tiles = tile_count;
    if (case_tiles == 0 || first_edge_cycle < 0 || total_updates == 0)
      fail("workload has no edges or no tiles");
    case_last_first = tile_first[case_tiles - 1];
    case_first_edge = first_edge_cycle;
    worst_resolve = 0;
    for (int i = 0; i < case_tiles; i++)
      if (tile_last[i] - tile_first[i] + 1 > worst_resolve)
        worst_resolve = tile_last[i] - tile_first[i] + 1;

    gaps = 0;
    for (int i = 1; i < case_tiles; i++)
      if (tile_first[i] != tile_last[i - 1] + 1)
        gaps++;
    $display("workload: %0d of %0d tile boundaries with the east port idle in between", gaps, case_tiles - 1);

    run_probes(latency);
    for (int i = 0; i < tile_count; i++)
      if (tile_last[i] - tile_first[i] + 1 > worst_resolve)
        worst_resolve = tile_last[i] - tile_first[i] + 1;

    if (case_last_first - latency <= case_first_edge)
      fail("workload window is empty");
    rate = real'(total_updates) / real'(case_last_first - latency - case_first_edge);
    $display("workload: %0d pixel updates over %0d cycles", total_updates, case_last_first - latency -
             case_first_edge);
    model_updates = comment_count({case_dir, "/workload.west.hex"}, "// pixel updates per tile:");
    if (model_updates > 0)
      $display("workload: the case file counts %0d updates with a nonzero mask, %0.3f per cycle", model_updates,
               real'(model_updates) / real'(case_last_first - latency - case_first_edge));
    $display("FIGURE updates_per_cycle %0.3f", rate);
    $display("FIGURE resolve_cycles %0d", worst_resolve);
    $display("FIGURE close_latency_cycles %0d", latency);
    if (rate < UPDATE_RATE)
      fail($sformatf("%0.3f pixel updates per cycle, less than %0.2f", rate, UPDATE_RATE));

    foreach (mixes[mix]) begin
      run_mix(mix, mixes[mix], latency, mix_rate);
      mix_rates.push_back(mix_rate);
    end
    misses = "";
    foreach (mixes[mix]) begin
      $display("FIGURE %s_updates_per_cycle %0.3f", mixes[mix], mix_rates[mix]);
      if (mix_rates[mix] < UPDATE_RATE)
        misses = {misses, $sformatf(" %s %0.3f", mixes[mix], mix_rates[mix])};
    end
    if (misses != "")
      fail($sformatf("pixel updates per cycle below %0.2f:%s", UPDATE_RATE, misses));
  endtask

  // each batch is sent again with the opposite direction, so that every tile reads zero
  logic [63:0] batch [$];

  task automatic flush_batch();
    logic [63:0] record;
    foreach (batch[i])
      west_push(0, 1'b0, batch[i]);
    foreach (batch[i]) begin
      record = batch[i];
      record[61] = ~record[61];
      west_push(0, 1'b0, record);
    end
    batch.delete();
  endtask

  task automatic queue_edge(input logic [63:0] record, inout int updates);
    record[61] = draw(2);
    batch.push_back(record);
    updates += 2 * edge_updates(record);
  endtask

  // full-row edges that stay inside the tile
  task automatic random_edge(input int rows, input int low, input int spread, output logic [63:0] record);
    logic [31:0] columns [0:TILE_ROWS-1];
    int outside;
    int magnitude;
    int first_row;
    int travel;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      magnitude = low + draw(spread);
      first_row = draw(TILE_ROWS - rows + 1);
      travel = int'((longint'(16 * rows - 1) * magnitude) >>> 12);
      if (travel >= 32 * 256)
        continue;
      if (draw(2) == 0)
        record = edge_record(1'b0, 16 * first_row, 16 * first_row + 16 * rows - 1, draw(32 * 256 - travel), magnitude);
      else
        record = edge_record(1'b0, 16 * first_row, 16 * first_row + 16 * rows - 1,
                             travel + draw(32 * 256 - travel), -magnitude);
      edge_columns(record, columns, outside);
      if (outside == 0)
        return;
    end
    fail("no random edge inside the tile");
  endtask

  localparam int MIX_TILES = 5;
  localparam int MIX_TILE_UPDATES = 600;

  task automatic build_mix(input int mix, input int tiles);
    int updates;
    int even;
    int odd;
    int column;
    int first_row;
    logic [63:0] record;
    for (int tile = 0; tile < tiles; tile++) begin
      west_push(0, 1'b0, origin_record(8'h90 + mix, tile));
      updates = 0;
      while (updates < MIX_TILE_UPDATES) begin
        case (mix)
          // 4 pixels per row over 4 rows, from an even and from an odd column; x starts an eighth of a
          // pixel into the column, so that every row's crossings fill exactly four columns
          0: begin
            column = 2 * draw(8);
            first_row = 4 * draw(TILE_ROWS / 4);
            for (int side = 0; side < 2; side++) begin
              record = edge_record(1'b0, 16 * first_row, 16 * first_row + 63, (column + side) * 256 + 32, 4 << 16);
              lane_updates(record, even, odd);
              if (even != (side ? 8 : 12) || odd != (side ? 12 : 8))
                fail($sformatf("lane pair edge has %0d even and %0d odd updates", even, odd));
              queue_edge(record, updates);
            end
          end
          1: begin
            random_edge(4, 7 << 16, 1 << 16, record);
            queue_edge(record, updates);
          end
          default: begin
            random_edge(1 + draw(3), 2 << 16, 1 << 16, record);
            queue_edge(record, updates);
          end
        endcase
        if (batch.size() >= ((mix == 0) ? 8 : 6))
          flush_batch();
      end
      flush_batch();
      west_push(0, 1'b0, close_record());
      expect_tile(8'h90 + mix, tile, 0, -1);
    end
  endtask

  // rate of one mix, measured as for the workload
  task automatic run_mix(input int mix, input string name, input int latency, output real rate);
    longint updates;
    int cycles;
    clear_program(name);
    build_mix(mix, MIX_TILES);
    updates = 0;
    for (int i = 1; i <= west_total; i++)
      updates += edge_updates(west_words[i][63:0]);
    start_west();
    finish_stream();
    if (tile_count != MIX_TILES)
      fail($sformatf("%0d tiles, expected %0d", tile_count, MIX_TILES));
    cycles = tile_first[tile_count - 1] - latency - first_edge_cycle;
    if (cycles <= 0)
      fail("empty window");
    rate = real'(updates) / real'(cycles);
    $display("%s: %0d pixel updates over %0d cycles", name, updates, cycles);
  endtask

  task automatic run_backpressure();
    ready_random = 1'b1;
    run_case("backpressure");
    run_case("workload");
    run_case("status_order");
    ready_random = 1'b0;
  endtask

  // status against left cover
  task automatic run_status_order();
    run_case("status_order");

    clear_program("status against left cover");
    reset_block();
    west_push(0, 1'b0, mask_record(0, 16'hFFFF));
    west_push(0, 1'b0, origin_record(8'h44, 8'h02));
    for (int tile = 0; tile < 4; tile++) begin
      if (tile == 0 || tile == 3) begin
        west_push(0, 1'b0, edge_record(1'b0, 0, SUBSCANLINES - 1, 4 * 256, 0));
        west_push(0, 1'b0, edge_record(1'b1, 0, SUBSCANLINES - 1, 20 * 256, 0));
        expect_tile(8'h44, 8'h02, 4, 19);
      end else begin
        west_push(0, 1'b0, edge_record(1'b0, 0, SUBSCANLINES - 1, -256, 0));
        expect_tile(8'h44, 8'h02, 0, 31);
      end
      west_push(0, 1'b0, close_record());
      west_push(0, 1'b0, status_record());
      expect_push(32'h0000_0004, 1'b1, 1'b1);
    end
    start_west();
    finish_stream();
  endtask

  task automatic run_overflow();
    run_case("overflow");
    run_case("overflow_rate");
    for (int lag = READY_LAG; lag <= READY_LAG + 1; lag++)
      run_east_stall(lag);
  endtask

  // the east port holds two closed tiles, so the third tile's edges back up to the west port
  task automatic run_east_stall(input int lag);
    bit late;
    int burst;
    int beats;
    int fell;
    late = lag > READY_LAG;
    clear_program($sformatf("east stall, sender lag %0d", lag));
    reset_block();
    west_push(0, 1'b0, mask_record(0, 16'hFFFF));
    west_push(0, 1'b0, origin_record(8'h61, lag));
    west_push(0, 1'b0, edge_record(1'b0, 0, SUBSCANLINES - 1, 4 * 256, 0));
    west_push(0, 1'b0, edge_record(1'b1, 0, SUBSCANLINES - 1, 20 * 256, 0));
    west_push(0, 1'b0, close_record());
    expect_tile(8'h61, lag, 4, 19);
    west_push(0, 1'b0, origin_record(8'h62, lag));
    west_push(0, 1'b0, edge_record(1'b0, 0, SUBSCANLINES - 1, -256, 0));
    west_push(0, 1'b0, close_record());
    expect_tile(8'h62, lag, 0, 31);
    west_push(0, 1'b0, origin_record(8'h63, lag));
    west_push(0, 1'b0, edge_record(1'b0, 0, SUBSCANLINES - 1, 4 * 256, 0));
    west_push(0, 1'b0, edge_record(1'b1, 0, SUBSCANLINES - 1, 20 * 256, 0));

    // the burst waits until the walker blocks on a buffer, and the late sender's records cross nothing
    burst = west_total + 1;
    for (int i = 0; i < 80; i++)
      if (late)
        west_push((i == 0) ? PAUSE : 0, 1'b0, edge_record(i[0], 200, 100, i * 256, 0));
      else
        west_push((i == 0) ? PAUSE : 0, 1'b0, edge_record(i[0], 0, SUBSCANLINES - 1, (1 + (i / 2) % 30) * 256, 0));
    west_push(0, 1'b0, close_record());
    expect_tile(8'h63, lag, 4, 19);
    west_push(0, 1'b0, status_record());
    expect_push(late ? 32'h0000_0005 : 32'h0000_0004, 1'b1, 1'b1);

    east_hold = 1'b1;
    east_held = 1'b1;
    start_west();
    while (west_next <= burst)
      tick();
    sender_lag = lag;
    for (int waited = 0; low_run < READY_HOLD; waited++) begin
      if (waited > 20 * READY_HOLD)
        fail($sformatf("edge_tready did not stay low for %0d cycles with the east port stalled", READY_HOLD));
      tick();
    end
    beats = low_beats;
    fell = cycle - low_run;
    east_hold = 1'b0;
    while (low_run > 0)
      tick();
    sender_lag = READY_LAG;
    finish_stream();
    $display("east stall, sender lag %0d: edge_tready low from cycle %0d, %0d beats arrived in and after that cycle",
             lag, fell, beats);
    if (beats != lag)
      fail($sformatf("%0d beats arrived while edge_tready was low, the sender's lag is %0d", beats, lag));
  endtask

  task automatic run_review();
    int latency;
    int tile;
    int edges;
    int updates;
    int cycles;
    bit parity_found;
    longint slope;
    int slopes [$];
    logic [63:0] record;
    logic [63:0] parity_record;
    logic [63:0] last_edge;

    reset_block();
    run_probes(latency);
    run_case("review");

    // per-tile report
    parity_found = 1'b0;
    tile = 0;
    edges = 0;
    updates = 0;
    for (int i = 1; i <= west_total; i++) begin
      record = west_words[i][63:0];
      if (record[63:62] == 2'd0) begin
        edges++;
        updates += edge_updates(record);
        last_edge = record;
      end
      if (record[63:62] == 2'd1) begin
        if (tile < tile_count)
          $display("review tile %0d: %0d edges, %0d pixel updates, close to first beat %0d cycles", tile, edges,
                   updates, tile_first[tile] - close_cycle[tile]);
        if (edges == 1 && parity_edge(last_edge) && !parity_found) begin
          parity_found = 1'b1;
          parity_record = last_edge;
        end
        tile++;
        edges = 0;
        updates = 0;
      end
    end
    if (!parity_found)
      fail("review case holds no tile with a single 2:1 parity edge");

    // parity edge sixteen times, alternating direction so that the tile reads zero
    clear_program("parity edge");
    west_push(PAUSE, 1'b0, origin_record(8'h77, 8'h01));
    west_push(PAUSE, 1'b0, origin_record(8'h77, 8'h01));
    for (int i = 0; i < 16; i++) begin
      record = parity_record;
      record[61] = parity_record[61] ^ i[0];
      west_push(0, 1'b0, record);
    end
    west_push(0, 1'b0, close_record());
    expect_tile(8'h77, 8'h01, 0, -1);
    start_west();
    finish_stream();
    cycles = tile_first[0] - latency - first_edge_cycle;
    if (cycles <= 0)
      fail("parity edge: empty window");
    $display("review: parity edge sent 16 times, %0d pixel updates in %0d cycles, %0.3f updates per cycle",
             16 * edge_updates(parity_record), cycles, real'(16 * edge_updates(parity_record)) / real'(cycles));

    // closes right after an edge
    clear_program("close after edge");
    west_push(PAUSE, 1'b0, origin_record(8'h78, 8'h01));
    west_push(PAUSE, 1'b0, edge_record(1'b0, 0, SUBSCANLINES - 1, -4 * 256, 0));
    west_push(0, 1'b0, close_record());
    west_push(0, 1'b0, close_record());
    expect_tile(8'h78, 8'h01, 0, 31);
    expect_tile(8'h78, 8'h01, 0, -1);
    west_push(PAUSE, 1'b0, origin_record(8'h79, 8'h01));
    west_push(PAUSE, 1'b0, edge_record(1'b0, 0, SUBSCANLINES - 1, 40 * 256, -2 << 16));
    west_push(0, 1'b0, edge_record(1'b1, 0, SUBSCANLINES - 1, 40 * 256, -2 << 16));
    west_push(0, 1'b0, close_record());
    west_push(0, 1'b0, close_record());
    expect_tile(8'h79, 8'h01, 0, -1);
    expect_tile(8'h79, 8'h01, 0, -1);
    start_west();
    finish_stream();
    $display("review: close right after a wholly-left edge, first beat after %0d cycles", tile_first[0] - close_cycle[0]);
    $display("review: close right after an edge from the right, first beat after %0d cycles",
             tile_first[2] - close_cycle[2]);

    // half-pixel vertical edges under the standard table
    clear_program("half-pixel edges");
    west_push(PAUSE, 1'b0, fill_rule_record(1'b0));
    west_push(0, 1'b0, origin_record(8'h7A, 8'h01));
    west_push(0, 1'b0, mask_record(8'h08, 16'hA55A));
    west_push(0, 1'b0, edge_record(1'b0, 0, SUBSCANLINES - 1, 5 * 256 + 128, 0));
    west_push(0, 1'b0, edge_record(1'b1, 0, SUBSCANLINES - 1, 20 * 256 + 128, 0));
    west_push(0, 1'b0, close_record());
    want_row[0] = '0;
    want_row[0][8 * 5 +: 8] = 8'd8;
    want_row[0][8 * 20 +: 8] = 8'd8;
    for (int p = 6; p < 20; p++)
      want_row[0][8 * p +: 8] = 8'd16;
    for (int r = 0; r < TILE_ROWS; r++) begin
      want_row[r] = want_row[0];
      want_checked[r] = '1;
    end
    expect_pixels(8'h7A, 8'h01);
    start_west();
    finish_stream();

    // one edge per tile under even-odd
    clear_program("single-edge sweep");
    west_push(0, 1'b0, fill_rule_record(1'b1));
    tile = 0;
    foreach (sweep_slopes[i])
      for (int sign = 0; sign < 2; sign++)
        for (int variant = 0; variant < 3; variant++) begin
          slope = longint'(sweep_slopes[i]);
          if (variant == 1)
            slope += longint'(draw(4096));
          if (variant == 2)
            slope -= longint'(draw(4096));
          if (sign == 1)
            slope = -slope;
          if (slope > (1 << 24) - 1)
            slope = (1 << 24) - 1;
          if (slope < -(1 << 24))
            slope = -(1 << 24);
          slopes.push_back(int'(slope));
        end
    foreach (slopes[i]) begin
      sweep_edge(slopes[i], record);
      west_push(0, 1'b0, origin_record(8'h80 + tile, 8'h02));
      west_push(0, 1'b0, record);
      west_push(0, 1'b0, close_record());
      expect_sweep(record, 8'h80 + tile, 8'h02);
      tile++;
    end
    west_push(0, 1'b0, fill_rule_record(1'b0));
    start_west();
    finish_stream();
    $display("review: %0d single-edge tiles checked under even-odd", tile_count);
  endtask

  // a +1 edge whose every crossing lies in columns 0 to 30
  task automatic sweep_edge(input int dxdy, output logic [63:0] record);
    logic [31:0] columns [0:TILE_ROWS-1];
    logic [31:0] used;
    int outside;
    int magnitude;
    int span;
    int length;
    int y_first;
    int travel;
    int low;
    int high;
    magnitude = (dxdy < 0) ? -dxdy : dxdy;
    span = (magnitude == 0) ? SUBSCANLINES : 1 + int'(longint'(29 * 16) * 65536 / magnitude);
    if (span > SUBSCANLINES)
      span = SUBSCANLINES;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      length = 1 + draw(span);
      y_first = draw(SUBSCANLINES - length + 1);
      travel = int'((longint'(length - 1) * magnitude) >>> 12);
      low = 128 + ((dxdy < 0) ? travel : 0);
      high = 30 * 256 + 128 - ((dxdy < 0) ? 0 : travel);
      if (high <= low)
        continue;
      record = edge_record(1'b0, y_first, y_first + length - 1, low + draw(high - low), dxdy);
      edge_columns(record, columns, outside);
      used = '0;
      for (int r = 0; r < TILE_ROWS; r++)
        used |= columns[r];
      if (outside == 0 && used != 0 && !used[31])
        return;
    end
    fail($sformatf("no sweep edge of slope %h inside columns 0 to 30", dxdy));
  endtask

  // pixel 31 counts each crossed subscanline once, and pixels left of every crossing read 0
  task automatic expect_sweep(input logic [63:0] record, input int tile_x, input int tile_y);
    logic [31:0] columns [0:TILE_ROWS-1];
    int crossed [0:TILE_ROWS-1];
    int outside;
    int first_column;
    edge_columns(record, columns, outside);
    crossed = '{default: 0};
    for (int j = int'(record[60:53]); j <= int'(record[52:45]) && j < SUBSCANLINES; j++)
      crossed[j / 16]++;
    for (int r = 0; r < TILE_ROWS; r++) begin
      first_column = 0;
      while (first_column < 32 && !columns[r][first_column])
        first_column++;
      want_row[r] = {8'(crossed[r]), 248'd0};
      want_checked[r] = (32'd1 << first_column) - 32'd1;
      want_checked[r][31] = 1'b1;
    end
    expect_pixels(tile_x, tile_y);
  endtask

  task automatic run_reset();
    // mid-traffic reset
    run_case_partial("reset_a");

    tick();
    assert_reset();
    send_anyway(close_record());
    ticks(4);

    // first beat after the sweep
    clear_program("first beat after sweep");
    west_push(0, 1'b0, origin_record(8'hA5, 8'h5A));
    west_push(0, 1'b0, close_record());
    west_push(0, 1'b0, status_record());
    west_push(0, 1'b0, origin_record(0, 0));
    expect_tile(8'hA5, 8'h5A, 0, -1);
    expect_push(32'h0000_0004, 1'b1, 1'b1);
    start_west();
    release_reset();
    wait_sweep();
    finish_stream();
    if (first_beat_cycle != sweep_end + 1)
      fail($sformatf("first beat sent in cycle %0d, edge_tready rose in cycle %0d", first_beat_cycle, sweep_end));

    // reset_b
    clear_program("reset_b");
    load_case("reset_b");
    start_west();
    finish_stream();

    // bist_en released with rst_n
    clear_program("reset with bist, same release");
    tick();
    bist_enter();
    bist_fill_counters();
    tick();
    assert_reset();
    ticks(4);
    #(period_ns * 0.61);
    rst_n = 1'b1;
    bist_en = 1'b0;
    wait_sweep();
    load_case("reset_b");
    start_west();
    finish_stream();

    // bist_en released after rst_n
    clear_program("reset with bist, later release");
    tick();
    bist_enter();
    bist_fill_counters();
    tick();
    assert_reset();
    ticks(4);
    release_reset();
    ticks(40);
    bist_en <= 1'b0;
    wait_sweep();
    load_case("reset_b");
    start_west();
    finish_stream();

    // beat during the sweep
    clear_program("beat during sweep");
    tick();
    assert_reset();
    ticks(4);
    release_reset();
    ticks(20);
    send_anyway(close_record());
    wait_sweep();
    west_push(PAUSE, 1'b0, status_record());
    expect_push(32'h0000_0005, 1'b1, 1'b1);
    start_west();
    finish_stream();
  endtask

  // reset inside a tile's output
  task automatic run_case_partial(input string name);
    int stop;
    clear_program(name);
    reset_block();
    load_case(name);
    west_push(0, 1'b0, mask_record(0, 16'hFFFF));
    for (int i = 0; i < 400; i++)
      west_push(0, 1'b0, edge_record(i[0], 0, SUBSCANLINES - 1, 4 * 256, 0));
    stop = (expect_count / 2 + TILE_BEATS / 4 < expect_count) ? expect_count / 2 + TILE_BEATS / 4 : expect_count - 1;
    start_west();
    while (rx_count < stop)
      tick();
    $display("%s: reset after %0d of %0d west beats and %0d of %0d east beats", name, west_next - 1, west_total,
             rx_count, expect_count);
  endtask

  task automatic run_bist();
    logic [31:0] mask;

    clear_program("bist");
    tick();
    bist_enter();

    // write on port A then B, read on both
    for (int pass = 0; pass < 2; pass++) begin
      for (int select = 0; select < 10; select++)
        for (int address = 0; address < 256; address++)
          bist_write(select, pass[0], address, bist_pattern(select, pass, address));
      for (int port = 0; port < 2; port++)
        for (int select = 0; select < 10; select++) begin
          mask = (select >= 8) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
          for (int address = 0; address < 256; address++)
            bist_read(select, port[0], address, bist_pattern(select, pass, address), mask);
        end
      bist_drain();
    end

    // spaced reads
    for (int address = 0; address < 16; address++) begin
      bist_read(address % 10, 1'b0, address, bist_pattern(address % 10, 1, address),
                (address % 10 >= 8) ? 32'h0000_FFFF : 32'hFFFF_FFFF);
      ticks(address % 6);
    end
    for (int select = 10; select < 16; select++)
      bist_read(select, 1'b0, select, 32'h0, 32'hFFFF_FFFF);
    bist_leave();

    run_case("reset_b");
    run_scan_hold();
  endtask

  // scan_mode holds every functional SRAM enable low, so a mask write sent then must not land
  task automatic run_scan_hold();
    clear_program("mask entry before scan mode");
    west_push(0, 1'b0, mask_record(0, 16'hFFFF));
    start_west();
    finish_stream();

    clear_program("mask write in scan mode");
    scan_mode <= 1'b1;
    ticks(4);
    west_push(0, 1'b0, mask_record(0, 16'h0000));
    start_west();
    finish_stream();
    scan_mode <= 1'b0;
    ticks(4);

    clear_program("edges after scan mode");
    west_push(0, 1'b0, origin_record(8'h5C, 8'h03));
    west_push(0, 1'b0, edge_record(1'b0, 0, SUBSCANLINES - 1, 4 * 256, 0));
    west_push(0, 1'b0, edge_record(1'b1, 0, SUBSCANLINES - 1, 20 * 256, 0));
    west_push(0, 1'b0, close_record());
    expect_tile(8'h5C, 8'h03, 4, 19);
    start_west();
    finish_stream();
  endtask

  // four-state check
  task automatic run_xcheck();
    int latency;
    ready_random = 1'b1;
    run_probes(latency);
    clear_program("xcheck reset");
    add_probes();
    start_west();
    ticks(700);
    reset_block();
    run_probes(latency);
  endtask

  // main
  initial begin
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    if (rng_state == 0)
      rng_state = 1;

    // power-on reset
    ticks(5);
    release_reset();
    wait_sweep();

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "overflow": run_overflow();
      "reset": run_reset();
      "bist": run_bist();
      "review": run_review();
      "xcheck": run_xcheck();
      "status_order": run_status_order();
      "fill_rules", "left_cover", "saturation", "hazard", "mask_writes": run_case(test_name);
      default: fail({"unknown test '", test_name, "'"});
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
