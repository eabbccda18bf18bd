diff -ruN a/rtl/loden_lsw.v b/rtl/loden_lsw.v
--- a/rtl/loden_lsw.v	2026-12-24 03:39:08.897792822 +0000
+++ b/rtl/loden_lsw.v	2026-12-24 03:39:08.900790330 +0000
@@ -1,6 +1,6 @@
 // Top of the switch: eight port partitions and the spine between them.
 module loden_lsw #(
-  parameter integer WORD_BITS = 256
+  parameter integer WORD_BITS = 256    // the interface specification allows 256 alone; the partitions take it too
 ) (
   input  wire          core_clk,
   input  wire          core_rst_n,
@@ -135,7 +135,9 @@
 
   // PARTITIONS
   // Core chain k runs through chains 0 to 3 of port k, and lane chain k is chain 4 of port k.
-  lsw_port u_port0 (
+  lsw_port #(
+    .WORD_BITS (WORD_BITS)
+  ) u_port0 (
     .core_clk         (core_clk),
     .core_rst_n       (core_rst_n),
     .lane_clk         (lane0_clk),
@@ -175,7 +177,9 @@
     .scan_out         (port0_scan_out)
   );
 
-  lsw_port u_port1 (
+  lsw_port #(
+    .WORD_BITS (WORD_BITS)
+  ) u_port1 (
     .core_clk         (core_clk),
     .core_rst_n       (core_rst_n),
     .lane_clk         (lane1_clk),
@@ -215,7 +219,9 @@
     .scan_out         (port1_scan_out)
   );
 
-  lsw_port u_port2 (
+  lsw_port #(
+    .WORD_BITS (WORD_BITS)
+  ) u_port2 (
     .core_clk         (core_clk),
     .core_rst_n       (core_rst_n),
     .lane_clk         (lane2_clk),
@@ -255,7 +261,9 @@
     .scan_out         (port2_scan_out)
   );
 
-  lsw_port u_port3 (
+  lsw_port #(
+    .WORD_BITS (WORD_BITS)
+  ) u_port3 (
     .core_clk         (core_clk),
     .core_rst_n       (core_rst_n),
     .lane_clk         (lane3_clk),
@@ -295,7 +303,9 @@
     .scan_out         (port3_scan_out)
   );
 
-  lsw_port u_port4 (
+  lsw_port #(
+    .WORD_BITS (WORD_BITS)
+  ) u_port4 (
     .core_clk         (core_clk),
     .core_rst_n       (core_rst_n),
     .lane_clk         (lane4_clk),
@@ -335,7 +345,9 @@
     .scan_out         (port4_scan_out)
   );
 
-  lsw_port u_port5 (
+  lsw_port #(
+    .WORD_BITS (WORD_BITS)
+  ) u_port5 (
     .core_clk         (core_clk),
     .core_rst_n       (core_rst_n),
     .lane_clk         (lane5_clk),
@@ -375,7 +387,9 @@
     .scan_out         (port5_scan_out)
   );
 
-  lsw_port u_port6 (
+  lsw_port #(
+    .WORD_BITS (WORD_BITS)
+  ) u_port6 (
     .core_clk         (core_clk),
     .core_rst_n       (core_rst_n),
     .lane_clk         (lane6_clk),
@@ -415,7 +429,9 @@
     .scan_out         (port6_scan_out)
   );
 
-  lsw_port u_port7 (
+  lsw_port #(
+    .WORD_BITS (WORD_BITS)
+  ) u_port7 (
     .core_clk         (core_clk),
     .core_rst_n       (core_rst_n),
     .lane_clk         (lane7_clk),
