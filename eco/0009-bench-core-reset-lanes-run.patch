diff -ruN a/tb/loden_lsw_tb.sv b/tb/loden_lsw_tb.sv
--- a/tb/loden_lsw_tb.sv	2026-12-24 04:07:16.963792091 +0000
+++ b/tb/loden_lsw_tb.sv	2026-12-24 04:07:16.990521970 +0000
@@ -1011,6 +1011,10 @@
         plan_skew = seed;
       end
       "arbitration": plan_lanes[7] = 1;
+      "core_reset_lanes": begin
+        plan_lanes = '{1, 2, 4, 8, 1, 2, 4, 8};
+        plan_skew = seed;
+      end
       default: ;
     endcase
   endfunction
@@ -2364,6 +2368,231 @@
     $finish;
   endtask
 
+  // RUN: LANE COUNTS THROUGH A CORE RESET
+  // Ports run at one, two, four and eight lanes, each far end sending to the port four on,
+  // which has its lane count. The core reset pin is low for 32 to 60 lane cycles while the far
+  // ends go on sending. Every port must go on sending at its own lane count, with no NR in its
+  // idles and its link up throughout. Frames that reach the core before the configuration does
+  // are dropped and counted in DROPS, and every later frame is received.
+  localparam int  LANES_TRIALS = 4;
+  localparam int  LANES_RESET_CYCLES [LANES_TRIALS] = '{32, 41, 50, 60};
+  localparam real LANES_RESET_OFFSET_NS [LANES_TRIALS] = '{0.11, 0.29, 0.47, 0.63};
+  localparam int  LANES_FLUSH_CYCLES = 8;        // lane cycles after the pin rises in which a separator can still meet the flush
+  localparam int  LANES_CONFIG_CYCLES = 34;      // core cycles from the pin's rise to the configuration in the core
+  localparam int  LANES_FRAMES_PER_LANE = 14;
+  localparam real LANES_AFTER_NS = 600.0;
+
+  function automatic longint far_frame_first_ps(input int p, input int frame_seed);
+    case (p)
+      0: return u_far0.frame_first_ps[frame_seed];
+      1: return u_far1.frame_first_ps[frame_seed];
+      2: return u_far2.frame_first_ps[frame_seed];
+      3: return u_far3.frame_first_ps[frame_seed];
+      4: return u_far4.frame_first_ps[frame_seed];
+      5: return u_far5.frame_first_ps[frame_seed];
+      6: return u_far6.frame_first_ps[frame_seed];
+      default: return u_far7.frame_first_ps[frame_seed];
+    endcase
+  endfunction
+
+  // LINE WATCH
+  // Only the first failure of each check on a port is reported in a trial.
+  localparam int LANES_INACTIVE = 0;
+  localparam int LANES_NR       = 1;
+  localparam int LANES_BONDING  = 2;
+  localparam int LANES_STATUS   = 3;
+
+  bit [7:0] lanes_watch;
+  bit [3:0] lanes_failed [8];
+  string    lanes_when;
+
+  function automatic void lanes_error(input int p, input int check, input string what);
+    if (!lanes_failed[p][check]) sweep_error($sformatf("%s: port %0d %s", lanes_when, p, what));
+    lanes_failed[p][check] = 1;
+  endfunction
+
+  function automatic void lanes_count_error(input int p, input string what);
+    sweep_error($sformatf("%s: port %0d %s", lanes_when, p, what));
+  endfunction
+
+  for (genvar g = 0; g < 8; g++) begin : g_lanes_check
+    logic [57:0] descrambler [8] = '{default: '0};
+
+    always @(posedge lane_clk[g]) begin
+      logic [63:0] payload;
+      logic [57:0] state;
+      logic [1:0]  header;
+      for (int l = 0; l < 8; l++) begin
+        state = descrambler[l];
+        payload = descramble(dut_tx_data[g][66*l+2 +: 64], state);
+        descrambler[l] = state;
+        header = dut_tx_data[g][66*l +: 2];
+        if (!lanes_watch[g]) continue;
+        if (l >= port_lanes[g] && (header !== SYNC_CONTROL || payload !== idle_payload(0, 0, 0)))
+          lanes_error(g, LANES_INACTIVE, $sformatf("sends on lane %0d, beyond its %0d lanes, a block other than a plain idle", l, port_lanes[g]));
+        else if (header === SYNC_CONTROL && payload[7:0] == TYPE_IDLE && payload[8])
+          lanes_error(g, LANES_NR, $sformatf("sends idles with NR on lane %0d", l));
+      end
+      if (lanes_watch[g] && !far_rx_bonded(g)) lanes_error(g, LANES_BONDING, "lost bonding at its far end");
+    end
+  end
+
+  // PORT_STATUS of every port, read in turn while polling is set. The bus is free again once
+  // the poll has ended.
+  bit lanes_polling;
+  bit lanes_poll_ended;
+  int lanes_polls;
+
+  task automatic lanes_poll();
+    logic [31:0] status;
+    logic [7:0]  mask;
+    lanes_poll_ended = 0;
+    for (int p = 0; lanes_polling; p = (p + 1) % 8) begin
+      reg_read(ADDR_PORT_STATUS + 12'(4 * p), status);
+      mask = 8'((1 << port_lanes[p]) - 1);
+      if (!status[8] || (status[7:0] & mask) != mask) lanes_error(p, LANES_STATUS, $sformatf("link down, PORT_STATUS %03h", status[8:0]));
+      lanes_polls++;
+    end
+    lanes_poll_ended = 1;
+  endtask
+
+  task automatic lanes_reset_trial(input int trial);
+    int          first_serial;
+    int          sources [$];
+    int          base [8];
+    int          delivered [8];
+    int          frames_after [8];
+    int          frames_late [8];
+    int          frames_across [8];
+    int          frames_due [8];
+    int          frame_seed;
+    int          out;
+    int          dropped;
+    logic [31:0] counts [8][3];
+    longint      release_ps;
+    longint      first_ps;
+    longint      last_ps;
+    realtime     fall_ns;
+    bit          started;
+
+    lanes_when = $sformatf("core_reset_lanes trial %0d (core_rst_n low %0d lane cycles, %0.2f ns after the core edge)",
+                           trial, LANES_RESET_CYCLES[trial], LANES_RESET_OFFSET_NS[trial]);
+    lanes_failed = '{default: '0};
+    lanes_polls = 0;
+
+    // traffic at line rate, each far end to the port four on
+    send_sync();
+    first_serial = frame_serial;
+    for (int p = 0; p < 8; p++) base[p] = far_frames_started(p);
+    for (int i = 0; i < 8 * LANES_FRAMES_PER_LANE; i++)
+      for (int p = 0; p < 8; p++)
+        if (i < LANES_FRAMES_PER_LANE * port_lanes[p]) begin
+          send(p, 40 + mix(seed + 16 * trial + p, i) % 360, (p + 4) % 8, 0, 1'b1);
+          sources.push_back(p);
+        end
+    send_sync();
+    do begin
+      #5;
+      started = 1;
+      for (int p = 0; p < 8; p++) if (far_frames_started(p) < base[p] + 3) started = 0;
+    end while (!started);
+
+    // core reset with the links watched and PORT_STATUS polled throughout
+    lanes_watch = 8'hFF;
+    lanes_polling = 1;
+    fork
+      lanes_poll();
+    join_none
+    @(posedge core_clk);
+    #(LANES_RESET_OFFSET_NS[trial]);
+    core_rst_n = 1'b0;
+    fall_ns = $realtime;
+    #(LANE_NOTICE * lane_period_ns);
+    watch_idle = 8'hFF;
+    #(fall_ns + LANES_RESET_CYCLES[trial] * lane_period_ns - $realtime);
+    watch_idle = 8'h00;
+    core_rst_n = 1'b1;
+    release_ps = longint'($realtime * 1000.0);
+    for (int p = 0; p < 8; p++) delivered[p] = far_rx_count((p + 4) % 8);
+    #(LANES_AFTER_NS);
+    lanes_polling = 0;
+    wait (lanes_poll_ended);
+    wait_senders_idle(5000);
+    #300;
+    lanes_watch = 8'h00;
+    scoreboard_sync();
+
+    // counters of the core since its reset
+    for (int p = 0; p < 8; p++) begin
+      counter_read(p, RX_FRAMES, counts[p][0]);
+      counter_read(p, RX_CRC_ERRORS, counts[p][1]);
+      counter_read(p, DROPS, counts[p][2]);
+    end
+
+    // frames of the trial by the arrival of their first and last blocks at phy_rx_data
+    for (int p = 0; p < 8; p++) begin
+      frames_after[p] = 0;
+      frames_late[p] = 0;
+      frames_across[p] = 0;
+      frames_due[p] = 0;
+    end
+    foreach (sources[k]) begin
+      frame_seed = seed * 65536 + first_serial + k;
+      first_ps = far_frame_first_ps(sources[k], frame_seed);
+      last_ps = far_frame_last_ps(sources[k], frame_seed);
+      if (last_ps > release_ps - 8 * 2560) frames_after[sources[k]]++;
+      if (last_ps > release_ps + LANES_FLUSH_CYCLES * 2560) begin
+        frames_late[sources[k]]++;
+        if (first_ps < release_ps) frames_across[sources[k]]++;
+      end
+      if (first_ps > release_ps + longint'(LANES_CONFIG_CYCLES * core_period_ns * 1000.0)) frames_due[sources[k]]++;
+    end
+
+    dropped = 0;
+    for (int p = 0; p < 8; p++) begin
+      out = (p + 4) % 8;
+      delivered[p] = far_rx_count(out) - delivered[p];
+      dropped += counts[p][2];
+      if (counts[p][0] != delivered[p])
+        lanes_count_error(p, $sformatf("counted %0d in RX_FRAMES after the reset, and %0d of its frames reached port %0d",
+                                 counts[p][0], delivered[p], out));
+      if (counts[p][1] != 0) lanes_count_error(p, $sformatf("counted %0d in RX_CRC_ERRORS after the reset", counts[p][1]));
+      if (counts[p][0] + counts[p][2] < frames_late[p])
+        lanes_count_error(p, $sformatf("received %0d and dropped %0d frames after the reset, but %0d separators arrived after the flush",
+                                 counts[p][0], counts[p][2], frames_late[p]));
+      if (counts[p][0] + counts[p][2] > frames_after[p])
+        lanes_count_error(p, $sformatf("received %0d and dropped %0d frames after the reset, more than the %0d that ended after it",
+                                 counts[p][0], counts[p][2], frames_after[p]));
+      if (counts[p][2] < frames_across[p])
+        lanes_count_error(p, $sformatf("counted %0d in DROPS, but %0d frames began before the reset ended and ended after the flush",
+                                 counts[p][2], frames_across[p]));
+      if (counts[p][0] < frames_due[p])
+        lanes_count_error(p, $sformatf("received %0d frames after the reset, but %0d began after the configuration was due in the core",
+                                 counts[p][0], frames_due[p]));
+    end
+    if (dropped == 0) sweep_error($sformatf("%s: no frame counted in DROPS after the reset", lanes_when));
+    note($sformatf("%s: %0d reads of PORT_STATUS; after the reset received %0d %0d %0d %0d %0d %0d %0d %0d, dropped %0d %0d %0d %0d %0d %0d %0d %0d",
+                   lanes_when, lanes_polls, counts[0][0], counts[1][0], counts[2][0], counts[3][0], counts[4][0],
+                   counts[5][0], counts[6][0], counts[7][0], counts[0][2], counts[1][2], counts[2][2], counts[3][2],
+                   counts[4][2], counts[5][2], counts[6][2], counts[7][2]));
+  endtask
+
+  task automatic test_core_reset_lanes();
+    watchdog_ns = 3000.0 * LANES_TRIALS + 5000.0;
+    for (int p = 0; p < 8; p++) count_unsure[p] = 1;
+    for (int trial = 0; trial < LANES_TRIALS; trial++) lanes_reset_trial(trial);
+    $display("core_reset_lanes: %0d trials, %0d failed checks", LANES_TRIALS, sweep_errors);
+    if (sweep_errors != 0) begin
+      fail($sformatf("%0d failed checks in %0d trials", sweep_errors, LANES_TRIALS));
+      return;
+    end
+
+    // every port carries frames both ways afterwards
+    for (int i = 0; i < 2; i++)
+      for (int p = 0; p < 8; p++) send(p, 300 + 8 * i + p, (p + 4) % 8);
+    finish_run();
+  endtask
+
   // MAIN
   initial begin
     int phase_ps;
@@ -2398,6 +2627,7 @@
       "ahb":          test_ahb();
       "spine_order":  test_spine_order();
       "word_bits":    test_word_bits();
+      "core_reset_lanes": test_core_reset_lanes();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
   end
diff -ruN a/tb/lsw_lane_model.sv b/tb/lsw_lane_model.sv
--- a/tb/lsw_lane_model.sv	2026-12-24 03:43:35.824176144 +0000
+++ b/tb/lsw_lane_model.sv	2026-12-24 04:07:16.990730200 +0000
@@ -56,6 +56,7 @@
   int  frame_position;
   bit  frame_open;
   int  frame_seed_open;
+  longint frame_first_ps [int];            // by frame seed: earliest arrival of its first block at phy_rx_data
   longint frame_last_ps [int];             // by frame seed: latest arrival of its last row at phy_rx_data
   int  frame_wire_total;
   int  gap_rows;
@@ -353,6 +354,7 @@
           frame_open = 1;
           frames_started++;
           frame_seed_open = queue_seed[0];
+          frame_first_ps[frame_seed_open] = now_ps + 2560;
           frame_after_sep = window_sep_seen;
           void'(queue_kind.pop_front());
           void'(queue_length.pop_front());
