--- a/tb/cov_raster_tb.sv
+++ b/tb/cov_raster_tb.sv
@@ -1,5 +1,37 @@
 `timescale 1ns/1ps
 
+// counter channels and status beats of the RTL, from the probes that cov_raster_tb_probes.sv binds into it
+package cov_raster_tb_probes;
+
+  typedef struct packed {
+    logic        reset_n;
+    logic        hold;
+    logic        bist;
+    logic        update;
+    logic [7:0]  update_addr;
+    logic [7:0]  update_mask;
+    logic        update_down;
+    logic        read;
+    logic [7:0]  read_addr;
+    logic        write;
+    logic [7:0]  write_addr;
+    logic [31:0] write_data;
+    logic [31:0] write_mask;
+  } channel_t;
+
+  string channel_names [$];
+  channel_t channels [$];
+  int egress_probes = 0;
+  logic status_formed = 1'b0;
+
+  function automatic int add_channel(input string name);
+    channel_names.push_back(name);
+    channels.push_back('0);
+    return channels.size() - 1;
+  endfunction
+
+endpackage
+
 module cov_raster_tb;
 
   localparam int TILE_ROWS = 12;
@@ -17,8 +49,10 @@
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
@@ -79,7 +113,7 @@
 
   // run state
   string test_name = "";
-  string case_dir = "tests/cases";
+  string case_dir = "tests/cases/b0";
   string phase = "start";
   int unsigned seed = 1;
   int unsigned rng_state = 32'h1234_5678;
@@ -135,6 +169,69 @@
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
+  int samples_saturated = 0;
+
+  // status bit 8 predicted from the counter writes and the cycles in which the status words are formed
+  localparam int CHANNELS = 8;
+  localparam int RMW_WRITE_LAG = 4;
+
+  typedef struct {
+    int cycle;
+    logic [7:0] addr;
+    logic [7:0] mask;
+    logic down;
+  } rmw_t;
+
+  typedef struct {
+    int formed;
+    bit decided;
+    bit set;
+    int first;
+    int previous;
+    int next;
+  } status_word_t;
+
+  bit exact_on = 1'b0;
+  bit exact_decided = 1'b1;
+  logic [31:0] contents [CHANNELS][256];
+  bit contents_known [CHANNELS][256];
+  rmw_t rmw_flight [CHANNELS][$];
+  int flag_cycles [$];
+  status_word_t status_words [$];
+  int last_flag_cycle = -1;
+  int exact_updates = 0;
+  int exact_saturating = 0;
+  int exact_samples = 0;
+  int exact_lost = 0;
+  int exact_undecided = 0;
+  int exact_checked = 0;
+  int exact_unchecked = 0;
+
   // reset and sweep tracking
   int reset_samples = 0;
   bit sweep_open = 1'b0;
@@ -302,6 +399,8 @@
     tile_count = 0;
     tile_open = 1'b0;
     east_held = 1'b0;
+    marks_known = 1'b0;
+    status_bits.delete();
   endtask
 
   task automatic west_push(input int idle, input bit violation, input logic [63:0] record);
@@ -378,9 +477,10 @@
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
@@ -463,9 +563,14 @@
       prev_hold = 1'b0;
       read_head = read_tail;
       rdata_known = 1'b0;
+      saturation_reset();
       return;
     end
 
+    track_west();
+    if (exact_on)
+      exact_sample(now);
+
     // clear sweep
     if (sweep_open) begin
       if (bist_en === 1'b1)
@@ -480,9 +585,18 @@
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
@@ -529,6 +643,8 @@
   task automatic check_beat(input int now);
     logic [71:0] want;
     logic [31:0] mask;
+    if (exact_on && cov_tuser === 1'b1)
+      check_status_exact(cov_tdata[8]);
     if (rx_count >= expect_count)
       fail($sformatf("unexpected beat %0d: tdata %h tlast %b tuser %b", rx_count, cov_tdata, cov_tlast,
                      cov_tuser));
@@ -540,6 +656,11 @@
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
@@ -558,9 +679,365 @@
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
+    for (int channel = 0; channel < CHANNELS; channel++)
+      rmw_flight[channel].delete();
+    flag_cycles.delete();
+    status_words.delete();
+    last_flag_cycle = -1;
+    exact_decided = 1'b1;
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
+          if (counters[slot] == limit) begin
+            saturated = 1'b1;
+            samples_saturated++;
+          end else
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
+  // exact bit 8: the probes are all there on the RTL, and none on a netlist
+  task automatic exact_attach();
+    int channels;
+    channels = cov_raster_tb_probes::channels.size();
+    if (channels == 0 && cov_raster_tb_probes::egress_probes == 0) begin
+      if ($test$plusargs("exact"))
+        fail("status bit 8 exact: asked for with +exact, but no probe is bound to the counter channels and the egress");
+      $display("status bit 8 exact: not run, no probes are bound to the counter channels and the egress");
+      return;
+    end
+    if (channels != CHANNELS || cov_raster_tb_probes::egress_probes != 1)
+      fail($sformatf("%0d counter channels and %0d egress probed, the exact check of bit 8 needs %0d and 1",
+                     channels, cov_raster_tb_probes::egress_probes, CHANNELS));
+    exact_on = 1'b1;
+  endtask
+
+  function automatic string channel_name(input int channel);
+    string name;
+    name = cov_raster_tb_probes::channel_names[channel];
+    for (int i = name.len() - 1; i > 0; i--)
+      if (name[i] == ".")
+        return name.substr(0, i - 1);
+    return name;
+  endfunction
+
+  task automatic exact_sample(input int now);
+    cov_raster_tb_probes::channel_t probe;
+    for (int channel = 0; channel < CHANNELS; channel++) begin
+      probe = cov_raster_tb_probes::channels[channel];
+      if (probe.reset_n !== 1'b1) begin
+        rmw_flight[channel].delete();
+        continue;
+      end
+      if (probe.bist !== 1'b0)
+        for (int word = 0; word < 256; word++)
+          contents_known[channel][word] = 1'b0;
+      rmw_read(channel, now, probe);
+      rmw_write(channel, now, probe);
+      if (probe.update === 1'b1) begin
+        rmw_flight[channel].push_back('{cycle: now, addr: probe.update_addr, mask: probe.update_mask,
+                                        down: probe.update_down});
+        exact_updates++;
+      end
+    end
+    if (cov_raster_tb_probes::status_formed === 1'b1)
+      status_formed(now);
+  endtask
+
+  // the read of an update follows it at once, unless the macros are held
+  task automatic rmw_read(input int channel, input int now, input cov_raster_tb_probes::channel_t probe);
+    rmw_t rmw;
+    if (rmw_flight[channel].size() == 0 || rmw_flight[channel][$].cycle != now - 1 || probe.hold === 1'b1)
+      return;
+    rmw = rmw_flight[channel][$];
+    if (probe.read !== 1'b1 || probe.read_addr !== rmw.addr)
+      fail($sformatf("%s: the update of word %0d from cycle %0d is not read in cycle %0d (read %b, address %0d)",
+                     channel_name(channel), rmw.addr, rmw.cycle, now, probe.read, probe.read_addr));
+  endtask
+
+  // the word before an update is the last one written to its address, because writes still on their way to
+  // the macro reach the update by forwarding, not through the read port
+  task automatic rmw_write(input int channel, input int now, input cov_raster_tb_probes::channel_t probe);
+    rmw_t rmw;
+    logic [31:0] prior;
+    logic [31:0] written;
+    logic [31:0] stepped;
+    logic [3:0] count;
+    bit known;
+    int saturated;
+
+    if (probe.write === 1'b1) begin
+      prior = contents[channel][probe.write_addr];
+      known = contents_known[channel][probe.write_addr];
+      written = (prior & ~probe.write_mask) | (probe.write_data & probe.write_mask);
+      contents[channel][probe.write_addr] = written;
+      contents_known[channel][probe.write_addr] = (known || probe.write_mask === '1) && !$isunknown(written);
+    end
+
+    if (rmw_flight[channel].size() == 0 || rmw_flight[channel][0].cycle != now - RMW_WRITE_LAG)
+      return;
+    rmw = rmw_flight[channel].pop_front();
+
+    // a held channel computes from unknown data, so its saturations are unknown until the next reset
+    if (probe.write !== 1'b1 && probe.hold === 1'b1) begin
+      contents_known[channel][rmw.addr] = 1'b0;
+      exact_lost++;
+      exact_decided = 1'b0;
+      return;
+    end
+    if (probe.write !== 1'b1 || probe.write_addr !== rmw.addr)
+      fail($sformatf("%s: the update of word %0d from cycle %0d is not written in cycle %0d (write %b, address %0d)",
+                     channel_name(channel), rmw.addr, rmw.cycle, now, probe.write, probe.write_addr));
+    if (!known) begin
+      exact_undecided++;
+      exact_decided = 1'b0;
+      return;
+    end
+
+    saturated = 0;
+    stepped = prior;
+    for (int sample = 0; sample < 8; sample++) begin
+      if (!rmw.mask[sample])
+        continue;
+      count = prior[4 * sample +: 4];
+      if (count == (rmw.down ? 4'b1000 : 4'b0111))
+        saturated++;
+      else
+        stepped[4 * sample +: 4] = rmw.down ? count - 4'd1 : count + 4'd1;
+    end
+    if (written !== stepped)
+      fail($sformatf("%s: word %0d written %h in cycle %0d, the update of cycle %0d (mask %h, %s) on %h gives %h",
+                     channel_name(channel), rmw.addr, written, now, rmw.cycle, rmw.mask, rmw.down ? "-1" : "+1",
+                     prior, stepped));
+    if (saturated > 0) begin
+      flag_cycles.push_back(now);
+      exact_saturating++;
+      exact_samples += saturated;
+    end
+  endtask
+
+  // a saturation written in the cycle in which the word is formed is kept for the next read
+  task automatic status_formed(input int now);
+    status_word_t word;
+    word = '{formed: now, decided: exact_decided, set: 1'b0, first: -1, previous: last_flag_cycle, next: -1};
+    while (flag_cycles.size() > 0 && flag_cycles[0] < now) begin
+      if (!word.set)
+        word.first = flag_cycles[0];
+      word.set = 1'b1;
+      last_flag_cycle = flag_cycles.pop_front();
+    end
+    if (flag_cycles.size() > 0)
+      word.next = flag_cycles[0];
+    status_words.push_back(word);
+  endtask
+
+  task automatic check_status_exact(input logic reported);
+    status_word_t word;
+    string since;
+    if (status_words.size() == 0)
+      fail($sformatf("status read %0d left with no status beat seen entering the egress", reads_seen));
+    word = status_words.pop_front();
+    if (!word.decided) begin
+      exact_unchecked++;
+      return;
+    end
+    if (word.set && reported !== 1'b1)
+      fail({$sformatf("status read %0d clears bit 8, but the saturation written in cycle %0d ", reads_seen,
+                      word.first),
+            $sformatf("reached the flag before its word was formed in cycle %0d", word.formed)});
+    if (!word.set && reported !== 1'b0) begin
+      since = (word.previous < 0) ? "since the reset" : $sformatf("after the one written in cycle %0d", word.previous);
+      if (word.next >= 0)
+        since = {since, $sformatf(", and the next is written in cycle %0d", word.next)};
+      fail({$sformatf("status read %0d sets bit 8 in the word formed in cycle %0d, ", reads_seen, word.formed),
+            "but no saturation reached the flag ", since});
+    end
+    exact_checked++;
+  endtask
+
+  // the probes and the testbench's own counters must have seen the same saturated samples
+  task automatic exact_summary();
+    if (!exact_on)
+      return;
+    $display("status bit 8 exact: %0d counter updates, %0d saturating, %0d saturated samples (%0d by the counters)",
+             exact_updates, exact_saturating, exact_samples, samples_saturated);
+    $display("status bit 8 exact: %0d status beats checked, %0d not, %0d updates lost, %0d undecided",
+             exact_checked, exact_unchecked, exact_lost, exact_undecided);
+    if (exact_lost != 0 || exact_undecided != 0 || saturations_undecided != 0)
+      fail($sformatf("saturation counts not comparable: %0d updates lost or undecided, %0d edges undecided",
+                     exact_lost + exact_undecided, saturations_undecided));
+    if (exact_samples != samples_saturated)
+      fail($sformatf("the probes saw %0d saturated samples, the testbench's counters %0d", exact_samples,
+                     samples_saturated));
+  endtask
+
   // west sender
   task automatic drive_west();
     logic [79:0] word;
+    west_marked <= 1'b0;
     if (inject) begin
       edge_tvalid <= 1'b1;
       edge_tdata <= inject_record;
@@ -582,6 +1059,8 @@
     end
     edge_tvalid <= 1'b1;
     edge_tdata <= word[63:0];
+    west_marked <= marks_known;
+    west_mark <= word[65];
     if (first_beat_cycle < 0)
       first_beat_cycle = cycle;
     if (word[63:62] == 2'd0 && first_edge_cycle < 0)
@@ -1090,6 +1569,187 @@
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
@@ -1307,7 +1967,7 @@
     release_reset();
     wait_sweep();
     finish_stream();
-    if (first_beat_cycle != sweep_end + 1)
+    if (first_beat_cycle != sweep_end + READY_LAG)
       fail($sformatf("first beat sent in cycle %0d, edge_tready rose in cycle %0d", first_beat_cycle, sweep_end));
 
     // reset_b
@@ -1467,6 +2127,7 @@
 
     // power-on reset
     ticks(5);
+    exact_attach();
     release_reset();
     wait_sweep();
 
@@ -1479,10 +2140,15 @@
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
+    exact_summary();
     $display("FIGURE cycles %0d", cycle);
     $display("BENCH PASS");
     $finish;
--- /dev/null
+++ b/tb/cov_raster_tb_probes.sv
@@ -0,0 +1,87 @@
+`timescale 1ns/1ps
+
+module cov_raster_tb_channel_probe #(
+  parameter int BUFFER = 0
+) (
+  input logic        clk,
+  input logic        rst_n,
+  input logic        sram_hold,
+  input logic        upd_valid,
+  input logic        upd_bank,
+  input logic [7:0]  upd_addr,
+  input logic [7:0]  upd_mask,
+  input logic        upd_dir,
+  input logic        read_enable,
+  input logic        read_select,
+  input logic [7:0]  read_addr,
+  input logic        write_enable,
+  input logic        write_select,
+  input logic [7:0]  write_addr,
+  input logic [31:0] write_data,
+  input logic [31:0] write_mask,
+  input logic        bist_enable
+);
+
+  int id;
+
+  initial id = cov_raster_tb_probes::add_channel($sformatf("%m"));
+
+  // sampled at the falling edge, so that the testbench reads the cycle that has just ended at the rising one
+  always @(negedge clk)
+    cov_raster_tb_probes::channels[id] = '{
+      reset_n: rst_n,
+      hold: sram_hold,
+      bist: bist_enable,
+      update: upd_valid && upd_bank == BUFFER[0] && upd_mask != 8'h00,
+      update_addr: upd_addr,
+      update_mask: upd_mask,
+      update_down: upd_dir,
+      read: read_enable && read_select,
+      read_addr: read_addr,
+      write: write_enable && write_select,
+      write_addr: write_addr,
+      write_data: write_data,
+      write_mask: write_mask
+    };
+
+endmodule
+
+module cov_raster_tb_egress_probe (
+  input logic clk,
+  input logic beat_valid,
+  input logic beat_status
+);
+
+  initial cov_raster_tb_probes::egress_probes++;
+
+  always @(negedge clk)
+    cov_raster_tb_probes::status_formed = beat_valid && beat_status;
+
+endmodule
+
+// a netlist has neither module, so nothing binds there
+bind cov_rmw cov_raster_tb_channel_probe #(.BUFFER(BUFFER)) u_exact_probe (
+  .clk          (clk),
+  .rst_n        (rst_n),
+  .sram_hold    (sram_hold),
+  .upd_valid    (upd_valid),
+  .upd_bank     (upd_bank),
+  .upd_addr     (upd_addr),
+  .upd_mask     (upd_mask),
+  .upd_dir      (upd_dir),
+  .read_enable  (u_sram.u_macro.A_MEN),
+  .read_select  (u_sram.u_macro.A_REN),
+  .read_addr    (u_sram.u_macro.A_ADDR),
+  .write_enable (u_sram.u_macro.B_MEN),
+  .write_select (u_sram.u_macro.B_WEN),
+  .write_addr   (u_sram.u_macro.B_ADDR),
+  .write_data   (u_sram.u_macro.B_DIN),
+  .write_mask   (u_sram.u_macro.B_BM),
+  .bist_enable  (u_sram.u_macro.B_BIST_EN)
+);
+
+bind cov_egress cov_raster_tb_egress_probe u_exact_probe (
+  .clk         (clk),
+  .beat_valid  (beat_valid),
+  .beat_status (beat_status)
+);
