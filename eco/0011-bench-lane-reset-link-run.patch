--- a/tb/loden_lsw_tb.sv	2026-12-24 08:32:43.925326452 +0000
+++ b/tb/loden_lsw_tb.sv	2026-12-24 10:51:26.829319566 +0000
@@ -2801,6 +2801,234 @@
     finish_run();
   endtask
 
+  // RUN: LINK AFTER A LANE RESET
+  // Each port in turn has its lane reset while two far ends send it short frames, and goes on
+  // being fed for a few rows after the pin rises, so frames wait for it as the lane side comes
+  // out of reset. Until the port's receiver is aligned again, which its line shows by idles
+  // without NR, the port must send no data block and no separator. Its far end had the same
+  // lane reset and bonds on the port's transmit at a CB row, which may come after the port's
+  // link is up ("Bring-up time": the far end must bond before traffic can flow). So every frame
+  // that the port counts sent must reach its far end whole, except those that the port closed
+  // before the far end bonded, which are lost, and one that was open when it bonded, which
+  // reaches it cut and fails its CRC. With its far end silent the port receives nothing.
+  localparam int  RELINK_RESET_CYCLES = 40;
+  localparam int  RELINK_FEED_CYCLES = 16;      // lane cycles of feed after the pin rises
+  localparam int  RELINK_FEED_DEPTH = 3;        // frames kept waiting at each feeding far end
+  // The frames that waited leave through the port at its lane count, which at one lane takes
+  // microseconds, so the counts are compared once its pins have carried no frame block for
+  // RELINK_QUIET_NS (390 lane cycles, longer than any frame of this run at one lane).
+  localparam real RELINK_QUIET_NS = 1000.0;
+  localparam real RELINK_DRAIN_NS = 12000.0;    // bound from the release to the quiet pins
+  localparam real RELINK_OFFSET_NS [8] = '{0.05, 0.37, 0.71, 1.02, 1.33, 1.66, 1.98, 2.31};
+
+  bit [7:0] relink_watch;
+  bit [7:0] relink_ready_seen;
+  bit [7:0] relink_link_seen;
+  int       relink_rows [8];
+  int       relink_link_row [8];
+  int       relink_bad [8];
+  string    relink_first [8];
+  int       relink_lost [8];            // frames closed at the pins before the far end bonded
+  int       relink_open [8];            // frames open at the pins when the far end bonded
+  bit       relink_far_bonded [8];
+  bit       relink_tx_open [8];
+  realtime  relink_frame_ns [8];        // last frame block or separator at the pins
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
+      bit          far_bonded;
+      if (relink_watch[g]) begin
+        idle_row = 1;
+        not_ready = 0;
+        what = "";
+        // The far end reads this row at this edge too. It bonds only on a row of idles, so a
+        // row with a separator finds it bonded or not whichever of the two runs first.
+        far_bonded = far_rx_bonded(g);
+        if (far_bonded && !relink_far_bonded[g] && relink_tx_open[g]) relink_open[g]++;
+        relink_far_bonded[g] = far_bonded;
+        for (int l = 0; l < 8; l++) begin
+          state = descrambler[l];
+          payload = descramble(dut_tx_data[g][66*l+2 +: 64], state);
+          descrambler[l] = state;
+          header = dut_tx_data[g][66*l +: 2];
+          if (l >= port_lanes[g] || lane_rst_n[g] !== 1'b1) continue;
+          if (header === SYNC_DATA) begin
+            relink_tx_open[g] = 1;
+            relink_frame_ns[g] = $realtime;
+          end
+          if (header === SYNC_CONTROL && (payload[7:0] == TYPE_SEP || payload[7:0] == TYPE_SEP7)) begin
+            if (!far_bonded) relink_lost[g]++;
+            relink_tx_open[g] = 0;
+            relink_frame_ns[g] = $realtime;
+          end
+          if (relink_link_seen[g]) continue;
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
+    relink_lost[p] = 0;
+    relink_open[p] = 0;
+    relink_far_bonded[p] = 0;
+    relink_tx_open[p] = 0;
+    relink_frame_ns[p] = $realtime;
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
+    wait_senders_idle(3000);
+    while ($realtime - relink_frame_ns[p] < RELINK_QUIET_NS && $realtime - released < RELINK_DRAIN_NS) #10;
+    if ($realtime - relink_frame_ns[p] < RELINK_QUIET_NS)
+      sweep_error($sformatf("%s: port %0d still sent frame blocks %0.1f ns after its release", when, p, $realtime - released));
+    scoreboard_sync();
+    counter_read(p, RX_FRAMES, end_count[0]);
+    counter_read(p, RX_CRC_ERRORS, end_count[1]);
+    counter_read(p, DROPS, end_count[2]);
+    counter_read(p, TX_FRAMES, end_count[3]);
+    relink_watch[p] = 0;
+
+    if (far_rx_count(p) == far_before[0])
+      sweep_error($sformatf("%s: no frame waited for port %0d across its release", when, p));
+    if (!relink_link_seen[p])
+      sweep_error($sformatf("%s: port %0d never sent idles without NR after idles with NR", when, p));
+    if (relink_bad[p] != 0)
+      sweep_error($sformatf("%s: port %0d sent %0d rows of frame blocks before its link was up, first %s", when, p,
+                            relink_bad[p], relink_first[p]));
+    if (end_count[3] - start_count[3] != far_rx_count(p) - far_before[0] + relink_lost[p] + relink_open[p])
+      sweep_error($sformatf("%s: TX_FRAMES of port %0d rose by %0d, far end %0d received %0d, %0d closed before it bonded, %0d open then",
+                            when, p, end_count[3] - start_count[3], p, far_rx_count(p) - far_before[0], relink_lost[p],
+                            relink_open[p]));
+    if (far_rx_crc_errors(p) - far_before[1] > relink_open[p])
+      sweep_error($sformatf("%s: far end %0d received %0d frames with a bad CRC, %0d open when it bonded", when, p,
+                            far_rx_crc_errors(p) - far_before[1], relink_open[p]));
+    if (end_count[0] != start_count[0] || end_count[1] != start_count[1])
+      sweep_error($sformatf("%s: port %0d counted %0d in RX_FRAMES and %0d in RX_CRC_ERRORS with its far end silent", when,
+                            p, end_count[0] - start_count[0], end_count[1] - start_count[1]));
+    note($sformatf("%s: idles lost NR in row %0d after the release, %0d frames began across it, %0d counted in DROPS, %0d sent, %0d closed before the far end bonded, %0d open then",
+                   when, relink_link_row[p], started_end - started_release, end_count[2] - start_count[2],
+                   end_count[3] - start_count[3], relink_lost[p], relink_open[p]));
+  endtask
+
+  task automatic test_lane_reset_link();
+    watchdog_ns = 8 * (RELINK_DRAIN_NS + 2000.0) + 5000.0;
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
@@ -2837,6 +3065,7 @@
       "word_bits":    test_word_bits();
       "core_reset_lanes": test_core_reset_lanes();
       "bus_reset_edge": test_bus_reset_edge();
+      "lane_reset_link": test_lane_reset_link();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
   end
