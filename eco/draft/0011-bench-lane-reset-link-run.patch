diff -ruN a/tb/loden_lsw_tb.sv b/tb/loden_lsw_tb.sv
--- a/tb/loden_lsw_tb.sv	2026-12-24 08:32:43.925326452 +0000
+++ b/tb/loden_lsw_tb.sv	2026-12-24 08:45:47.208676504 +0000
@@ -2801,6 +2801,196 @@
     finish_run();
   endtask
 
+  // RUN: LINK AFTER A LANE RESET
+  // Each port in turn has its lane reset while two far ends send it short frames, and goes on
+  // being fed for a few rows after the pin rises, so frames wait for it as the lane side comes
+  // out of reset. Until the port's receiver is aligned again, which its line shows by idles
+  // without NR, the port must send no data block and no separator. Every frame it counts sent
+  // from the reset on must reach its far end, which is not locked before the link is back, and
+  // with its far end silent the port receives nothing.
+  localparam int  RELINK_RESET_CYCLES = 40;
+  localparam int  RELINK_FEED_CYCLES = 16;      // lane cycles of feed after the pin rises
+  localparam int  RELINK_FEED_DEPTH = 3;        // frames kept waiting at each feeding far end
+  localparam real RELINK_OFFSET_NS [8] = '{0.05, 0.37, 0.71, 1.02, 1.33, 1.66, 1.98, 2.31};
+
+  bit [7:0] relink_watch;
+  bit [7:0] relink_ready_seen;
+  bit [7:0] relink_link_seen;
+  int       relink_rows [8];
+  int       relink_link_row [8];
+  int       relink_bad [8];
+  string    relink_first [8];
+  bit       relink_feeding;
+  bit       relink_feed_ended;
+
+  for (genvar g = 0; g < 8; g++) begin : g_relink_check
+    logic [57:0] descrambler [8] = '{default: '0};
+
+    always @(posedge lane_clk[g]) begin
+      logic [63:0] payload;
+      logic [57:0] state;
+      logic [1:0]  header;
+      bit          idle_row;
+      bit          not_ready;
+      string       what;
+      if (relink_watch[g]) begin
+        idle_row = 1;
+        not_ready = 0;
+        what = "";
+        for (int l = 0; l < 8; l++) begin
+          state = descrambler[l];
+          payload = descramble(dut_tx_data[g][66*l+2 +: 64], state);
+          descrambler[l] = state;
+          header = dut_tx_data[g][66*l +: 2];
+          if (l >= port_lanes[g] || lane_rst_n[g] !== 1'b1 || relink_link_seen[g]) continue;
+          if (header === SYNC_DATA && what == "")
+            what = $sformatf("a data block on lane %0d", l);
+          if (header === SYNC_CONTROL && (payload[7:0] == TYPE_SEP || payload[7:0] == TYPE_SEP7) && what == "")
+            what = $sformatf("a separator %016h on lane %0d", payload, l);
+          if (header !== SYNC_CONTROL || payload[7:0] != TYPE_IDLE) idle_row = 0;
+          else if (payload[8]) not_ready = 1;
+        end
+        if (lane_rst_n[g] === 1'b1 && !relink_link_seen[g]) begin
+          relink_rows[g]++;
+          if (what != "") begin
+            if (relink_bad[g] == 0)
+              relink_first[g] = $sformatf("%s in row %0d after the lane reset (%0.1f ns), before its idles dropped NR",
+                                          what, relink_rows[g], $realtime);
+            relink_bad[g]++;
+          end
+          if (idle_row && not_ready) relink_ready_seen[g] = 1;
+          if (idle_row && !not_ready && relink_ready_seen[g]) begin
+            relink_link_seen[g] = 1;
+            relink_link_row[g] = relink_rows[g];
+          end
+        end
+      end
+    end
+  end
+
+  // Far ends p + 1 and p + 2 keep a few frames of 12 to 44 bytes each waiting for port p.
+  task automatic relink_feed(input int p, input int trial);
+    int feeders [2];
+    int serial;
+    feeders = '{(p + 1) % 8, (p + 2) % 8};
+    serial = 0;
+    relink_feed_ended = 0;
+    while (relink_feeding) begin
+      foreach (feeders[k])
+        while (far_frames_pending(feeders[k]) < RELINK_FEED_DEPTH) begin
+          send(feeders[k], 12 + mix(seed * 8 + trial, serial) % 33, p, 0, 1'b1);
+          serial++;
+          send_sync();
+        end
+      @(posedge lane_clk[p]);
+    end
+    relink_feed_ended = 1;
+  endtask
+
+  task automatic relink_trial(input int trial);
+    int          p;
+    int          feeders [2];
+    string       when;
+    logic [31:0] start_count [4];
+    logic [31:0] end_count [4];
+    int          far_before [2];
+    int          started_release;
+    int          started_end;
+    realtime     fall_ns;
+    realtime     released;
+
+    p = (trial + seed) % 8;
+    feeders = '{(p + 1) % 8, (p + 2) % 8};
+    when = $sformatf("lane_reset_link trial %0d (port %0d released %0.2f ns after its lane edge)", trial, p,
+                     RELINK_OFFSET_NS[trial]);
+    count_unsure[p] = 1;
+    foreach (feeders[k]) count_unsure[feeders[k]] = 1;
+    relink_watch[p] = 0;
+    relink_ready_seen[p] = 0;
+    relink_link_seen[p] = 0;
+    relink_rows[p] = 0;
+    relink_link_row[p] = 0;
+    relink_bad[p] = 0;
+    relink_first[p] = "";
+
+    // lane reset, fed throughout
+    @(posedge lane_clk[p]);
+    #0.1;
+    lane_rst_n[p] = 1'b0;
+    fall_ns = $realtime;
+    relink_feeding = 1;
+    fork
+      relink_feed(p, trial);
+    join_none
+    repeat (3) @(posedge lane_clk[p]);
+    #0.1;
+    watch_zero[p] = 1;
+    relink_watch[p] = 1;
+    #(fall_ns + RELINK_RESET_CYCLES * lane_period_ns - $realtime);
+    counter_read(p, RX_FRAMES, start_count[0]);
+    counter_read(p, RX_CRC_ERRORS, start_count[1]);
+    counter_read(p, DROPS, start_count[2]);
+    counter_read(p, TX_FRAMES, start_count[3]);
+    far_before[0] = far_rx_count(p);
+    far_before[1] = far_rx_crc_errors(p);
+
+    // release with frames waiting, then let the feed run dry
+    @(posedge lane_clk[p]);
+    #(RELINK_OFFSET_NS[trial]);
+    watch_zero[p] = 0;
+    lane_rst_n[p] = 1'b1;
+    released = $realtime;
+    started_release = far_frames_started(feeders[0]) + far_frames_started(feeders[1]);
+    repeat (RELINK_FEED_CYCLES) @(posedge lane_clk[p]);
+    started_end = far_frames_started(feeders[0]) + far_frames_started(feeders[1]);
+    relink_feeding = 0;
+    wait (relink_feed_ended);
+    wait_links(released);
+    while (!relink_link_seen[p] && $realtime - released < BRING_UP_TOP_NS + 200.0) #5;
+    relink_watch[p] = 0;
+    wait_senders_idle(3000);
+    #300;
+    scoreboard_sync();
+    counter_read(p, RX_FRAMES, end_count[0]);
+    counter_read(p, RX_CRC_ERRORS, end_count[1]);
+    counter_read(p, DROPS, end_count[2]);
+    counter_read(p, TX_FRAMES, end_count[3]);
+
+    if (far_rx_count(p) == far_before[0])
+      sweep_error($sformatf("%s: no frame waited for port %0d across its release", when, p));
+    if (!relink_link_seen[p])
+      sweep_error($sformatf("%s: port %0d never sent idles without NR after idles with NR", when, p));
+    if (relink_bad[p] != 0)
+      sweep_error($sformatf("%s: port %0d sent %0d rows of frame blocks before its link was up, first %s", when, p,
+                            relink_bad[p], relink_first[p]));
+    if (end_count[3] - start_count[3] != far_rx_count(p) - far_before[0])
+      sweep_error($sformatf("%s: TX_FRAMES of port %0d rose by %0d, far end %0d received %0d", when, p,
+                            end_count[3] - start_count[3], p, far_rx_count(p) - far_before[0]));
+    if (far_rx_crc_errors(p) != far_before[1])
+      sweep_error($sformatf("%s: far end %0d received %0d frames with a bad CRC", when, p, far_rx_crc_errors(p) - far_before[1]));
+    if (end_count[0] != start_count[0] || end_count[1] != start_count[1])
+      sweep_error($sformatf("%s: port %0d counted %0d in RX_FRAMES and %0d in RX_CRC_ERRORS with its far end silent", when,
+                            p, end_count[0] - start_count[0], end_count[1] - start_count[1]));
+    note($sformatf("%s: idles lost NR in row %0d after the release, %0d frames began across it, %0d counted in DROPS, %0d sent",
+                   when, relink_link_row[p], started_end - started_release, end_count[2] - start_count[2],
+                   end_count[3] - start_count[3]));
+  endtask
+
+  task automatic test_lane_reset_link();
+    watchdog_ns = 8 * 2000.0 + 5000.0;
+    for (int trial = 0; trial < 8; trial++) relink_trial(trial);
+    $display("lane_reset_link: 8 trials, %0d failed checks", sweep_errors);
+    if (sweep_errors != 0) begin
+      fail($sformatf("%0d failed checks in 8 trials", sweep_errors));
+      return;
+    end
+
+    // every port carries frames both ways afterwards
+    for (int i = 0; i < 2; i++)
+      for (int p = 0; p < 8; p++) send(p, 100 + 8 * i + p, (p + 3) % 8);
+    finish_run();
+  endtask
+
   // MAIN
   initial begin
     int phase_ps;
@@ -2837,6 +3027,7 @@
       "word_bits":    test_word_bits();
       "core_reset_lanes": test_core_reset_lanes();
       "bus_reset_edge": test_bus_reset_edge();
+      "lane_reset_link": test_lane_reset_link();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
   end
