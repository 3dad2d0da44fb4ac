`timescale 1ns/1ps

module bist_edges_tb;

  localparam int MACROS = 10;
  localparam int COUNTER_MACROS = 8;
  localparam int BIST_LATENCY = 4;
  localparam int BIST_LEAD = 2;
  // the first strobe that can act after a release is the one sampled at this rising edge with rst_n high
  localparam int FIRST_STROBE_EDGE = 5;
  // reads in the cycles up to this after a release, with bist_en held high across it
  localparam int RELEASE_SETTLE = 8;
  localparam int RESET_CYCLES = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_LIMIT = 1024;
  localparam int CYCLE_LIMIT = 200000;
  localparam int NO_SLOT = -1000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        edge_tready;
  logic        cov_tvalid;
  logic [31:0] cov_tdata;
  logic        cov_tlast;
  logic        cov_tuser;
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
    .edge_tvalid (1'b0),
    .edge_tready (edge_tready),
    .edge_tdata  (64'h0),
    .cov_tvalid  (cov_tvalid),
    .cov_tready  (1'b1),
    .cov_tdata   (cov_tdata),
    .cov_tlast   (cov_tlast),
    .cov_tuser   (cov_tuser),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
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
  string phase = "start";
  int cycle = 0;
  int unsigned random_state = 32'h2545_F491;
  bit powered = 1'b0;
  bit in_reset = 1'b1;
  int release_cycle = 0;
  int last_bist_cycle = -1;
  int enable_cycles = 0;
  int release_edges = 0;
  int reads_checked = 0;
  int reads_traced = 0;
  int reads_ignored = 0;
  int writes = 0;

  // macro contents as the interface defines them
  logic [31:0] memory [0:MACROS-1][0:255];
  bit known [0:MACROS-1][0:255];

  typedef struct {
    int cycle;
    int select;
    int address;
  } write_t;

  write_t recent [$];

  // reads in flight, oldest first
  typedef struct {
    int due;
    bit checked;
    logic [31:0] want;
    logic [31:0] mask;
    int select;
    bit port;
    int address;
  } read_t;

  read_t pending [$];
  bit hold_known = 1'b0;
  logic [31:0] hold_value = '0;

  // a word that bist_rdata must show in every cycle while watched
  bit watch_on = 1'b0;
  logic [31:0] watch_value = '0;
  int ignored_strobe = 0;

  // session plan, slot 0 being the first cycle of bist_en
  typedef struct {
    int slot;
    bit write;
    int select;
    bit port;
    int address;
    logic [31:0] data;
  } access_t;

  access_t plan [$];
  int reset_slot = NO_SLOT;
  int release_slot = NO_SLOT;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // $finish alone, because the simulator stops on $error without closing the port trace, which would then end
  // before the failing cycle
  task automatic fail(input string message);
    $display("BENCH FAIL test=%s phase=%s cycle=%0d: %s", test_name, phase, cycle, message);
    $finish;
  endtask

  // never zero in either half, so that a cleared word shows
  function automatic logic [31:0] pattern(input int select, input int address, input int salt);
    logic [31:0] value;
    value = 32'(select * 32'h045D_9F3B) ^ 32'(address * 32'h9E37_79B9) ^ 32'(salt * 32'h85EB_CA6B);
    value ^= value >> 15;
    value ^= value << 7;
    return value | 32'h0001_0001;
  endfunction

  function automatic int fill_address(input int select, input int salt, input int index);
    return (select * 23 + salt * 50 + index * 128 + 7) % 256;
  endfunction

  function automatic int edge_address(input int select, input int port, input int offset);
    return (select * 37 + 64 * port + 4 * (offset + 2)) % 256;
  endfunction

  // checks on the cycle just ended
  task automatic sample();
    read_t item;

    if (bist_en === 1'b1) begin
      last_bist_cycle = cycle;
      enable_cycles++;
    end else
      enable_cycles = 0;

    // reset clears every register, the read pipeline and bist_rdata included
    if (rst_n !== 1'b1) begin
      release_edges = 0;
      pending.delete();
      hold_known = 1'b1;
      hold_value = '0;
      if (powered && bist_rdata !== 32'h0)
        fail($sformatf("bist_rdata %h during reset", bist_rdata));
      if (!in_reset) begin
        for (int select = 0; select < COUNTER_MACROS; select++)
          for (int address = 0; address < 256; address++)
            known[select][address] = 1'b0;
        foreach (recent[i])
          if (recent[i].cycle >= cycle - 3)
            known[recent[i].select][recent[i].address] = 1'b0;
      end
      in_reset = 1'b1;
      return;
    end
    in_reset = 1'b0;
    release_edges++;

    if (watch_on && bist_rdata !== watch_value) begin
      fail($sformatf("bist_rdata changed from %h to %h, %0d cycles after the ignored read strobe", watch_value,
                     bist_rdata, cycle - ignored_strobe));
      return;
    end

    // read returns, and the hold between them
    if (pending.size() != 0 && pending[0].due < cycle)
      fail("bench lost a read return");
    if (pending.size() != 0 && pending[0].due == cycle) begin
      item = pending.pop_front();
      if (item.checked) begin
        if ((bist_rdata & item.mask) !== (item.want & item.mask))
          fail($sformatf("read of select %0d port %0d address %0d: bist_rdata %h, expected %h under mask %h",
                         item.select, item.port, item.address, bist_rdata, item.want, item.mask));
        hold_value = bist_rdata;
        hold_known = 1'b1;
      end else
        hold_known = 1'b0;
    end else if (hold_known && bist_rdata !== hold_value)
      fail($sformatf("bist_rdata changed from %h to %h with no read returning", hold_value, bist_rdata));
  endtask

  event cycle_done;

  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT)
      fail("watchdog: cycle limit reached");
    sample();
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
  endtask

  task automatic release_reset();
    release_cycle = cycle + 1;
    #(period_ns * 0.61);
    rst_n = 1'b1;
  endtask

  task automatic reset_block();
    tick();
    assert_reset();
    ticks(RESET_CYCLES);
    release_reset();
  endtask

  // the sweep leaves every counter word zero
  task automatic wait_sweep();
    int start;
    start = (last_bist_cycle >= release_cycle) ? last_bist_cycle + 1 : release_cycle;
    for (int i = 0; i < SWEEP_LIMIT && edge_tready !== 1'b1; i++)
      tick();
    if (edge_tready !== 1'b1)
      fail("edge_tready did not rise after the clear sweep");
    if (cycle - start < SWEEP_CYCLES)
      fail($sformatf("edge_tready rose %0d cycles after the sweep could start, the sweep takes %0d", cycle - start,
                     SWEEP_CYCLES));
    for (int select = 0; select < COUNTER_MACROS; select++)
      for (int address = 0; address < 256; address++) begin
        memory[select][address] = '0;
        known[select][address] = 1'b1;
      end
  endtask

  // the strobe of the next cycle acts only with bist_en high in it and in the two cycles before it, and not
  // before the fifth edge after a release (interface description, BIST access)
  function automatic bit strobe_acts(input bit enable);
    return enable && enable_cycles >= BIST_LEAD && release_edges >= FIRST_STROBE_EDGE - 1;
  endfunction

  // one strobe, with bist_en as driven in its cycle. A read that the rule ignores is no read, so the hold check
  // stays armed through it. Every strobe is classified, also next to a release. A read that acts on a word the
  // bench does not know is traced only and clears the hold check until the next checked read. Such words are
  // counter words between a reset and the end of its clear sweep, and words written in the three cycles before
  // a reset.
  task automatic access(input access_t item, input bit enable);
    int strobe;
    bit defined;
    read_t entry;

    strobe = cycle + 1;
    defined = strobe_acts(enable);
    bist_sel <= 4'(item.select);
    bist_port <= item.port;
    bist_addr <= 8'(item.address);

    if (item.write) begin
      bist_wdata <= item.data;
      bist_wen <= 1'b1;
      if (item.select < MACROS) begin
        memory[item.select][item.address] = item.data;
        known[item.select][item.address] = defined;
        recent.push_back('{strobe, item.select, item.address});
        if (recent.size() > 4)
          void'(recent.pop_front());
      end
      writes++;
      return;
    end

    bist_wdata <= 32'(next_random());
    bist_ren <= 1'b1;
    if (!defined) begin
      ignored_strobe = strobe;
      reads_ignored++;
      return;
    end
    entry.due = strobe + BIST_LATENCY;
    entry.select = item.select;
    entry.port = item.port;
    entry.address = item.address;
    if (item.select >= MACROS) begin
      entry.want = '0;
      entry.mask = '1;
      entry.checked = 1'b1;
    end else begin
      entry.want = memory[item.select][item.address];
      entry.mask = (item.select >= COUNTER_MACROS) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
      entry.checked = known[item.select][item.address];
    end
    pending.push_back(entry);
    if (entry.checked)
      reads_checked++;
    else
      reads_traced++;
  endtask

  task automatic plan_write(input int slot, input int select, input bit port, input int address,
                            input logic [31:0] data);
    plan.push_back('{slot, 1'b1, select, port, address % 256, data});
  endtask

  task automatic plan_read(input int slot, input int select, input bit port, input int address);
    plan.push_back('{slot, 1'b0, select, port, address % 256, 32'h0});
  endtask

  // two words in every macro, the counters' second word through port B
  task automatic plan_fill(input int first_slot, input int salt);
    int address;
    for (int select = 0; select < MACROS; select++) begin
      address = fill_address(select, salt, 0);
      plan_write(first_slot + select, select, 1'b0, address, pattern(select, address, salt));
      address = fill_address(select, salt, 1);
      plan_write(first_slot + MACROS + select, select, select < COUNTER_MACROS, address, pattern(select, address, salt));
    end
  endtask

  // the same words, each through the other port
  task automatic plan_fill_reads(input int first_slot, input int salt);
    for (int select = 0; select < MACROS; select++) begin
      plan_read(first_slot + select, select, select < COUNTER_MACROS, fill_address(select, salt, 0));
      plan_read(first_slot + MACROS + select, select, 1'b0, fill_address(select, salt, 1));
    end
  endtask

  // bist_en is high in slots 0 to length - 1, then low for gap cycles
  task automatic run_session(input int length, input int gap);
    int first;
    int last;

    first = 0;
    last = length;
    foreach (plan[i]) begin
      if (plan[i].slot < first)
        first = plan[i].slot;
      if (plan[i].slot > last)
        last = plan[i].slot;
      for (int j = 0; j < i; j++)
        if (plan[j].slot == plan[i].slot)
          fail($sformatf("bench planned two strobes in slot %0d", plan[i].slot));
    end
    if (release_slot > last)
      last = release_slot;

    for (int slot = first; slot <= last; slot++) begin
      tick();
      bist_en <= (slot >= 0 && slot < length);
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      foreach (plan[i])
        if (plan[i].slot == slot)
          access(plan[i], slot >= 0 && slot < length);
      if (slot == reset_slot)
        assert_reset();
      if (slot == release_slot)
        release_reset();
    end

    for (int i = 0; i < gap; i++) begin
      tick();
      bist_en <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end
    plan.delete();
    reset_slot = NO_SLOT;
    release_slot = NO_SLOT;
  endtask

  // reads from 6 cycles before the last cycle of bist_en to 2 after it, at every select and port
  task automatic run_edge_reads();
    int length;
    int address;
    int neighbour;

    for (int select = 0; select < MACROS; select++)
      for (int port = 0; port < ((select < COUNTER_MACROS) ? 2 : 1); port++) begin
        phase = $sformatf("edge reads, select %0d port %0d", select, port);

        // fresh words in every session
        for (int offset = 6; offset >= -2; offset--) begin
          length = 12 + (offset + 2) % 3;
          address = edge_address(select, port, offset);
          neighbour = address + 2;
          plan_write(2, select, port[0], neighbour, pattern(select, neighbour, 1));
          plan_write(3, select, port[0], address, pattern(select, address, 1));
          plan_read(4, select, port[0], neighbour);
          plan_read(length - 1 - offset, select, port[0], address);
          run_session(length, 1 + (select + port + offset + 2) % 6);
        end

        // five cycles of bist_en, so that the earliest reads come before the macros' enable
        for (int offset = 6; offset >= -2; offset--) begin
          plan_read(4 - offset, select, port[0], edge_address(select, port, offset));
          run_session(5, 1 + (select + offset + 2) % 6);
        end
      end
  endtask

  // selects without a macro, after a read of a nonzero word
  task automatic run_empty_selects();
    int macro;
    int address;

    for (int select = MACROS; select < 16; select++) begin
      phase = $sformatf("empty select %0d", select);
      for (int offset = 6; offset >= -2; offset--) begin
        macro = (select + offset + 2) % MACROS;
        address = select * 16 + offset + 2;
        plan_write(2, macro, macro < COUNTER_MACROS && offset[0], address, pattern(macro, address, 2));
        plan_read(4, macro, macro < COUNTER_MACROS && offset[0], address);
        plan_read(11 - offset, select, offset[0], address ^ 8'h5A);
        run_session(12, 1 + (select + offset + 2) % 6);
      end
    end
  endtask

  // a session, a reset with its sweep, then a session that reads the old words and new ones
  task automatic run_reset_after_bist();
    int salt;
    int last_select;
    int final_select;

    for (int round = 0; round < 6; round++) begin
      salt = round + 1;
      last_select = (round < 2) ? 3 : 2;
      phase = $sformatf("reset after bist, round %0d, before the reset", round);
      plan_fill(2, salt);
      plan_fill_reads(22, salt);
      plan_read(45, last_select, round < 2, fill_address(last_select, salt, round < 2 ? 0 : 1));
      run_session(46, 6);
      reset_block();

      // the second session can start inside the sweep, which then starts again after it
      if (round == 5) begin
        ticks(40);
        phase = "reset after bist, round 5, inside the sweep";
        plan_read(2, 8, 1'b0, fill_address(8, salt, 0));
        plan_fill_reads(3, salt);
        plan_fill(23, salt + 10);
        plan_fill_reads(43, salt + 10);
        plan_read(63, 1, 1'b1, fill_address(1, salt + 10, 1));
        run_session(64, 6);
      end
      wait_sweep();

      // the first read after the reset
      phase = $sformatf("reset after bist, round %0d, after the sweep", round);
      case (round)
        0: plan_read(2, last_select, 1'b1, fill_address(last_select, salt, 1));
        1: begin
          plan_write(2, last_select, 1'b1, 250, pattern(last_select, 250, salt));
          plan_read(4, last_select, 1'b1, 250);
        end
        2: plan_read(2, last_select, 1'b0, fill_address(last_select, salt, 0));
        3: plan_read(2, 9, 1'b0, fill_address(9, salt, 1));
        4: plan_read(2, 12, 1'b0, 0);
        default: plan_read(2, 0, 1'b1, fill_address(0, salt + 10, 0));
      endcase
      plan_fill_reads(5, salt);
      plan_fill(25, salt + 20);
      plan_fill_reads(45, salt + 20);
      final_select = round % MACROS;
      plan_read(65, final_select, round[0] && final_select < COUNTER_MACROS, fill_address(final_select, salt + 20, 0));
      run_session(66, 6);
    end
  endtask

  // rst_n asserted with a read in flight, then a session after the sweep
  task automatic run_reset_in_bist();
    int salt;
    int strobe;
    int select;
    int length;
    int tail;

    for (int round = 0; round < 8; round++) begin
      salt = 21 + round;
      strobe = 44;
      select = (round * 3) % MACROS;
      phase = $sformatf("reset in bist, round %0d", round);
      plan_fill(2, salt);
      plan_fill_reads(22, salt);
      plan_write(strobe - 1, 8 + round % 2, 1'b0, 200 + round, pattern(8 + round % 2, 200 + round, salt));
      plan_read(strobe, select, round[0] && select < COUNTER_MACROS, fill_address(select, salt, 0));

      // bist_en falls while rst_n is low, the reset 1 to 4 cycles after the read
      if (round < 4) begin
        reset_slot = strobe + 1 + round;
        release_slot = reset_slot + RESET_CYCLES;
        run_session(reset_slot + 1, 4);

      // bist_en stays high across the reset, and reads close to the release are traced only
      end else if (round < 6) begin
        reset_slot = strobe + 2 * round - 6;
        release_slot = reset_slot + RESET_CYCLES;
        for (int i = 2; i < RELEASE_SETTLE; i++)
          plan_read(release_slot + i, 8 + i % 2, 1'b0, fill_address(8 + i % 2, salt, 0));
        tail = release_slot + RELEASE_SETTLE;
        plan_fill(tail, salt + 10);
        plan_fill_reads(tail + 20, salt + 10);
        plan_fill_reads(tail + 40, salt);
        plan_read(tail + 60, 8 + round % 2, 1'b0, 200 + round);
        plan_read(tail + 61, 4, 1'b1, fill_address(4, salt + 10, 1));
        run_session(tail + 62, 4);

      // bist_en falls in the cycle of the release
      end else if (round == 6) begin
        reset_slot = strobe + 3;
        release_slot = reset_slot + RESET_CYCLES;
        run_session(release_slot, 4);

      // the read in the last cycle of bist_en, the reset in its return's flight
      end else begin
        reset_slot = strobe + 2;
        release_slot = reset_slot + RESET_CYCLES;
        run_session(strobe + 1, 4);
      end
      wait_sweep();

      phase = $sformatf("reset in bist, round %0d, after the sweep", round);
      length = 66;
      plan_read(2, 8 + round % 2, 1'b0, fill_address(8 + round % 2, salt, 1));
      plan_fill_reads(3, salt);
      plan_read(23, 8 + round % 2, 1'b0, 200 + round);
      plan_fill(24, salt + 30);
      plan_fill_reads(44, salt + 30);
      plan_read(length - 1, select, select < COUNTER_MACROS, fill_address(select, salt + 30, 1));
      run_session(length, 6);
    end
  endtask

  // single read strobes of word 20 of macro 0 on port A that the rule ignores, after reads that left 33333333
  // on bist_rdata and 11111111 at the output of that port
  task automatic run_ignored_reads();
    phase = "ignored reads, the words";
    plan_write(2, 0, 1'b0, 10, 32'h1111_1111);
    plan_write(3, 0, 1'b0, 20, 32'h2222_2222);
    plan_write(4, 2, 1'b1, 30, 32'h3333_3333);
    plan_read(5, 0, 1'b0, 10);
    plan_read(6, 2, 1'b1, 30);
    run_session(12, 6);
    expect_rdata(32'h3333_3333);

    // bist_en rising in cycle E, the strobe in E + 1
    phase = "ignored reads, strobe in E+1 with bist_en rising in E";
    plan_read(1, 0, 1'b0, 20);
    watch_rdata(32'h3333_3333, 12, 6);

    // the strobe in the first cycle of bist_en low, F
    phase = "ignored reads, strobe in F, the first cycle of bist_en low";
    plan_read(12, 0, 1'b0, 20);
    watch_rdata(32'h3333_3333, 12, 8);

    // the strobe after 21 cycles of bist_en low
    phase = "ignored reads, strobe after 21 cycles of bist_en low";
    plan_read(8, 0, 1'b0, 20);
    watch_rdata(32'h3333_3333, 0, 8);

    phase = "ignored reads, the word read in a session";
    plan_read(2, 0, 1'b0, 20);
    run_session(8, 6);
    expect_rdata(32'h2222_2222);
  endtask

  // a session with bist_rdata held at value through it, its gap and the read latency after
  task automatic watch_rdata(input logic [31:0] value, input int length, input int gap);
    watch_value = value;
    watch_on = 1'b1;
    run_session(length, gap);
    ticks(BIST_LATENCY);
    watch_on = 1'b0;
  endtask

  task automatic expect_rdata(input logic [31:0] value);
    if (bist_rdata !== value)
      fail($sformatf("bist_rdata %h, expected %h", bist_rdata, value));
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    foreach (known[select, address])
      known[select][address] = 1'b0;

    // power-on reset and sweep
    ticks(5);
    release_reset();
    powered = 1'b1;
    wait_sweep();
    ticks(4);

    case (test_name)
      "edge_reads": run_edge_reads();
      "empty_selects": run_empty_selects();
      "reset_after_bist": run_reset_after_bist();
      "reset_in_bist": run_reset_in_bist();
      "ignored_reads": run_ignored_reads();
      default: fail({"unknown test '", test_name, "'"});
    endcase

    phase = "end";
    ticks(8);
    if (pending.size() != 0)
      fail("reads still in flight at the end");
    $display("bist_edges %s: %0d reads checked, %0d traced only, %0d ignored, %0d writes, %0d cycles", test_name,
             reads_checked, reads_traced, reads_ignored, writes, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
