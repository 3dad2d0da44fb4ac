`timescale 1ns/1ps

module reset_window_tb;

  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_LIMIT = 1024;
  localparam int BIST_LATENCY = 4;
  localparam int BIST_LEAD = 2;
  localparam int RESET_EDGES = 3;
  localparam int READY_LAG = 3;
  localparam int SETTLE_CYCLES = 16;
  localparam int WRITE_LIMIT = 256;
  localparam int WINDOW_MARGIN = 4;
  localparam int FIRST_MASK = 8;
  localparam logic [7:0] FIRST_ADDRESS = 8'h59;
  localparam logic [7:0] SECOND_ADDRESS = 8'h5A;
  localparam logic [15:0] FIRST_ENTRY = 16'hAAAA;
  localparam logic [15:0] SECOND_ENTRY = 16'h5555;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        edge_tvalid = 1'b0;
  logic        edge_tready;
  logic [63:0] edge_tdata = '0;
  logic        cov_tvalid;
  logic [31:0] cov_tdata;
  logic        cov_tlast;
  logic        cov_tuser;
  logic [7:0]  scan_out;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = '0;
  logic [7:0]  bist_addr = '0;
  logic        bist_ren = 1'b0;
  logic [31:0] bist_rdata;

  cov_raster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .edge_tvalid (edge_tvalid),
    .edge_tready (edge_tready),
    .edge_tdata  (edge_tdata),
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
    .bist_port   (1'b0),
    .bist_addr   (bist_addr),
    .bist_wdata  (32'h0),
    .bist_wen    (1'b0),
    .bist_ren    (bist_ren),
    .bist_rdata  (bist_rdata)
  );

  // writes at the mask macros' pins, to size the window and to see that loads and restores land
  logic [1:0] mask_write;
`include "reset_window_probes.svh"

  // clock
  real period_ns = 7.518;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.518;
    #(period_ns / 2.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run state
  int edge_count = 0;
  int window_last = 15;
  int seeds = 10;
  bit [READY_LAG-1:0] ready_history = '0;
  int mask_writes [2] = '{0, 0};
  int write_edges [$];
  int failures = 0;
  int scenarios = 0;
  int scenarios_failed = 0;
  string scenario = "start";

  always @(posedge clk) begin
    edge_count++;
    ready_history = {ready_history[READY_LAG-2:0], edge_tready === 1'b1};
    for (int lane = 0; lane < 2; lane++)
      if (mask_write[lane]) begin
        mask_writes[lane]++;
        if (lane == 0)
          write_edges.push_back(edge_count);
      end
  end

  task automatic fail(input string message);
    $display("RESET WINDOW FAIL %s", message);
    failures++;
  endtask

  task automatic stop(input string message);
    fail(message);
    $display("RESET WINDOW stopped in %s after %0d scenarios", scenario, scenarios);
    $finish;
  endtask

  // each bench step starts a fifth of a period after a rising edge, in the cycle that the next edge ends
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.2);
  endtask

  task automatic cycles(input int count);
    repeat (count) next_cycle();
  endtask

  function automatic logic [15:0] entry(input int address);
    return 16'((address << 8) | address) ^ 16'h149A;
  endfunction

  function automatic logic [63:0] table_write(input logic [7:0] address, input logic [15:0] value);
    return {2'd2, 4'd2, 34'd0, address, value};
  endfunction

  // a record in the next cycle that the sender rule allows, with edge_tready high in the three cycles before it
  task automatic send(input logic [63:0] record);
    next_cycle();
    for (int i = 0; i < SWEEP_LIMIT && !(&ready_history); i++) begin
      edge_tvalid = 1'b0;
      next_cycle();
    end
    if (!(&ready_history))
      stop("edge_tready stayed low");
    edge_tvalid = 1'b1;
    edge_tdata = record;
  endtask

  task automatic idle();
    next_cycle();
    edge_tvalid = 1'b0;
    edge_tdata = '0;
  endtask

  task automatic wait_sweep();
    int start;
    start = edge_count;
    for (int i = 0; i < SWEEP_LIMIT && !(&ready_history); i++)
      next_cycle();
    if (!(&ready_history))
      stop("edge_tready did not rise after the clear sweep");
    if (edge_count - start < SWEEP_CYCLES)
      stop($sformatf("edge_tready rose %0d cycles after the release, the sweep takes %0d", edge_count - start,
                     SWEEP_CYCLES));
  endtask

  task automatic reset_block();
    next_cycle();
    #(period_ns * 0.2);
    rst_n = 1'b0;
    cycles(RESET_EDGES);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_sweep();
  endtask

  // every record writes both macros; the writes drain from the ingress FIFO after the last record
  task automatic write_words(input logic [7:0] addresses [$], input string what);
    int earlier [2];
    earlier = mask_writes;
    foreach (addresses[i])
      send(table_write(addresses[i], entry(addresses[i])));
    idle();
    for (int i = 0; i < WRITE_LIMIT && (mask_writes[0] - earlier[0] < addresses.size() ||
                                        mask_writes[1] - earlier[1] < addresses.size()); i++)
      next_cycle();
    cycles(SETTLE_CYCLES);
    for (int lane = 0; lane < 2; lane++)
      if (mask_writes[lane] - earlier[lane] != addresses.size())
        fail($sformatf("%s: %0d writes reached mask macro %0d for %0d records", what, mask_writes[lane] - earlier[lane],
                       FIRST_MASK + lane, addresses.size()));
  endtask

  // both mask macros through BIST, bist_en high two cycles before the first strobe and one strobe a cycle. An
  // addressed word may hold its old or its new entry; every wrong word is added to wrong
  task automatic read_table(input string label, input bit addressed, inout logic [7:0] wrong [$]);
    int read;
    int address;
    logic [31:0] want;
    logic [31:0] alternative;

    next_cycle();
    bist_en = 1'b1;
    cycles(BIST_LEAD - 1);
    for (int strobe = 0; strobe < 512 + BIST_LATENCY; strobe++) begin
      next_cycle();
      read = strobe - BIST_LATENCY;
      if (read >= 0) begin
        address = read % 256;
        want = {16'h0, entry(address)};
        alternative = want;
        if (addressed && address == FIRST_ADDRESS)
          alternative = {16'h0, FIRST_ENTRY};
        if (addressed && address == SECOND_ADDRESS)
          alternative = {16'h0, SECOND_ENTRY};
        if (bist_rdata !== want && bist_rdata !== alternative) begin
          fail($sformatf("%s macro=%0d word=%02h read=%04h expected=%04h%s%s", label, FIRST_MASK + read / 256,
                         address, bist_rdata[15:0], want[15:0],
                         (alternative !== want) ? $sformatf(" or %04h", alternative[15:0]) : "",
                         (bist_rdata[31:16] !== 16'h0) ? $sformatf(" bits 31:16 read %04h", bist_rdata[31:16]) : ""));
          if (!(8'(address) inside {wrong}))
            wrong.push_back(8'(address));
        end
      end
      bist_ren = strobe < 512;
      bist_sel = 4'(FIRST_MASK + (strobe / 256) % 2);
      bist_addr = 8'(strobe % 256);
    end
    next_cycle();
    bist_en = 1'b0;
    bist_ren = 1'b0;
  endtask

  // the two records in consecutive cycles, the first taken at edge 0 (first_edge), with rst_n falling a quarter
  // period before edge window_edge, after the capture of every cell's input. A negative window_edge sends them
  // without a reset.
  task automatic send_pair(input int window_edge, output int first_edge);
    send(table_write(FIRST_ADDRESS, FIRST_ENTRY));
    first_edge = edge_count + 1;
    for (int offset = 0; offset <= window_edge || offset < 2; offset++) begin
      if (offset > 0)
        next_cycle();
      if (offset == 1 && !(&ready_history) && rst_n === 1'b1)
        stop("edge_tready fell between the two records");
      edge_tvalid = (offset < 2);
      edge_tdata = (offset == 0) ? table_write(FIRST_ADDRESS, FIRST_ENTRY) :
                   (offset == 1) ? table_write(SECOND_ADDRESS, SECOND_ENTRY) : '0;
      if (offset == window_edge) begin
        if (edge_count + 1 != first_edge + window_edge)
          stop("bench lost its edge count");
        #(period_ns * 0.4);
        reset_window_pkg::clear_counts();
        -> reset_window_pkg::capture;
        #(period_ns * 0.15);
        rst_n = 1'b0;
        fork
          begin
            @(posedge clk);
            #(period_ns * 0.1);
            -> reset_window_pkg::close;
          end
        join_none
      end
    end
    idle();
    if (window_edge < 0) begin
      cycles(SETTLE_CYCLES);
      return;
    end
    while (edge_count < first_edge + window_edge + RESET_EDGES - 1)
      next_cycle();
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_sweep();
  endtask

  // one reset at one edge with one pattern, then the table, a reset after BIST and the words put back
  task automatic run_scenario(input int window_edge, input reset_window_pkg::pattern_t pattern, input int seed);
    string name;
    logic [7:0] wrong [$];
    logic [7:0] restore [$];
    int differing;
    int taking_pre;
    int first_edge;

    name = (pattern == reset_window_pkg::ALL_PRE) ? "all-pre" :
           (pattern == reset_window_pkg::ALL_POST) ? "all-post" : $sformatf("seed-%0d", seed);
    scenario = $sformatf("edge=%0d pattern=%s", window_edge, name);
    // a draw of its own at every edge
    reset_window_pkg::pattern = pattern;
    reset_window_pkg::seed = (seed << 8) | window_edge;
    send_pair(window_edge, first_edge);
    differing = reset_window_pkg::cells_differing;
    taking_pre = reset_window_pkg::cells_taking_pre;
    read_table(scenario, 1'b1, wrong);
    reset_block();
    scenarios++;
    if (wrong.size() != 0)
      scenarios_failed++;
    $display("scenario %s: %0d cells differing, %0d took pre, %0d wrong words", scenario, differing, taking_pre,
             wrong.size());

    restore = '{FIRST_ADDRESS, SECOND_ADDRESS};
    foreach (wrong[i])
      if (!(wrong[i] inside {restore}))
        restore.push_back(wrong[i]);
    write_words(restore, {scenario, " restore"});
  endtask

  initial begin
    logic [7:0] addresses [$];
    logic [7:0] wrong [$];
    int earlier [2];
    int first_edge;
    int last_write;
    int patterns;

    if (!$value$plusargs("window_last=%d", window_last))
      window_last = 15;
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 10;
    reset_window_pkg::list_cells = $test$plusargs("window_cells");
    patterns = 2 + seeds;

    // power-up
    #1 rst_n = 1'b0;
    cycles(4);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_sweep();

    // whole table, read back once
    scenario = "table load";
    for (int address = 0; address < 256; address++)
      addresses.push_back(8'(address));
    write_words(addresses, "table load");
    if (failures != 0)
      stop("the table load did not reach the macros");
    read_table("table load", 1'b0, wrong);
    if (failures != 0)
      stop("the table load did not read back");
    reset_block();

    // where the two writes reach the macros without a reset
    scenario = "no reset";
    earlier = mask_writes;
    write_edges.delete();
    send_pair(-1, first_edge);
    for (int lane = 0; lane < 2; lane++)
      if (mask_writes[lane] - earlier[lane] != 2)
        fail($sformatf("two records without a reset: %0d writes reached mask macro %0d",
                       mask_writes[lane] - earlier[lane], FIRST_MASK + lane));
    read_table("no reset", 1'b1, wrong);
    if (failures != 0)
      stop("the two records without a reset did not reach the table");
    last_write = write_edges[$] - first_edge;
    $display("without a reset the two records write the mask macros at edges %0d and %0d", write_edges[0] - first_edge,
             last_write);
    reset_block();
    write_words('{FIRST_ADDRESS, SECOND_ADDRESS}, "restore after the writes without a reset");
    if (window_last < last_write + WINDOW_MARGIN)
      stop($sformatf("window ends at edge %0d, less than %0d edges after the write at edge %0d", window_last,
                     WINDOW_MARGIN, last_write));
    $display("window: edges 0 to %0d, edge 0 takes the first record and the second follows in the next cycle",
             window_last);
    $display("patterns: all-pre, all-post and seeds 1 to %0d; %0d scenarios", seeds, (window_last + 1) * patterns);

    for (int window_edge = 0; window_edge <= window_last; window_edge++) begin
      run_scenario(window_edge, reset_window_pkg::ALL_PRE, 0);
      run_scenario(window_edge, reset_window_pkg::ALL_POST, 0);
      for (int seed = 1; seed <= seeds; seed++)
        run_scenario(window_edge, reset_window_pkg::SEEDED, seed);
    end

    $display("RESET WINDOW %0d scenarios run, %0d failed, %0d failure lines, %0d cycles", scenarios, scenarios_failed,
             failures, edge_count);
    if (scenarios != (window_last + 1) * patterns)
      fail($sformatf("%0d scenarios run of %0d", scenarios, (window_last + 1) * patterns));
    if (failures == 0)
      $display("RESET WINDOW PASS");
    $finish;
  end

endmodule
