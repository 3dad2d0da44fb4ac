--- a/tb/cov_raster_tb.sv
+++ b/tb/cov_raster_tb.sv
@@ -17,8 +17,10 @@
   localparam int CYCLE_LIMIT = 3000000;
   localparam int QUIET_CYCLES = 64;
   localparam int PAUSE = 255;
-  localparam int READY_LAG = 1;
+  localparam int READY_LAG = 3;
   localparam int READY_HOLD = 64;
+  localparam logic [31:0] STATUS_SATURATION = 32'h0000_0100;
+  localparam int OPEN_WINDOW = 32'h7FFF_FFFF;
 
   logic        clk = 1'b0;
   logic        rst_n;
@@ -79,7 +81,7 @@
 
   // run state
   string test_name = "";
-  string case_dir = "tests/cases";
+  string case_dir = "tests/cases/b0";
   string phase = "start";
   int unsigned seed = 1;
   int unsigned rng_state = 32'h1234_5678;
@@ -135,6 +137,32 @@
   int sweep_slopes [9] = '{32'h0000_0123, 32'h0000_8000, 32'h0001_0000, 32'h0002_0000, 32'h0008_0000,
                            32'h001F_0000, 32'h0064_0000, 32'h00FF_FD71, 32'h00FF_FFFF};
 
+  // status bit 8: counters as the records step them, and the saturations that no read has taken
+  typedef struct {
+    int lo;
+    int hi;
+    bit certain;
+  } saturation_t;
+
+  byte counters [];
+  bit counters_known = 1'b1;
+  bit bist_dirty = 1'b0;
+  logic [15:0] table_entry [0:255];
+  bit table_known [0:255] = '{default: 1'b0};
+  saturation_t unreported [$];
+  int reads_sent = 0;
+  int reads_seen = 0;
+  int reads_at_close = 0;
+  int last_report = -1;
+  int saturations_found = 0;
+  int saturations_reported = 0;
+  int saturations_undecided = 0;
+  int marks_checked = 0;
+  bit marks_known = 1'b0;
+  bit west_marked = 1'b0;
+  bit west_mark = 1'b0;
+  bit status_bits [$];
+
   // reset and sweep tracking
   int reset_samples = 0;
   bit sweep_open = 1'b0;
@@ -302,6 +330,8 @@
     tile_count = 0;
     tile_open = 1'b0;
     east_held = 1'b0;
+    marks_known = 1'b0;
+    status_bits.delete();
   endtask
 
   task automatic west_push(input int idle, input bit violation, input logic [63:0] record);
@@ -378,9 +408,10 @@
     expect_count = int'(east_words[0][31:0]);
     for (int i = 1; i <= west_total; i++) begin
       beat = west_words[i];
