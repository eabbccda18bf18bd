diff -ruN a/rtl/lsw_config_cross.v b/rtl/lsw_config_cross.v
--- a/rtl/lsw_config_cross.v	2026-12-24 03:39:08.934954783 +0000
+++ b/rtl/lsw_config_cross.v	2026-12-24 03:39:08.937494042 +0000
@@ -1,7 +1,8 @@
 // Carries the route table and the port configuration from hclk to the core clock.
 module lsw_config_cross #(
   parameter integer BITS = 88,
-  parameter [BITS-1:0] RESET_VALUE = {BITS{1'b0}}
+  parameter [BITS-1:0] RESET_VALUE = {BITS{1'b0}},
+  parameter [BITS-1:0] KEPT = {BITS{1'b0}}   // bits that a core reset alone leaves as they are
 ) (
   input  wire            hclk,
   input  wire            scan_en,
@@ -13,6 +14,7 @@
   input  wire            core_reset,
   input  wire            core_ready,      // core ready bit as published
   input  wire            hclk_ready_c,    // hclk ready as seen on the core
+  input  wire            hclk_level_c,    // hclk ready through a synchronizer that a core reset does not clear
   output reg  [BITS-1:0] config_c
 );
 
@@ -74,9 +76,13 @@
     .gated_clk   (config_clk)
   );
 
+  // A fabric reset returns every bit to its reset value, as it does the hclk registers. A core
+  // reset alone keeps the bits of KEPT, which the hclk registers still hold.
+  wire [BITS-1:0] cleared = hclk_level_c ? ~KEPT : {BITS{1'b1}};
+
   always @(posedge config_clk) begin
     if (core_reset || !hclk_ready_c) begin
-      config_c <= RESET_VALUE;
+      config_c <= (RESET_VALUE & cleared) | (config_c & ~cleared);
     end else if (capture) begin
       config_c <= hold;
     end
diff -ruN a/rtl/lsw_spine.v b/rtl/lsw_spine.v
--- a/rtl/lsw_spine.v	2026-12-24 03:39:08.939855899 +0000
+++ b/rtl/lsw_spine.v	2026-12-24 03:39:08.943199596 +0000
@@ -63,6 +63,7 @@
   wire                     core_ready;
   wire                     core_ready_h;
   wire                     hclk_ready_c;
+  wire                     hclk_level_c;
 
   wire [63:0]              route_table_h;
   wire [7:0]               port_enable_h;
@@ -159,6 +160,14 @@
     .sync_out (hclk_ready_c)
   );
 
+  // The same bit through a synchronizer of no reset tells a fabric reset from a core reset.
+  lsw_sync u_hclk_level_sync (
+    .clk      (core_clk),
+    .reset    (1'b0),
+    .async_in (hclk_ready),
+    .sync_out (hclk_level_c)
+  );
+
   // REGISTERS
   lsw_ahb_regs u_ahb_regs (
     .hclk              (hclk),
@@ -188,9 +197,12 @@
     .count_rdata       (count_rdata)
   );
 
+  // A core reset keeps the lane counts, so that the lane side of every port keeps its
+  // count and its link while the core is in reset.
   lsw_config_cross #(
     .BITS        (88),
-    .RESET_VALUE (CONFIG_RESET)
+    .RESET_VALUE (CONFIG_RESET),
+    .KEPT        ({16'hFFFF, 8'h00, 64'd0})
   ) u_config_cross (
     .hclk         (hclk),
     .scan_en      (scan_en),
@@ -202,6 +214,7 @@
     .core_reset   (core_reset),
     .core_ready   (core_ready),
     .hclk_ready_c (hclk_ready_c),
+    .hclk_level_c (hclk_level_c),
     .config_c     (config_c)
   );
 
