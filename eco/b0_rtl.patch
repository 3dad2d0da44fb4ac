diff -ru a/rtl/cov_egress.sv b/rtl/cov_egress.sv
--- a/rtl/cov_egress.sv
+++ b/rtl/cov_egress.sv
@@ -9,6 +9,7 @@
   input  logic [1:0][3:0] pop_even,
   input  logic [1:0][3:0] pop_odd,
   input  logic [31:0]     status_word,
+  input  logic            saturation_flag,
   output logic            status_taken,
   output logic            credit_return,
 
@@ -45,11 +46,10 @@
   assign even_sum = {1'b0, pop_even[0]} + {1'b0, pop_even[1]};
   assign odd_sum = {1'b0, pop_odd[0]} + {1'b0, pop_odd[1]};
 
-  // status bit 8 is reserved for the saturation flag and held low by this one
-  // cell, which a metal change replaces with a spare mux
+  // status bit 8, the saturation flag, passes the gate that held it low in A0
   sg13g2_and2_1 u_status_saturation (
-    .A (status_word[8]),
-    .B (1'b0),
+    .A (saturation_flag),
+    .B (saturation_flag),
     .X (status_saturation)
   );
 
diff -ru a/rtl/cov_ingress.sv b/rtl/cov_ingress.sv
--- a/rtl/cov_ingress.sv
+++ b/rtl/cov_ingress.sv
@@ -17,7 +17,7 @@
     localparam int DEPTH = 8;
 
     // ready falls once this many entries or fewer would stay free
-    localparam logic [3:0] READY_RESERVE = 4'd2;
+    localparam logic [3:0] READY_RESERVE = 4'd4;
 
     localparam logic [1:0] KIND_EDGE = 2'd0;
     localparam logic [1:0] KIND_CLOSE = 2'd1;
diff -ru a/rtl/cov_lane.sv b/rtl/cov_lane.sv
--- a/rtl/cov_lane.sv
+++ b/rtl/cov_lane.sv
@@ -40,7 +40,9 @@
   input  logic [7:0]       bist_addr,
   input  logic [31:0]      bist_data,
   output logic [3:0][31:0] bist_port_b_data,
-  output logic [15:0]      bist_mask_data
+  output logic [15:0]      bist_mask_data,
+
+  output logic [1:0][1:0][7:0] saturated
 );
 
   localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
@@ -200,7 +202,8 @@
         .bist_read        (bist_read),
         .bist_addr        (bist_addr),
         .bist_data        (bist_data),
-        .bist_port_b_data (bist_port_b_data[2 * buffer + half])
+        .bist_port_b_data (bist_port_b_data[2 * buffer + half]),
+        .sat_hit          (saturated[buffer][half])
       );
     end
   end
diff -ru a/rtl/cov_raster.sv b/rtl/cov_raster.sv
--- a/rtl/cov_raster.sv
+++ b/rtl/cov_raster.sv
@@ -113,6 +113,11 @@
   logic [7:0]            macro_men_b;
   logic [1:0]            macro_men_mask;
 
+  logic [1:0][1:0][1:0][7:0] saturated;
+  logic [SPARE_GROUPS-1:0]   spare_d;
+  logic [SPARE_GROUPS-1:0]   spare_q;
+  logic                      saturation_flag;
+
   // chains are stitched in the layout
   assign scan_out = 8'h00;
 
@@ -207,7 +212,8 @@
       .bist_addr        (macro_bist_addr),
       .bist_data        (macro_bist_data),
       .bist_port_b_data (port_b_data[lane]),
-      .bist_mask_data   (mask_data[lane])
+      .bist_mask_data   (mask_data[lane]),
+      .saturated        (saturated[lane])
     );
 
     for (genvar channel = 0; channel < 4; channel++) begin : g_channel
@@ -307,6 +313,7 @@
     .pop_even      (pop_even),
     .pop_odd       (pop_odd),
     .status_word   (status_word),
+    .saturation_flag (saturation_flag),
     .status_taken  (status_taken),
     .credit_return (credit_return),
     .cov_tvalid    (cov_tvalid),
@@ -343,12 +350,35 @@
     .mask_data         (mask_data)
   );
 
+  // saturation flag of the B0 stepping, held in spare flops: one per counter channel, where the two lanes'
+  // datapaths of one buffer half meet, and the sticky flag beside the egress. A saturation therefore reaches
+  // the flag two cycles after its update, and the status beat that clears the flag keeps a new one.
+  localparam int CHANNEL_0_0 = 168;
+  localparam int CHANNEL_0_1 = 186;
+  localparam int CHANNEL_1_0 = 176;
+  localparam int CHANNEL_1_1 = 194;
+  localparam int FLAG = 138;
+
+  always_comb begin
+    spare_d = '0;
+    spare_d[CHANNEL_0_0] = |{saturated[1][0][0], saturated[0][0][0]};
+    spare_d[CHANNEL_0_1] = |{saturated[1][0][1], saturated[0][0][1]};
+    spare_d[CHANNEL_1_0] = |{saturated[1][1][0], saturated[0][1][0]};
+    spare_d[CHANNEL_1_1] = |{saturated[1][1][1], saturated[0][1][1]};
+    spare_d[FLAG] = spare_q[CHANNEL_0_0] || spare_q[CHANNEL_0_1] || spare_q[CHANNEL_1_0] || spare_q[CHANNEL_1_1]
+      || (spare_q[FLAG] && !beat_status);
+  end
+
+  assign saturation_flag = spare_q[FLAG];
+
   // spare cells for metal-only changes
   for (genvar group = 0; group < SPARE_GROUPS; group++) begin : u_spare
     cov_spare_group u_group (
       .clk     (clk),
       .rst_n   (rst_sync_n),
-      .scan_en (scan_en)
+      .scan_en (scan_en),
+      .flop_d  (spare_d[group]),
+      .flop_q  (spare_q[group])
     );
   end
 
diff -ru a/rtl/cov_rmw.sv b/rtl/cov_rmw.sv
--- a/rtl/cov_rmw.sv
+++ b/rtl/cov_rmw.sv
@@ -26,7 +26,9 @@
   input  logic        bist_read,
   input  logic [7:0]  bist_addr,
   input  logic [31:0] bist_data,
-  output logic [31:0] bist_port_b_data
+  output logic [31:0] bist_port_b_data,
+
+  output logic [7:0]  sat_hit
 );
 
   logic        mouth_valid;
@@ -75,8 +77,6 @@
   logic [31:0] current;
   logic [31:0] sum;
 
-  // saturation nets kept by name for the status flag
-  (* keep *) logic [7:0] sat_hit;
 
   // channel mouth
   assign mouth_take = upd_valid && (upd_bank == BUFFER[0]) && (upd_mask != 8'h00);
diff -ru a/rtl/cov_spare_group.sv b/rtl/cov_spare_group.sv
--- a/rtl/cov_spare_group.sv
+++ b/rtl/cov_spare_group.sv
@@ -1,11 +1,13 @@
 module cov_spare_group (
   input logic clk,
   input logic rst_n,
-  input logic scan_en
+  input logic scan_en,
+
+  input  logic flop_d,
+  output logic flop_q
 );
 
   // outputs stay open until a metal change connects them
-  logic flop_q;
   logic mux2_x;
   logic nand2_y;
   logic nor2_y;
@@ -18,7 +20,7 @@
   sg13g2_sdfrbpq_1 u_spare_flop (
     .CLK     (clk),
     .RESET_B (rst_n),
-    .D       (1'b0),
+    .D       (flop_d),
     .SCD     (1'b0),
     .SCE     (scan_en),
     .Q       (flop_q)
