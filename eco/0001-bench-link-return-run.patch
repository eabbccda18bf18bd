diff -ruN a/tb/lsw_port_tb.sv b/tb/lsw_port_tb.sv
--- a/tb/lsw_port_tb.sv	2026-12-23 13:04:45.401608653 +0000
+++ b/tb/lsw_port_tb.sv	2026-12-23 13:04:45.403374378 +0000
@@ -209,6 +209,7 @@
   logic [WORD_BITS+BYTE_BITS:0] pipe_word [$];
   longint core_edge;
   int  egress_frames_fed;
+  bit  wake_force;                         // egr_wake high with no words, which holds the root gate open
 
   // SPINE: RESET HANDLING
   bit  core_release_request;
@@ -429,7 +430,7 @@
         wake_hold--;
         wake_age++;
       end else begin
-        egr_wake <= 1'b0;
+        egr_wake <= wake_force;
         wake_age = 0;
       end
     end
@@ -686,6 +687,22 @@
     $finish;
   endtask
 
+  // A failed trial is reported and the run goes on to the next one, then fails at its end.
+  int trial_errors;
+  int failed_trials;
+  bit trial_failed;
+
+  task automatic trial_error(input string when, input string why);
+    $error("%s: %s", when, why);
+    trial_errors++;
+    if (!trial_failed) failed_trials++;
+    trial_failed = 1;
+  endtask
+
+  task automatic trial_count(input string when, input string name, input int seen, input int expected);
+    if (seen != expected) trial_error(when, $sformatf("%s counted %0d, expected %0d", name, seen, expected));
+  endtask
+
   // Length of a frame whose separator lands in lane position (blocks-1) and whose wire
   // bytes leave the given remainder in that separator.
   function automatic int length_for(input int blocks, input int remainder);
@@ -2066,6 +2083,151 @@
     pass();
   endtask
 
