diff -ruN a/rtl/lsw_port.v b/rtl/lsw_port.v
--- a/rtl/lsw_port.v	2026-12-24 04:56:30.839816121 +0000
+++ b/rtl/lsw_port.v	2026-12-24 04:56:30.842404653 +0000
@@ -74,15 +74,22 @@
   // The link state is a function of several lane registers, so it is registered before
   // it crosses: a synchronizer must see one register, or a glitch could be caught.
   wire link_up_lane;
+  reg  link_up_last;
   reg  link_up_held;
+  wire link_up_sync;
   wire link_up_core;
   wire lane_ready_core;
 
+  // The row that ends the last frame before a loss is written as the link falls, and its
+  // pointer and the link level would race through their synchronizers. The level crossed
+  // falls one lane cycle late, so the pointer always arrives first, and rises at once.
   always @(posedge lane_clk) begin
     if (lane_reset) begin
+      link_up_last <= 1'b0;
       link_up_held <= 1'b0;
     end else begin
-      link_up_held <= link_up_lane;
+      link_up_last <= link_up_lane;
+      link_up_held <= link_up_lane || link_up_last;
     end
   end
 
@@ -92,7 +99,7 @@
     .clk      (core_clk),
     .reset    (core_reset),
     .async_in ({link_up_held, !lane_reset}),
-    .sync_out ({link_up_core, lane_ready_core})
+    .sync_out ({link_up_sync, lane_ready_core})
   );
 
   // CORE TO LANE CROSSINGS
@@ -216,6 +223,18 @@
     .read_level   (rx_row_level)
   );
 
+  // LINK LEVEL IN THE CORE
+  // The core sees the link down only once the row FIFO has been empty for a cycle, so every
+  // row passed on before a loss is taken first, however far the reframer is behind. The
+  // FIFO state is registered, because the link level feeds the reframer's deepest paths.
+  reg rows_held;
+
+  always @(posedge core_clk) begin
+    rows_held <= !rx_row_empty;
+  end
+
+  assign link_up_core = link_up_sync || rows_held;
+
   // TRANSMIT ROW FIFO
   wire         tx_row_write;
   wire [527:0] tx_row_write_data;