-      if ($isunknown(beat) || beat[71:65] != 0)
+      if ($isunknown(beat) || beat[71:66] != 0 || (beat[65] && beat[63:62] != 2'd0))
         fail($sformatf("%s: word %0d missing or malformed", west_path, i));
     end
+    marks_known = 1'b1;
     for (int i = 1; i <= expect_count; i++) begin
       word = east_words[i];
       if ($isunknown(word) || word[39:34] != 0)
@@ -463,9 +494,12 @@
       prev_hold = 1'b0;
       read_head = read_tail;
       rdata_known = 1'b0;
+      saturation_reset();
       return;
     end
 
+    track_west();
+
     // clear sweep
     if (sweep_open) begin
       if (bist_en === 1'b1)
@@ -480,9 +514,18 @@
                          SWEEP_CYCLES));
         sweep_end = now;
         sweep_open = 1'b0;
+        bist_dirty = 1'b0;
+        clear_counters();
       end
     end
 
+    // the table and the counters are undefined after BIST
+    if (bist_en === 1'b1) begin
+      table_known = '{default: 1'b0};
+      counters_known = 1'b0;
+      bist_dirty = 1'b1;
+    end
+
     // ready low in BIST
     bist_high = (bist_en === 1'b1) ? bist_high + 1 : 0;
     if (bist_high > BIST_READY_LAG && edge_tready !== 1'b0)
@@ -540,6 +583,11 @@
     rx_count++;
     progress_cycle = cycle;
 
+    if (cov_tuser === 1'b1) begin
+      status_bits.push_back(cov_tdata[8]);
+      check_saturation_bit(cov_tdata[8]);
+    end
+
     if (cov_tuser === 1'b0) begin
       if (!tile_open) begin
         if (tile_count >= MAX_TILES)
@@ -558,9 +606,183 @@
     end
   endtask
 
+  // status bit 8 against the records
+  task automatic clear_counters();
+    counters = new[512 * TILE_ROWS];
+    counters_known = !bist_dirty;
+  endtask
+
+  task automatic saturation_reset();
+    unreported.delete();
+    reads_sent = reads_seen;
+    reads_at_close = reads_seen;
+  endtask
+
+  // one edge through the mask table into the counters; undecided when a row needs what the bench cannot know
+  function automatic void step_counters(input logic [63:0] record, output bit saturated, output bit undecided);
+    int y_first;
+    int y_last;
+    int limit;
+    int sample;
+    int slot;
+    longint x20;
+    longint slope;
+    longint rounded;
+    longint middle;
+    longint column;
+    logic [15:0] crossed [0:31];
+    logic [15:0] entry;
+    logic [15:0] mask;
+    logic [7:0] index;
+    bit crossing;
+    y_first = int'(record[60:53]);
+    y_last = (int'(record[52:45]) < SUBSCANLINES) ? int'(record[52:45]) : SUBSCANLINES - 1;
+    x20 = longint'(signed'(record[44:25])) <<< 12;
+    slope = longint'(signed'(record[24:0]));
+    rounded = (slope + (1 << 15)) >>> 16;
+    limit = record[61] ? -8 : 7;
+    saturated = 1'b0;
+    undecided = 1'b0;
+    for (int row = y_first / 16; row <= y_last / 16; row++) begin
+      crossing = 1'b0;
+      crossed = '{default: '0};
+      middle = x20 + longint'(16 * row + 8 - y_first) * slope;
+      for (int line = (16 * row > y_first) ? 16 * row : y_first; line <= y_last && line < 16 * row + 16; line++) begin
+        column = (2 * (middle >>> 16) + 1 + 2 * longint'(line % 16 - 8) * rounded) >>> 5;
+        if (column >= 0 && column <= 31) begin
+          crossed[int'(column)][line % 16] = 1'b1;
+          crossing = 1'b1;
+        end
+      end
+      if (!crossing)
+        continue;
+
+      index = {4'(rounded), 4'(middle >>> 16)};
+      if (!table_known[index] || !counters_known) begin
+        undecided = 1'b1;
+        counters_known = 1'b0;
+        continue;
+      end
+      entry = table_entry[index];
+      for (int p = 0; p < 32; p++) begin
+        mask = crossed[p] & entry;
+        if (p > 0)
+          mask |= crossed[p - 1] & ~entry;
+        while (mask != 0) begin
+          sample = $countones(mask ^ (mask - 16'd1)) - 1;
+          mask &= mask - 16'd1;
+          slot = 512 * row + 16 * p + sample;
+          if (counters[slot] == limit)
+            saturated = 1'b1;
+          else
+            counters[slot] += record[61] ? -1 : 1;
+        end
+      end
+    end
+  endfunction
+
+  function automatic bit reaches_counters(input logic [63:0] record);
+    logic [31:0] columns [0:TILE_ROWS-1];
+    int outside;
+    edge_columns(record, columns, outside);
+    for (int r = 0; r < TILE_ROWS; r++)
+      if (columns[r] != 0)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // a beat sent against the ready latency may be dropped, so it can only make the counters unknown
+  task automatic track_west();
+    logic [63:0] record;
+    bit taken;
+    bit saturated;
+    bit undecided;
+    if (edge_tvalid !== 1'b1 || sweep_open)
+      return;
+    record = edge_tdata;
+    taken = ready_seen[READY_LAG - 1];
+    case (record[63:62])
+      2'd0: begin
+        if (!taken || scan_mode === 1'b1) begin
+          saturated = 1'b0;
+          undecided = reaches_counters(record);
+          if (undecided)
+            counters_known = 1'b0;
+        end else
+          step_counters(record, saturated, undecided);
+        if (west_marked) begin
+          if (undecided)
+            fail($sformatf("edge %h of the case: the testbench cannot decide whether it saturates", record));
+          if (saturated != west_mark)
+            fail($sformatf("edge %h of the case: saturation marked %b in the case file, %b by the testbench",
+                           record, west_mark, saturated));
+          marks_checked++;
+        end
+        if (saturated || undecided)
+          unreported.push_back('{lo: reads_at_close, hi: OPEN_WINDOW, certain: !undecided});
+        if (saturated && !undecided)
+          saturations_found++;
+        if (undecided)
+          saturations_undecided++;
+      end
+      2'd1: begin
+        if (!taken)
+          fail("a tile close was sent against the ready latency, so the saturation windows are unknown");
+        foreach (unreported[i])
+          if (unreported[i].hi == OPEN_WINDOW)
+            unreported[i].hi = reads_sent;
+        reads_at_close = reads_sent;
+        clear_counters();
+      end
+      2'd2: begin
+        if (record[61:58] == 4'd3) begin
+          if (!taken)
+            fail("a status read was sent against the ready latency, so the saturation windows are unknown");
+          reads_sent++;
+        end
+        if (record[61:58] == 4'd2 && scan_mode !== 1'b1) begin
+          if (taken) begin
+            table_entry[record[23:16]] = record[15:0];
+            table_known[record[23:16]] = 1'b1;
+          end else if (table_entry[record[23:16]] !== record[15:0])
+            table_known[record[23:16]] = 1'b0;
+        end
+      end
+      default: ;
+    endcase
+  endtask
+
+  // each saturation goes to one read from the first after its tile's preceding close to the first after its own
+  task automatic check_saturation_bit(input bit reported);
+    int read;
+    read = reads_seen;
+    reads_seen++;
+    if (read >= reads_sent)
+      fail($sformatf("status beat %0d has no status read behind it", read));
+    if (reported) begin
+      if (unreported.size() == 0)
+        fail($sformatf("status read %0d sets bit 8 with every saturation already reported", read));
+      if (unreported[0].lo > read)
+        fail($sformatf("status read %0d sets bit 8 before the next saturation may be reported (from read %0d)",
+                       read, unreported[0].lo));
+      void'(unreported.pop_front());
+      last_report = read;
+      saturations_reported++;
+    end
+
+    // a read that took bit 8 may have taken several saturations
+    while (unreported.size() > 0 && unreported[0].hi <= read) begin
+      if (unreported[0].certain && last_report < unreported[0].lo)
+        fail($sformatf("status read %0d clears bit 8, and no read from %0d to %0d reported the saturation",
+                       read, unreported[0].lo, unreported[0].hi));
+      void'(unreported.pop_front());
+    end
+  endtask
+
   // west sender
   task automatic drive_west();
     logic [79:0] word;
+    west_marked <= 1'b0;
     if (inject) begin
       edge_tvalid <= 1'b1;
       edge_tdata <= inject_record;
@@ -582,6 +804,8 @@
     end
     edge_tvalid <= 1'b1;
     edge_tdata <= word[63:0];
+    west_marked <= marks_known;
+    west_mark <= word[65];
     if (first_beat_cycle < 0)
       first_beat_cycle = cycle;
     if (word[63:62] == 2'd0 && first_edge_cycle < 0)
@@ -1090,6 +1314,187 @@
       fail($sformatf("%0d beats arrived while edge_tready was low, the sender's lag is %0d", beats, lag));
   endtask
 
+  // each status read has left before the next tile starts, so it cannot take that tile's saturations
+  task automatic run_saturation();
+    int tiles;
+    bit down;
+    run_case("saturation");
+    reset_block();
+
+    clear_program("entry 0");
+    west_push(0, 1'b0, mask_record(0, 16'hFFFF));
+    start_west();
+    finish_stream();
+
+    flag_tile(8'h51, 2, 5, 5, 1'b0, 8, 1'b1);
+    flag_tile(8'h52, 5, 12, 9, 1'b1, 9, 1'b1);
+
+    clear_program("no saturation since the last read");
+    west_push(0, 1'b0, status_record());
+    expect_push(32'h0000_0004, 1'b1, 1'b1);
+    start_west();
+    finish_stream();
+
+    // 7 and -8 reached but not passed
+    flag_tile(8'h53, 1, 3, 3, 1'b0, 7, 1'b0);
+    flag_tile(8'h54, 7, 9, 20, 1'b1, 8, 1'b0);
+
+    clear_program("left-cover saturation");
+    west_push(0, 1'b0, origin_record(8'h55, 8'h01));
+    repeat (40)
+      west_push(0, 1'b0, edge_record(1'b0, 48, 63, -256, 0));
+    repeat (40)
+      west_push(0, 1'b0, edge_record(1'b1, 128, 143, -256, 0));
+    west_push(0, 1'b0, close_record());
+    west_push(0, 1'b0, status_record());
+    clear_wanted();
+    want_band(3, 0, 16);
+    want_band(8, 0, 16);
+    expect_pixels(8'h55, 8'h01);
+    expect_push(32'h0000_0004, 1'b1, 1'b1);
+    start_west();
+    finish_stream();
+
+    // a read straight after two closes takes the saturations of both tiles
+    clear_program("two tiles, one read");
+    west_push(0, 1'b0, origin_record(8'h56, 8'h01));
+    repeat (8)
+      west_push(0, 1'b0, edge_record(1'b0, 32, 47, 5 * 256, 0));
+    west_push(0, 1'b0, close_record());
+    repeat (9)
+      west_push(0, 1'b0, edge_record(1'b1, 80, 95, 9 * 256, 0));
+    west_push(0, 1'b0, close_record());
+    west_push(0, 1'b0, status_record());
+    west_push(0, 1'b0, status_record());
+    clear_wanted();
+    want_band(2, 5, 16);
+    expect_pixels(8'h56, 8'h01);
+    clear_wanted();
+    want_band(5, 9, 16);
+    expect_pixels(8'h56, 8'h01);
+    expect_push(STATUS_SATURATION | 32'h0000_0004, 1'b1, 1'b1);
+    expect_push(32'h0000_0004, 1'b1, 1'b1);
+    start_west();
+    finish_stream();
+
+    // every sample in both lanes, each in two consecutive tiles so that both buffers take it
+    tiles = 0;
+    for (int sample = 0; sample < 16; sample++)
+      for (int parity = 0; parity < 2; parity++)
+        for (int pass = 0; pass < 2; pass++) begin
+          down = sample[0] ^ parity[0] ^ pass[0];
+          flag_tile(8'h80 + tiles, (sample + pass) % TILE_ROWS, sample, 10 + 2 * (sample % 8) + parity, down,
+                    down ? 9 : 8, 1'b1);
+          tiles++;
+        end
+    $display("saturation flag: %0d single-counter tiles checked", tiles);
+
+    // the read waits for a full tile, and the saturating tile after the next close waits for the read's buffer
+    clear_program("saturation after a read and a close");
+    west_push(0, 1'b0, origin_record(8'h5A, 8'h01));
+    west_push(0, 1'b0, close_record());
+    west_push(0, 1'b0, status_record());
+    west_push(0, 1'b0, close_record());
+    repeat (8)
+      west_push(0, 1'b0, edge_record(1'b0, 37, 37, 5 * 256, 0));
+    west_push(0, 1'b0, close_record());
+    west_push(0, 1'b0, status_record());
+    clear_wanted();
+    expect_pixels(8'h5A, 8'h01);
+    expect_push(32'h0000_0004, 1'b1, 1'b1);
+    expect_pixels(8'h5A, 8'h01);
+    want_band(2, 5, 1);
+    expect_pixels(8'h5A, 8'h01);
+    expect_push(STATUS_SATURATION | 32'h0000_0004, 1'b1, 1'b1);
+    start_west();
+    finish_stream();
+
+    run_read_gap();
+  endtask
+
+  // a status read waits behind a full tile while the next tile saturates a counter. Each gap moves the
+  // saturation one cycle later against the read, so at the first gap that the read misses, the flag event
+  // falls in the cycle of the read and must be kept for the next one
+  localparam int GAP_FIRST = 160;
+  localparam int GAP_LAST = 191;
+
+  task automatic run_read_gap();
+    int moved;
+    int earlier;
+    string readers;
+    moved = -1;
+    earlier = 0;
+    readers = "";
+    for (int gap = GAP_FIRST; gap <= GAP_LAST; gap++) begin
+      clear_program($sformatf("saturating edge %0d idle cycles after a status read", gap));
+      west_push(0, 1'b0, origin_record(8'hC0, 8'h01));
+      west_push(0, 1'b0, close_record());
+      west_push(0, 1'b0, status_record());
+      repeat (7)
+        west_push(0, 1'b0, edge_record(1'b0, 37, 37, 5 * 256, 0));
+      west_push(gap, 1'b0, edge_record(1'b0, 37, 37, 5 * 256, 0));
+      west_push(0, 1'b0, close_record());
+      west_push(0, 1'b0, status_record());
+      clear_wanted();
+      expect_pixels(8'hC0, 8'h01);
+      expect_push(32'h0000_0004, 1'b1, 1'b1, ~STATUS_SATURATION);
+      want_band(2, 5, 1);
+      expect_pixels(8'hC0, 8'h01);
+      expect_push(32'h0000_0004, 1'b1, 1'b1, ~STATUS_SATURATION);
+      start_west();
+      finish_stream();
+
+      if (status_bits.size() != 2 || status_bits[0] == status_bits[1])
+        fail($sformatf("bit 8 of the two reads is %0d and %0d, the saturation must be reported once",
+                       status_bits[0], status_bits[1]));
+      readers = {readers, status_bits[0] ? "1" : "2"};
+      if (!status_bits[0] && moved < 0)
+        moved = gap;
+      if (status_bits[0] && moved >= 0)
+        fail($sformatf("the next read took the flag at a gap of %0d cycles but not at %0d", moved, gap));
+      if (status_bits[0])
+        earlier++;
+    end
+    $display("saturation flag: read that reported it at gaps %0d to %0d: %s", GAP_FIRST, GAP_LAST, readers);
+    if (moved < 0 || earlier == 0)
+      fail($sformatf("the report did not move between the reads over gaps %0d to %0d", GAP_FIRST, GAP_LAST));
+    $display("saturation flag: the next read takes it from a gap of %0d idle cycles, the read before up to %0d",
+             moved, moved - 1);
+  endtask
+
+  // one counter of a tile stepped count times, then a close and a status read
+  task automatic flag_tile(input int tile_x, input int row, input int sample, input int pixel, input bit dir,
+                           input int count, input bit saturates);
+    int line;
+    line = 16 * row + sample;
+    clear_program($sformatf("%0d edges of dir %0d on sample %0d of pixel %0d, row %0d", count, dir, sample, pixel,
+                            row));
+    west_push(0, 1'b0, origin_record(tile_x, 8'h01));
+    repeat (count)
+      west_push(0, 1'b0, edge_record(dir, line, line, pixel * 256, 0));
+    west_push(0, 1'b0, close_record());
+    west_push(0, 1'b0, status_record());
+    clear_wanted();
+    want_band(row, pixel, 1);
+    expect_pixels(tile_x, 8'h01);
+    expect_push((saturates ? STATUS_SATURATION : 32'h0) | 32'h0000_0004, 1'b1, 1'b1);
+    start_west();
+    finish_stream();
+  endtask
+
+  task automatic clear_wanted();
+    for (int r = 0; r < TILE_ROWS; r++) begin
+      want_row[r] = '0;
+      want_checked[r] = '1;
+    end
+  endtask
+
+  // pixels from first to 31 of a row
+  task automatic want_band(input int row, input int first, input int coverage);
+    for (int p = first; p < 32; p++)
+      want_row[row][8 * p +: 8] = 8'(coverage);
+  endtask
+
   task automatic run_review();
     int latency;
     int tile;
@@ -1307,7 +1712,7 @@
     release_reset();
     wait_sweep();
     finish_stream();
-    if (first_beat_cycle != sweep_end + 1)
+    if (first_beat_cycle != sweep_end + READY_LAG)
       fail($sformatf("first beat sent in cycle %0d, edge_tready rose in cycle %0d", first_beat_cycle, sweep_end));
 
     // reset_b
@@ -1479,10 +1884,14 @@
       "review": run_review();
       "xcheck": run_xcheck();
       "status_order": run_status_order();
-      "fill_rules", "left_cover", "saturation", "hazard", "mask_writes": run_case(test_name);
+      "saturation": run_saturation();
+      "fill_rules", "left_cover", "hazard", "mask_writes": run_case(test_name);
       default: fail({"unknown test '", test_name, "'"});
     endcase
 
+    $display("status bit 8: %0d reads checked, %0d saturations found, %0d reads reported one, %0d undecided",
+             reads_seen, saturations_found, saturations_reported, saturations_undecided);
+    $display("status bit 8: %0d case edges compared with their saturation marks", marks_checked);
     $display("FIGURE cycles %0d", cycle);
     $display("BENCH PASS");
     $finish;
