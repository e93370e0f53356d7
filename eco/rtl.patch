diff -ruN a/rtl/txmap.sv b/rtl/txmap.sv
--- a/rtl/txmap.sv
+++ b/rtl/txmap.sv
@@ -117,6 +117,7 @@
   logic cfg_west_wrap;
   logic cfg_east_wrap;
   logic row_muted;
+  logic label_gap;
 
   txmap_regs u_regs (
     .hclk          (hclk),
@@ -136,7 +137,8 @@
     .cfg_mute      (cfg_mute),
     .cfg_west_wrap (cfg_west_wrap),
     .cfg_east_wrap (cfg_east_wrap),
-    .row_muted     (row_muted)
+    .row_muted     (row_muted),
+    .label_gap     (label_gap)
   );
 
   // LOAD PATH
@@ -160,9 +162,11 @@
     .clk           (clk),
     .rst_n         (rst_n),
     .scan_en       (scan_en),
+    .word_valid    (lbl_valid_reg),
     .cfg_mute      (cfg_mute),
     .cfg_west_wrap (cfg_west_wrap),
     .cfg_east_wrap (cfg_east_wrap),
+    .label_gap     (label_gap),
     .tile_rst_n    (tile_rst_n),
     .bc_we         (bc_we),
     .bc_sel        (bc_sel),
diff -ruN a/rtl/txmap_load.sv b/rtl/txmap_load.sv
--- a/rtl/txmap_load.sv
+++ b/rtl/txmap_load.sv
@@ -18,9 +18,11 @@
   input  logic                       clk,
   input  logic                       rst_n,
   input  logic                       scan_en,
+  input  logic                       word_valid,
   output logic                       cfg_mute,
   output logic                       cfg_west_wrap,
   output logic                       cfg_east_wrap,
+  output logic                       label_gap,
 
   // TILES
   output logic [TILES-1:0]           tile_rst_n,
@@ -156,6 +158,23 @@
     end
   end
 
+  // LABEL GAP
+  // Only an executed CTRL write with mute 0, or rst_n, clears the flag, so a
+  // gap seen before a mute for a table load survives the load. A gap at the
+  // clearing edge wins.
+  logic gap_seen;
+  logic gap_clear;
+
+  assign gap_seen  = ~word_valid & ~cfg_mute;
+  assign gap_clear = cfg_load & ~held_data[0];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      label_gap <= 1'b0;
+    else
+      label_gap <= gap_seen | (label_gap & ~gap_clear);
+  end
+
   // BROADCAST
   logic                 core_we;
   logic                 core_sel;
diff -ruN a/rtl/txmap_regs.sv b/rtl/txmap_regs.sv
--- a/rtl/txmap_regs.sv
+++ b/rtl/txmap_regs.sv
@@ -23,15 +23,19 @@
   input  logic                 cfg_mute,
   input  logic                 cfg_west_wrap,
   input  logic                 cfg_east_wrap,
-  input  logic                 row_muted
+  input  logic                 row_muted,
+  input  logic                 label_gap
 );
 
+  localparam int REVISION = 1;
+
   // CORE STATE INTO HCLK
   logic core_rst_n_sync;
   logic mute_sync;
   logic west_wrap_sync;
   logic east_wrap_sync;
   logic row_muted_sync;
+  logic label_gap_sync;
 
   txmap_sync u_sync_core_reset (
     .clk (hclk),
@@ -63,6 +67,12 @@
     .q   (row_muted_sync)
   );
 
+  txmap_sync u_sync_label_gap (
+    .clk (hclk),
+    .d   (label_gap),
+    .q   (label_gap_sync)
+  );
+
   assign core_reset = ~core_rst_n_sync;
 
   // TABLE ADDRESS
@@ -85,9 +95,9 @@
   logic [31:0] info_value;
 
   assign ctrl_value   = {29'd0, east_wrap_sync, west_wrap_sync, mute_sync};
-  assign status_value = {30'd0, core_reset, row_muted_sync};
+  assign status_value = {29'd0, label_gap_sync, core_reset, row_muted_sync};
   assign taddr_value  = {23'd0, table_sel, table_addr};
-  assign info_value   = {16'd0, 8'(TILES), 8'(TAPS)};
+  assign info_value   = {8'd0, 8'(REVISION), 8'(TILES), 8'(TAPS)};
 
   assign read_data = ({32{read_ctrl}}   & ctrl_value)
                    | ({32{read_status}} & status_value)
