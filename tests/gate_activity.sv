// Load rate of every clock gate: the cycles in which its enable is high, out of all cycles, appended at the end
// of the run to the file that +gate_counts=FILE names, as "GATE <instance> <enabled> <cycles>". Bound into the
// clock gate wrapper, so the locked bench runs unchanged around it.
module cov_gate_count (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint enabled = 0;
  longint cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1 || scan_en === 1'b1)
      enabled <= enabled + 1;
  end

  final begin
    string file_name;
    int    fd;
    if ($value$plusargs("gate_counts=%s", file_name)) begin
      fd = $fopen(file_name, "a");
      $fwrite(fd, "GATE %m %0d %0d\n", enabled, cycles);
      $fclose(fd);
    end
  end

endmodule

bind cov_clock_gate cov_gate_count u_gate_count (.*);
