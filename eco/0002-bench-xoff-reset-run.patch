diff -ruN a/tb/lsw_port_tb.sv b/tb/lsw_port_tb.sv
--- a/tb/lsw_port_tb.sv	2026-12-23 13:04:45.409280755 +0000
+++ b/tb/lsw_port_tb.sv	2026-12-23 13:04:45.410823220 +0000
@@ -2228,6 +2228,279 @@
     pass();
   endtask
 
+  // TEST: XOFF MARK CROSSED AROUND A LANE RESET
+  // A frame of 32 words waits committed while the spine does not pop, and a frame of 2,048 bytes
+  // from the far end takes the ingress level to the high mark H = 70 at its 38th word. The lane
+  // reset pin falls a set number of core cycles before or after the core edge at which the level
+  // first reads 70, as found by a first pass without a reset, so that the read side of the
+  // receive row FIFO enters its reset before, during and after the crossing, and up to the far
+  // end being paused by the XOFF. From 38 cycles after the mark on, the big frame can be whole
+  // before the reset, so the sweep stops at 32. The far end ignores XOFF while these frames go
+  // in, and obeys it from the link's return on.
+  // In even trials the spine pops every word while the link is down, so nothing can hold XOFF
+  // after the return: no XOFF may reach the far end after the reset, and the far end must be
+  // free within 256 rows of the link's return, when the port has sent its state again. In odd
+  // trials the 32 words wait until the link has returned, and the spine then pops down to 5
+  // committed words, after which XON must reach the far end within nfc_bound_ns of the last pop.
+  // Four frames from the far end must then be delivered, with the cut frame counted once by
+  // evt_rx_drop.
+  localparam int XOFF_PHASE_FIRST = -16;
+  localparam int XOFF_PHASE_LAST  = 32;
+  localparam int XOFF_HELD_LENGTH = 1024;
+  localparam int XOFF_HELD_WORDS  = 32;
+  localparam int XOFF_MARK_WORDS  = 70;
+  localparam int XOFF_LOW_WORDS   = 6;
+  localparam int XOFF_RESET_LANE_CYCLES = 40;
+  localparam int STATE_RESEND_ROWS = 256;
+
+  // MARK PROBE
+  // Core edges of the mark crossing (the ingress level first reads 70 with 6 or more words
+  // committed) and of the read side's reset, and whether the XOFF request rose while the read
+  // side was in reset.
+  real core_edge_ns;
+  bit  xoff_armed;
+  real xoff_mark_ns;
+  real xoff_reset_ns;
+  bit  xoff_raised_in_reset;
+  bit  xoff_held_in_reset;
+  bit  xoff_request_before;
+
+  always @(posedge core_clk) begin
+    core_edge_ns = $realtime;
+    if (xoff_armed) begin
+      if (xoff_mark_ns < 0.0 && dut.u_rx_core.fifo_level >= XOFF_MARK_WORDS
+          && dut.u_rx_core.committed_level >= XOFF_LOW_WORDS)
+        xoff_mark_ns = $realtime;
+      if (xoff_reset_ns < 0.0 && dut.core_side_reset === 1'b1) xoff_reset_ns = $realtime;
+      if (dut.core_side_reset === 1'b1 && dut.u_rx_core.xoff_request === 1'b1) begin
+        xoff_held_in_reset = 1;
+        if (!xoff_request_before) xoff_raised_in_reset = 1;
+      end
+    end
+    xoff_request_before = dut.u_rx_core.xoff_request === 1'b1;
+  end
+
+  // Queue a frame at the far end so that its first row is built at a lane edge that falls the
+  // given fraction of a core cycle after a core edge, within a twentieth of a cycle, and return
+  // the time of that lane edge.
+  task automatic far_frame_in_phase(input int length, input int dest, input real target, output real start_ns);
+    real fraction;
+    int  started;
+    forever begin
+      @(negedge lane_clk);
+      fraction = ($realtime + LANE_PERIOD / 2.0 - core_edge_ns) / core_period;
+      fraction = fraction - $floor(fraction);
+      if (fraction > target - 0.05 && fraction < target + 0.05) break;
+    end
+    started = u_far.frames_started;
+    far_frame(length, dest, 0);
+    wait (u_far.frames_started > started);
+    start_ns = $realtime;
+  endtask
+
+  task automatic wait_committed(input int words, input string when);
+    real start;
+    start = $realtime;
+    while (committed_words != words || (words == 0 && (pop_left != 0 || check_words.size() != 0))) begin
+      wait_core(1);
+      if ($realtime - start > 5000.0) fail($sformatf("%s: %0d committed words, waiting for %0d", when, committed_words, words));
+    end
+  endtask
+
+  // A failed trial can leave the far end paused or the port holding XOFF, so the core is reset
+  // before the next trial. The core reset sends XON if XOFF was sent.
+  task automatic recover_after_trial();
+    u_far.ignore_xoff = 1;
+    core_rst_n = 1'b0;
+    wait_lane(40);
+    release_core();
+    wait_lane(300);
+    port_ref.drop_pending_rx();
+    port_ref.drop_pending_tx();
+    u_far.ignore_xoff = 0;
+  endtask
+
+  real xoff_mark_delay_ns;
+  real xoff_edge_fraction;
+  int  xoff_trials_raised;
+  int  xoff_trials_held;
+  int  xoff_trials_crossed;
+  int  xoff_trials_paused;
+
+  // The pass without a reset that places the mark, which the trials then count from.
+  task automatic xoff_calibrate();
+    real start_ns;
+    pop_enable = 0;
+    u_far.ignore_xoff = 1;
+    far_frame(XOFF_HELD_LENGTH, 1, 0);
+    wait_committed(XOFF_HELD_WORDS, "mark calibration");
+    xoff_mark_ns = -1.0;
+    xoff_reset_ns = -1.0;
+    xoff_armed = 1;
+    far_frame_in_phase(MAX_FRAME_BYTES, 2, xoff_edge_fraction, start_ns);
+    wait_far_sent(5000.0);
+    wait_core(40);
+    xoff_armed = 0;
+    if (xoff_mark_ns < 0.0) fail("mark calibration: the ingress level never reached the high mark");
+    xoff_mark_delay_ns = xoff_mark_ns - start_ns;
+    if (u_far.paused_by_dut == 0) fail("mark calibration: no XOFF reached the far end");
+    pop_enable = 1;
+    u_far.ignore_xoff = 0;
+    drain(20000.0);
+    if (u_far.paused_by_dut) fail("mark calibration: far end still paused after the FIFO drained");
+    $display("xoff_reset: the level reads the high mark %0.2f core cycles after the big frame's first row leaves the far end",
+             xoff_mark_delay_ns / core_period);
+  endtask
+
+  task automatic xoff_reset_trial(input int trial, input int phase, input bit pop_while_down);
+    string when;
+    string pops;
+    string crossing;
+    string request;
+    string far_state;
+    int    events [3];
+    int    matched_before;
+    int    xoff_before;
+    int    xon_before;
+    int    measured;
+    bit    paused;
+    bit    paused_at_reset;
+    real   start_ns;
+    real   reset_ns;
+    real   link_ns;
+    real   delay_ns;
+    real   start;
+
+    pops = "after the return";
+    if (pop_while_down) pops = "while the link is down";
+    when = $sformatf("xoff_reset trial %0d (lane reset %0d core cycles after the mark, pops %s)", trial, phase, pops);
+    trial_failed = 0;
+    if (u_far.paused_by_dut) trial_error(when, "far end paused by the port before the trial");
+    events = '{count_rx_frame, count_rx_crc_error, count_rx_drop};
+    matched_before = port_ref.rx_matched;
+
+    // one frame waiting, then the big frame toward the mark
+    pop_enable = 0;
+    u_far.ignore_xoff = 1;
+    far_frame(XOFF_HELD_LENGTH, 1, 0);
+    wait_committed(XOFF_HELD_WORDS, when);
+    xoff_mark_ns = -1.0;
+    xoff_reset_ns = -1.0;
+    xoff_raised_in_reset = 0;
+    xoff_held_in_reset = 0;
+    xoff_armed = 1;
+    far_frame_in_phase(MAX_FRAME_BYTES, 2, xoff_edge_fraction, start_ns);
+    reset_ns = start_ns + xoff_mark_delay_ns + (real'(phase) + 0.3) * core_period;
+    #(reset_ns - $realtime);
+    lane_rst_n = 1'b0;
+    paused_at_reset = u_far.paused_by_dut;
+
+    // lane reset, with the spine's pops in even trials
+    if (pop_while_down) begin
+      wait_core(4);
+      pop_enable = 1;
+    end
+    wait_lane(XOFF_RESET_LANE_CYCLES);
+    wait_far_sent(5000.0);
+    if (pop_while_down) wait_committed(0, when);
+    xoff_armed = 0;
+    xoff_before = u_far.seen_xoff;
+    @(posedge lane_clk) lane_rst_n <= 1'b1;
+    wait_link(8, $realtime);
+    link_ns = $realtime;
+    u_far.ignore_xoff = 0;
+    paused = u_far.paused_by_dut;
+
+    // the phase as it fell
+    measured = (xoff_mark_ns >= 0.0) ? int'($floor((reset_ns - xoff_mark_ns) / core_period + 0.5)) : 9999;
+    if (xoff_mark_ns >= 0.0) xoff_trials_crossed++;
+    if (xoff_raised_in_reset) xoff_trials_raised++;
+    if (xoff_held_in_reset) xoff_trials_held++;
+    if (paused_at_reset) xoff_trials_paused++;
+
+    if (pop_while_down) begin
+      wait_lane(STATE_RESEND_ROWS + 16);
+      if (u_far.paused_by_dut)
+        trial_error(when, $sformatf("far end still paused %0d lane cycles after the link returned with no word committed",
+                                    STATE_RESEND_ROWS + 16));
+      if (u_far.seen_xoff != xoff_before)
+        trial_error(when, $sformatf("%0d XOFF blocks after the lane reset with no word committed", u_far.seen_xoff - xoff_before));
+    end else begin
+      wait_lane(STATE_RESEND_ROWS + 16);
+      paused = u_far.paused_by_dut;
+      if (committed_words != XOFF_HELD_WORDS)
+        trial_error(when, $sformatf("%0d committed words at the return, expected %0d", committed_words, XOFF_HELD_WORDS));
+      xon_before = u_far.seen_xon;
+      xoff_before = u_far.seen_xoff;
+      pop_allowance = committed_words - (XOFF_LOW_WORDS - 1);
+      pop_enable = 1;
+      while (pop_allowance != 0) wait_core(1);
+      if (paused) begin
+        start = $realtime;
+        while (u_far.seen_xon == xon_before && $realtime - start < 200.0) wait_lane(1);
+        delay_ns = real'(u_far.xon_seen_ps) / 1000.0 - last_pop_ns;
+        if (u_far.seen_xon == xon_before)
+          trial_error(when, "no XON after the spine popped down to 5 committed words");
+        else if (delay_ns > nfc_bound_ns(3))
+          trial_error(when, $sformatf("XON %0.2f ns after the pop that left 5 committed words, bound %0.2f", delay_ns, nfc_bound_ns(3)));
+      end
+      wait_lane(20);
+      if (u_far.paused_by_dut) trial_error(when, "far end still paused with 5 committed words");
+      pop_allowance = -1;
+      xoff_before = u_far.seen_xoff;
+    end
+
+    // frames after the return
+    for (int i = 0; i < 4; i++) far_frame(rand_range(12, 900), rand_range(0, 15), 0);
+    start = $realtime;
+    while (u_far.frames_pending != 0 && $realtime - start < 3000.0) wait_lane(1);
+    if (u_far.frames_pending != 0) begin
+      trial_error(when, $sformatf("far end held off with %0d frames to send %0.0f ns after the link returned",
+                                  u_far.frames_pending, $realtime - link_ns));
+      u_far.ignore_xoff = 1;
+    end
+    settle_ingress(10000.0);
+    if (u_far.seen_xoff != xoff_before)
+      trial_error(when, $sformatf("%0d XOFF blocks with fewer than 6 committed words", u_far.seen_xoff - xoff_before));
+    if (u_far.paused_by_dut) trial_error(when, "far end paused at the end of the trial");
+    trial_count(when, "frames delivered", port_ref.rx_matched - matched_before, 5);
+    trial_count(when, "evt_rx_frame", count_rx_frame - events[0], 5);
+    trial_count(when, "evt_rx_crc_error", count_rx_crc_error - events[1], 0);
+    trial_count(when, "evt_rx_drop", count_rx_drop - events[2], 1);
+    crossing = "mark not crossed";
+    if (xoff_mark_ns >= 0.0) crossing = $sformatf("mark crossed, measured phase %0d", measured);
+    request = "not requested";
+    if (xoff_held_in_reset) request = "held";
+    if (xoff_raised_in_reset) request = "raised";
+    far_state = paused_at_reset ? "paused at the reset" : "free at the reset";
+    far_state = {far_state, paused ? " and paused at the return" : " and free at the return"};
+    $display("%s: %s, read side reset %0.0f core cycles after the pin, XOFF %s in the read side's reset, far end %s",
+             when, crossing, (xoff_reset_ns - reset_ns) / core_period, request, far_state);
+    if (trial_failed) recover_after_trial();
+  endtask
+
+  task automatic test_xoff_reset();
+    int trial;
+    bring_up(8, seed, 66 - 14);
+    watchdog_ns = 1000000.0;
+    pop_enable = 1;
+    port_ref.allow_all_losses();
+    u_far.cc_interval = 1 << 30;
+    xoff_edge_fraction = 0.1 + 0.2 * real'(seed % 5);
+    xoff_calibrate();
+    trial = 0;
+    for (int phase = XOFF_PHASE_FIRST; phase <= XOFF_PHASE_LAST; phase++)
+      for (int down = 1; down >= 0; down--) begin
+        xoff_reset_trial(trial, phase, down == 1);
+        trial++;
+      end
+    $display("xoff_reset: %0d trials over phases %0d to %0d, mark crossed in %0d, XOFF raised in the read side's reset in %0d and held there in %0d, far end paused at the reset in %0d, %0d failed",
+             trial, XOFF_PHASE_FIRST, XOFF_PHASE_LAST, xoff_trials_crossed, xoff_trials_raised, xoff_trials_held,
+             xoff_trials_paused, failed_trials);
+    if (trial_errors != 0) fail($sformatf("xoff_reset: %0d of %0d trials failed", failed_trials, trial));
+    pass();
+  endtask
+
   // RUN SELECTION
   initial begin
     int bad_lane;
@@ -2275,6 +2548,7 @@
       "tx_cut":     test_tx_cut();
       "tx_rows":    test_tx_rows();
       "link_return": test_link_return();
+      "xoff_reset": test_xoff_reset();
       default:      fail($sformatf("unknown test %s", test));
     endcase
   end
