module cov_rmw #(
  parameter int BUFFER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sram_hold,

  input  logic        upd_valid,
  input  logic        upd_bank,
  input  logic [7:0]  upd_addr,
  input  logic [7:0]  upd_mask,
  input  logic        upd_dir,

  input  logic        res_read,
  input  logic        res_bank,
  input  logic [7:0]  res_addr,
  output logic [31:0] read_data,

  input  logic        sweep_write,
  input  logic [7:0]  sweep_addr,

  input  logic        bist_enable,
  input  logic        bist_men_a,
  input  logic        bist_men_b,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_data,
  output logic [31:0] bist_port_b_data
);

  logic        mouth_valid;
  logic [7:0]  mouth_addr;
  logic [7:0]  mouth_mask;
  logic        mouth_dir;
  logic        mouth_take;

  logic        resolve_hit;
  logic        port_a_read;
  logic [7:0]  port_a_addr;
  logic [31:0] port_a_dout;
  logic [31:0] port_b_dout;
  logic [31:0] read_q;

  logic        s1_valid;
  logic [7:0]  s1_addr;
  logic [7:0]  s1_mask;
  logic        s1_dir;

  logic        s2_valid;
  logic [7:0]  s2_addr;
  logic [7:0]  s2_mask;
  logic        s2_dir;
  logic        s2_from_write;
  logic        s2_from_older;
  logic        s2_from_oldest;
  logic        s2_from_array;

  logic        write_valid;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        older_valid;
  logic [7:0]  older_addr;
  logic [31:0] older_data;
  logic [31:0] oldest_data;

  logic        clear_write;
  logic [7:0]  clear_addr;
  logic        write_next_valid;
  logic [7:0]  write_next_addr;
  logic        hit_age1;
  logic        hit_age2;
  logic        hit_age3;

  logic [31:0] current;
  logic [31:0] sum;

  // saturation nets kept by name for the status flag
  (* keep *) logic [7:0] sat_hit;

  // channel mouth
  assign mouth_take = upd_valid && (upd_bank == BUFFER[0]) && (upd_mask != 8'h00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mouth_valid <= 1'b0;
      mouth_addr <= 8'h00;
      mouth_mask <= 8'h00;
      mouth_dir <= 1'b0;
    end else begin
      mouth_valid <= mouth_take;
      mouth_addr <= upd_addr;
      mouth_mask <= mouth_take ? upd_mask : 8'h00;
      mouth_dir <= upd_dir;
    end
  end

  // port A read, shared with resolve
  assign resolve_hit = res_read && (res_bank == BUFFER[0]);
  assign port_a_read = resolve_hit || mouth_valid;
  assign port_a_addr = resolve_hit ? res_addr : mouth_addr;

  cov_sram_counter u_sram (
    .clk             (clk),
    .sram_hold       (sram_hold),
    .read_en         (port_a_read),
    .read_addr       (port_a_addr),
    .read_data       (port_a_dout),
    .write_en        (write_valid),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_port_data (port_b_dout),
    .bist_enable     (bist_enable),
    .bist_men_a      (bist_men_a),
    .bist_men_b      (bist_men_b),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data)
  );

  // read registers at the macro pins, loaded every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 32'h0000_0000;
      bist_port_b_data <= 32'h0000_0000;
    end else begin
      read_q <= port_a_dout;
      bist_port_b_data <= port_b_dout;
    end
  end

  assign read_data = read_q;

  // next write, for the bypass compare
  assign clear_write = sweep_write || resolve_hit;
  assign clear_addr = sweep_write ? sweep_addr : res_addr;
  assign write_next_valid = clear_write || s2_valid;
  assign write_next_addr = clear_write ? clear_addr : s2_addr;

  // the s1 read missed every write up to and including the one on its own
  // edge, so the three youngest writes are compared a cycle early
  assign hit_age1 = write_next_valid && (write_next_addr == s1_addr);
  assign hit_age2 = write_valid && (write_addr == s1_addr);
  assign hit_age3 = older_valid && (older_addr == s1_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_addr <= 8'h00;
      s1_mask <= 8'h00;
      s1_dir <= 1'b0;
      s2_valid <= 1'b0;
      s2_addr <= 8'h00;
      s2_mask <= 8'h00;
      s2_dir <= 1'b0;
      s2_from_write <= 1'b0;
      s2_from_older <= 1'b0;
      s2_from_oldest <= 1'b0;
      s2_from_array <= 1'b0;
    end else begin
      s1_valid <= mouth_valid;
      s1_addr <= mouth_addr;
      s1_mask <= mouth_mask;
      s1_dir <= mouth_dir;
      s2_valid <= s1_valid;
      s2_addr <= s1_addr;
      s2_mask <= s1_mask;
      s2_dir <= s1_dir;
      s2_from_write <= hit_age1;
      s2_from_older <= !hit_age1 && hit_age2;
      s2_from_oldest <= !hit_age1 && !hit_age2 && hit_age3;
      s2_from_array <= !hit_age1 && !hit_age2 && !hit_age3;
    end
  end

  // bypass select
  assign current = ({32{s2_from_write}} & write_data)
                 | ({32{s2_from_older}} & older_data)
                 | ({32{s2_from_oldest}} & oldest_data)
                 | ({32{s2_from_array}} & read_q);

  // saturating add of dir under the mask
  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic [3:0] count;
    logic [3:0] stepped;
    logic       saturate;

    assign count = current[4 * i +: 4];
    assign saturate = s2_dir ? (count == 4'b1000) : (count == 4'b0111);
    assign stepped = s2_dir ? count - 4'd1 : count + 4'd1;
    assign sat_hit[i] = s2_valid && s2_mask[i] && saturate;
    assign sum[4 * i +: 4] = (s2_mask[i] && !saturate) ? stepped : count;
  end

  // write register and the two writes before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr <= 8'h00;
      write_data <= 32'h0000_0000;
      older_valid <= 1'b0;
      older_addr <= 8'h00;
      older_data <= 32'h0000_0000;
      oldest_data <= 32'h0000_0000;
    end else begin
      write_valid <= write_next_valid;
      write_addr <= write_next_addr;
      write_data <= clear_write ? 32'h0000_0000 : sum;
      older_valid <= write_valid;
      older_addr <= write_addr;
      older_data <= write_data;
      oldest_data <= older_data;
    end
  end

  sat_hit_needs_update: assert property (
    @(posedge clk) disable iff (!rst_n)
    (sat_hit & ~s2_mask) == 8'h00 && (sat_hit == 8'h00 || s2_valid)
  );

  port_a_single_user: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(resolve_hit && mouth_valid)
  );

  port_b_single_user: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(clear_write && s2_valid)
  );

endmodule
