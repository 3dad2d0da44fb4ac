// Port trace of the block: every port's value at every rising clock edge, one line a cycle, written to the file
// that +port_trace=FILE names. Two RTL versions that behave alike at the ports give the same file on the same
// run. The module is bound into the block, so the locked bench runs unchanged around it.
module cov_port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        edge_tvalid,
  input logic        edge_tready,
  input logic [63:0] edge_tdata,
  input logic        cov_tvalid,
  input logic        cov_tready,
  input logic [31:0] cov_tdata,
  input logic        cov_tlast,
  input logic        cov_tuser,
  input logic        scan_en,
  input logic        scan_mode,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out,
  input logic        bist_en,
  input logic [3:0]  bist_sel,
  input logic        bist_port,
  input logic [7:0]  bist_addr,
  input logic [31:0] bist_wdata,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [31:0] bist_rdata
);

  int    fd = 0;
  string file_name;
  longint cycle = 0;

  initial begin
    if ($value$plusargs("port_trace=%s", file_name)) begin
      fd = $fopen(file_name, "w");
      if (fd == 0) $fatal(1, "port trace: cannot open %s", file_name);
    end
  end

  // the values before the edge: the bench drives its inputs with non-blocking assignments on the same edge
  always @(posedge clk) begin
    if (fd != 0)
      $fwrite(fd, "%0d %b %b %b %h %b %b %h %b %b %b %b %h %h %b %h %b %h %h %b %b %h\n", cycle, rst_n,
              edge_tvalid, edge_tready, edge_tdata, cov_tvalid, cov_tready, cov_tdata, cov_tlast, cov_tuser,
              scan_en, scan_mode, scan_in, scan_out, bist_en, bist_sel, bist_port, bist_addr, bist_wdata,
              bist_wen, bist_ren, bist_rdata);
    cycle <= cycle + 1;
  end

  final begin
    if (fd != 0) begin
      $fwrite(fd, "end %0d\n", cycle);
      $fclose(fd);
    end
  end

endmodule

bind cov_raster cov_port_trace u_port_trace (.*);