+  // TEST: FRAMES AFTER THE RETURN OF A LINK LOST INSIDE A FRAME
+  // A frame from the far end is cut by a loss of lock. The far end sends no bonding row until the
+  // port has lock again, then one bonding row, a number of idle rows and two frames, so that the
+  // first frame row follows the row that aligns the port by that many rows. In half the trials
+  // egr_wake holds the root gate open, in the others the gate is free to close while the link is
+  // down. The cut frame is counted once by evt_rx_drop, and both frames after the return must be
+  // delivered whole and counted by evt_rx_frame.
+  localparam int RETURN_ROWS    = 5;
+  localparam int RETURN_REPEATS = 4;
+  localparam int CUT_LENGTH     = 2048;
+  localparam int REFRAMER_DISCARD = 3;
+
+  // PHASE PROBES
+  // The reframer runs on the gated clock. The link's rise is its first edge that sees link_up
+  // with link_before clear, and the phase is the distance in core cycles from that edge to the
+  // edge that takes the first window after the return. The lane probe finds the first row
+  // written into the receive row FIFO after stat_aligned rises.
+  bit  return_armed;
+  real return_rise_ns;
+  real return_take_ns;
+  real return_gated_ns;
+  bit  return_gate_closed;
+  int  return_state;
+  int  return_lane_edges;
+  int  return_aligned_edge;
+  int  return_row_edge;
+
+  always @(posedge dut.core_gclk) begin
+    if (return_armed) begin
+      if (return_rise_ns < 0.0 && dut.u_rx_core.u_reframer.link_up === 1'b1
+          && dut.u_rx_core.u_reframer.link_before === 1'b0) begin
+        return_rise_ns = $realtime;
+        return_gate_closed = $realtime - return_gated_ns > 1.5 * core_period;
+        return_state = dut.u_rx_core.u_reframer.frame_state;
+      end
+      if (return_take_ns < 0.0 && dut.u_rx_core.u_reframer.take === 1'b1) return_take_ns = $realtime;
+    end
+    return_gated_ns = $realtime;
+  end
+
+  always @(posedge lane_clk) begin
+    return_lane_edges++;
+    if (return_armed) begin
+      if (return_aligned_edge < 0 && stat_aligned === 1'b1) return_aligned_edge = return_lane_edges;
+      if (return_aligned_edge >= 0 && return_row_edge < 0 && dut.u_lane_side.rx_row_valid === 1'b1)
+        return_row_edge = return_lane_edges;
+    end
+  end
+
+  int return_phases [string];
+
+  task automatic link_return_trial(input int trial, input int rows, input bit gate_open);
+    string when;
+    string gate;
+    string key;
+    int    events [3];
+    int    matched_before;
+    int    started;
+    int    phase;
+    int    row_gap;
+    real   since;
+
+    events = '{count_rx_frame, count_rx_crc_error, count_rx_drop};
+    matched_before = port_ref.rx_matched;
+    trial_failed = 0;
+    wake_force = gate_open;
+
+    // frame cut by a loss of lock, then no bonding row until the lanes lock again
+    started = u_far.frames_started;
+    frame_seed++;
+    u_far.queue_frame(CUT_LENGTH, frame_seed, 1, 0);
+    wait (u_far.frames_started > started);
+    wait_lane(12);
+    #(0.3);
+    u_far.set_ready(8'h00);
+    u_far.bond_hold = 1;
+    wait_lane(10);
+    u_far.set_ready(8'hFF);
+    since = $realtime;
+    wait_far_sent(2000.0);
+    link_wait_begin();
+    while (stat_lock !== 8'hFF) begin
+      @(posedge lane_clk);
+      if ($realtime - since > BRING_UP_NS) link_late(since, 8'hFF);
+    end
+    wait_lane(8);
+
+    // bonding row, idle rows, two frames
+    return_rise_ns = -1.0;
+    return_take_ns = -1.0;
+    return_aligned_edge = -1;
+    return_row_edge = -1;
+    return_armed = 1;
+    u_far.send_bond_row();
+    if (rows > 0) u_far.send_idle_rows(rows);
+    far_frame(rand_range(12, 200), rand_range(0, 15), 0);
+    far_frame(rand_range(12, 900), rand_range(0, 15), 0);
+    wait_link(8, since);
+    settle_ingress(10000.0);
+    return_armed = 0;
+    u_far.bond_hold = 0;
+    wake_force = 0;
+
+    // phase at the reframer, for the report
+    row_gap = (return_aligned_edge >= 0 && return_row_edge >= 0) ? return_row_edge - return_aligned_edge - 1 : -1;
+    phase = (return_rise_ns >= 0.0 && return_take_ns >= 0.0) ? int'($floor((return_take_ns - return_rise_ns) / core_period + 0.5)) : 9999;
+    gate = "open";
+    if (return_gate_closed) gate = "closed";
+    when = $sformatf("link_return trial %0d (rows %0d, root gate %s, phase %0d)", trial, rows, gate, phase);
+    if (return_rise_ns < 0.0) trial_error(when, "the reframer saw no rise of link_up");
+    if (return_take_ns < 0.0) trial_error(when, "no window taken after the return");
+    if (return_state != REFRAMER_DISCARD)
+      trial_error(when, $sformatf("reframer state %0d at the link's return, not the discard after the cut", return_state));
+    key = $sformatf("%3d, root gate %s", phase, gate);
+    if (return_phases.exists(key)) return_phases[key]++;
+    else return_phases[key] = 1;
+
+    // pins
+    trial_count(when, "frames delivered after the return", port_ref.rx_matched - matched_before, 2);
+    trial_count(when, "evt_rx_frame", count_rx_frame - events[0], 2);
+    trial_count(when, "evt_rx_crc_error", count_rx_crc_error - events[1], 0);
+    trial_count(when, "evt_rx_drop", count_rx_drop - events[2], 1);
+    $display("%s: first frame row %0d rows after the aligning row, first window taken %0d core cycles after the link's rise, %0d delivered, %0d dropped",
+             when, row_gap, phase, port_ref.rx_matched - matched_before, count_rx_drop - events[2]);
+  endtask
+
+  task automatic test_link_return();
+    int trial;
+    bring_up(8, seed, 66 - 13);
+    pop_enable = 1;
+    port_ref.allow_all_losses();
+    trial = 0;
+    for (int pass_index = 0; pass_index < RETURN_REPEATS; pass_index++)
+      for (int held = 1; held >= 0; held--)
+        for (int rows = 0; rows < RETURN_ROWS; rows++) begin
+          link_return_trial(trial, rows, held == 1);
+          trial++;
+        end
+    foreach (return_phases[key])
+      $display("link_return phase %s: %0d trials", key, return_phases[key]);
+    $display("link_return: %0d trials, %0d failed", trial, failed_trials);
+    if (trial_errors != 0) fail($sformatf("link_return: %0d of %0d trials failed", failed_trials, trial));
+    pass();
+  endtask
+
   // RUN SELECTION
   initial begin
     int bad_lane;
@@ -2112,6 +2274,7 @@
       "sleep":      test_sleep();
       "tx_cut":     test_tx_cut();
       "tx_rows":    test_tx_rows();
+      "link_return": test_link_return();
       default:      fail($sformatf("unknown test %s", test));
     endcase
   end
