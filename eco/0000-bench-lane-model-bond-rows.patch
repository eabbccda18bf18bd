diff -ruN a/tb/lsw_lane_model.sv b/tb/lsw_lane_model.sv
--- a/tb/lsw_lane_model.sv	2026-12-23 13:04:45.401580690 +0000
+++ b/tb/lsw_lane_model.sv	2026-12-23 13:04:45.403256892 +0000
@@ -30,10 +30,11 @@
   int bad_headers_lane = -1;               // lane sent with invalid sync headers, -1 for none
   int idle_gap_percent;                    // chance of an idle block ahead of a frame's first block
   int frame_idle_percent;                  // chance of idle blocks in a receive window inside a frame
+  bit bond_hold;                           // idle rows carry no CB bit except those queued by send_bond_row
   bit configured;
 
   // TRANSMIT QUEUE
-  // kind 0 is a frame, kind 1 a gap of idle rows
+  // kind 0 is a frame, kind 1 a gap of idle rows, kind 2 one idle row with the CB bit
   int queue_kind    [$];
   int queue_length  [$];
   int queue_seed    [$];
@@ -61,6 +62,7 @@
   int  idle_rows;
   int  cc_count;
   int  fast_cb_rows;
+  bit  bond_due;
   int  hold_delay = 10;
   bit  hold;
   logic [63:0] pause_history = '0;
@@ -210,6 +212,14 @@
     queue_corrupt.push_back(0);
   endtask
 
+  task automatic send_bond_row();
+    queue_kind.push_back(2);
+    queue_length.push_back(1);
+    queue_seed.push_back(0);
+    queue_dest.push_back(0);
+    queue_corrupt.push_back(0);
+  endtask
+
   function automatic void rx_error(string why);
     rx_protocol_errors++;
     if (rx_first_error == "") rx_first_error = why;
@@ -315,6 +325,15 @@
         end
         if (!frame_open) begin
           if (queue_kind.size() == 0) break;
+          if (queue_kind[0] == 2) begin
+            bond_due = 1;
+            void'(queue_kind.pop_front());
+            void'(queue_length.pop_front());
+            void'(queue_seed.pop_front());
+            void'(queue_dest.pop_front());
+            void'(queue_corrupt.pop_front());
+            break;
+          end
           if (queue_kind[0] == 1) begin
             gap_rows = queue_length[0];
             void'(queue_kind.pop_front());
@@ -363,7 +382,8 @@
     // idle row, with bonding markers
     idle_rows++;
     if (fast_cb_rows > 0) fast_cb_rows--;
-    bonding = (idle_rows % ((fast_cb_rows > 0 || dut_not_ready) ? CB_PERIOD_FAST : CB_PERIOD)) == 0;
+    bonding = bond_due || (!bond_hold && (idle_rows % ((fast_cb_rows > 0 || dut_not_ready) ? CB_PERIOD_FAST : CB_PERIOD)) == 0);
+    bond_due = 0;
     for (int l = 0; l < active_lanes; l++) source_row[l] = idle_block(bonding, 0);
   endfunction
 
