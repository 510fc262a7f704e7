--- a/rtl/pna_regs.sv
+++ b/rtl/pna_regs.sv
@@ -42,6 +42,7 @@
   input  logic [TILES-1:0][3:0]          tile_status,
   input  logic                           loop_closed,
   input  logic [31:0]                    cut_frames,
+  input  logic                           marker_sent,
   input  logic [31:0]                    offset_now,
   input  logic [31:0]                    spacing_now,
   input  logic [43:0]                    fit_a,
@@ -67,7 +68,7 @@
   output logic [TILES-1:0][31:0]         cfg_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504E_4101;
+  localparam logic [31:0] ID_VALUE = 32'h504E_4102;
   localparam logic [15:0] ENTRY_BASE = 16'h4000;
   localparam logic [15:0] ENTRY_END = 16'(32'h4000 + 512 * CHANNELS - 1);
   localparam int SETTINGS = 12;
@@ -101,6 +102,7 @@
   logic [SETTINGS-1:0][31:0]       setting;
   logic [ALL_LINES-1:0][15:0]      host_index;
   logic                            overflow_sticky;
+  logic                            cut_sticky;
 
   // The groups and the one-hot word index come decoded with the address from the AHB slave
   assign word_select = host_address[6:2];
@@ -114,7 +116,8 @@
   assign line_write = host_request && host_write && line_hit;
 
   assign status_value = {
-    12'd0,
+    11'd0,
+    cut_sticky,
     tile_status[3][3], tile_status[2][3], tile_status[1][3], tile_status[0][3],
     tile_status[3][2], tile_status[2][2], tile_status[1][2], tile_status[0][2],
     tile_status[3][1], tile_status[2][1], tile_status[1][1], tile_status[0][1],
@@ -355,6 +358,16 @@
     end
   end
 
+  // A marker in the cycle of a clear keeps the flag set
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      cut_sticky <= 1'b0;
+    else if (marker_sent)
+      cut_sticky <= 1'b1;
+    else if (status_write && host_write_data[20])
+      cut_sticky <= 1'b0;
+  end
+
   // A clear command written at the boundary itself waits for the next one
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/pna_stream.sv
+++ b/rtl/pna_stream.sv
@@ -19,7 +19,8 @@
   output logic                           res_valid,
   output logic                           res_last,
   input  logic                           res_ready,
-  output logic [31:0]                    cut_frames
+  output logic [31:0]                    cut_frames,
+  output logic                           marker_sent
 );
 
   localparam logic [8:0] T_LOAD = 9'd159;
@@ -162,9 +163,11 @@
   // Markers sent
   logic count_clk;
 
+  assign marker_sent = take && res_marker;
+
   pna_clock_gate u_count_gate (
     .clk(clk),
-    .enable(take && res_marker),
+    .enable(marker_sent),
     .scan_en(scan_en),
     .gated_clk(count_clk)
   );
--- a/rtl/pna_top.sv
+++ b/rtl/pna_top.sv
@@ -370,6 +370,7 @@
 
   // Stream
   logic [31:0]               cut_frames;
+  logic                      marker_sent;
 
   pna_stream u_stream (
     .clk(clk_smp_tree),
@@ -382,7 +383,8 @@
     .res_valid(res_valid),
     .res_last(res_last),
     .res_ready(res_ready),
-    .cut_frames(cut_frames)
+    .cut_frames(cut_frames),
+    .marker_sent(marker_sent)
   );
 
   // Octave engine
@@ -472,6 +474,7 @@
     .tile_status(status_word),
     .loop_closed(loop_closed),
     .cut_frames(cut_frames),
+    .marker_sent(marker_sent),
     .offset_now(freq_offset),
     .spacing_now(freq_spacing),
     .fit_a(fit_a),
