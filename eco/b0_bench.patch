--- a/tb/cov_raster_tb.sv
+++ b/tb/cov_raster_tb.sv
@@ -17,8 +17,9 @@
   localparam int CYCLE_LIMIT = 3000000;
   localparam int QUIET_CYCLES = 64;
   localparam int PAUSE = 255;
-  localparam int READY_LAG = 1;
+  localparam int READY_LAG = 3;
   localparam int READY_HOLD = 64;
+  localparam logic [31:0] STATUS_SATURATION = 32'h0000_0100;
 
   logic        clk = 1'b0;
   logic        rst_n;
@@ -79,7 +80,7 @@
 
   // run state
   string test_name = "";
-  string case_dir = "tests/cases";
+  string case_dir = "tests/cases/b0";
   string phase = "start";
   int unsigned seed = 1;
   int unsigned rng_state = 32'h1234_5678;
@@ -1090,6 +1091,115 @@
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
@@ -1307,7 +1417,7 @@
     release_reset();
     wait_sweep();
     finish_stream();
-    if (first_beat_cycle != sweep_end + 1)
+    if (first_beat_cycle != sweep_end + READY_LAG)
       fail($sformatf("first beat sent in cycle %0d, edge_tready rose in cycle %0d", first_beat_cycle, sweep_end));
 
     // reset_b
@@ -1479,7 +1589,8 @@
       "review": run_review();
       "xcheck": run_xcheck();
       "status_order": run_status_order();
-      "fill_rules", "left_cover", "saturation", "hazard", "mask_writes": run_case(test_name);
+      "saturation": run_saturation();
+      "fill_rules", "left_cover", "hazard", "mask_writes": run_case(test_name);
       default: fail({"unknown test '", test_name, "'"});
     endcase
 
