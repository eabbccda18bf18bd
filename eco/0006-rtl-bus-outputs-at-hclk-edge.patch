diff -ruN a/rtl/lsw_ahb_regs.v b/rtl/lsw_ahb_regs.v
--- a/rtl/lsw_ahb_regs.v	2026-12-24 03:39:08.958493260 +0000
+++ b/rtl/lsw_ahb_regs.v	2026-12-24 03:39:08.960744670 +0000
@@ -70,9 +70,17 @@
   assign legal         = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
   assign counter_space = (ahb_haddr[11:8] == 4'h1) & (ahb_haddr[4:2] < 3'd5);
 
+  // The reset pin asserts hreset between hclk edges, so the response takes it from a register
+  // at the next edge: both bus outputs change only after an edge.
+  reg reset_edge;
+
+  always @(posedge hclk) begin
+    reset_edge <= hreset;
+  end
+
   // A transfer whose address phase falls in the reset is answered but does not write: reads give
   // reset values, and a counter access gets ERROR because the core is not yet seen ready.
-  assign taking = hreset | (state != ERROR_FIRST && state != COUNT_WAIT);
+  assign taking = reset_edge | (state != ERROR_FIRST && state != COUNT_WAIT);
 
   always @(posedge hclk) begin
     if (taking) begin
@@ -131,8 +139,10 @@
   assign count_write   = write;
 
   // RESPONSE
+  // In reset every response is OKAY, except the second cycle of an ERROR whose first cycle was
+  // given before the reset reached the edge.
   assign ahb_hreadyout = taking;
-  assign ahb_hresp     = ~hreset & (state == ERROR_FIRST || state == ERROR_LAST);
+  assign ahb_hresp     = (state == ERROR_FIRST && !reset_edge) || state == ERROR_LAST;
 
   // REGISTER FILE
   assign route_hit    = address[11:6] == 6'b000001;
