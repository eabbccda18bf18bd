--- a/tb/lsw_port_tb.sv	2026-12-24 05:11:52.545313904 +0000
+++ b/tb/lsw_port_tb.sv	2026-12-24 05:11:52.927901353 +0000
@@ -2066,6 +2066,185 @@
     pass();
   endtask
 
+  // TEST: SEPARATOR AS PHY_RX_READY FALLS
+  // At one lane, phy_rx_ready falls in a lane cycle from four before to four after the one in
+  // which a frame's separator block is at phy_rx_data, and rises three cycles later. The phase
+  // counts lane edges from the one that samples the separator to the first one that samples
+  // phy_rx_ready low, so a negative phase cuts the frame before its separator. The block
+  // at phy_rx_data in the cycle in which phy_rx_ready falls is still received, so from phase 0
+  // on the frame must be forwarded and not counted by evt_rx_drop, and before it the frame is
+  // cut and counted once. Once the lane has lock again the far end sends one bonding row, 0 to
+  // 2 idle rows and two frames, the first of which must be received as well.
+  localparam int READY_PHASE_FIRST  = -4;
+  localparam int READY_PHASE_LAST   = 4;
+  localparam int READY_LOW_CYCLES   = 3;
+  localparam int READY_PASSES       = 2;
+
+  // SEPARATOR PROBE
+  // Lane 0 of phy_rx_data is descrambled as the port samples it, which gives the edge at which
+  // the frame's separator is taken and the first edge at which phy_rx_ready is sampled low.
+  logic [57:0] probe_descrambler;
+  bit          probe_armed;
+  real         probe_separator_ns;
+  real         probe_ready_low_ns;
+
+  always @(posedge lane_clk) begin
+    logic [63:0] payload;
+    logic [57:0] state;
+    state = probe_descrambler;
+    payload = descramble(phy_rx_data[65:2], state);
+    probe_descrambler = state;
+    if (probe_armed) begin
+      if (probe_separator_ns < 0.0 && phy_rx_data[1:0] === SYNC_CONTROL
+          && (payload[7:0] == TYPE_SEP || payload[7:0] == TYPE_SEP7))
+        probe_separator_ns = $realtime;
+      if (probe_ready_low_ns < 0.0 && phy_rx_ready[0] === 1'b0) probe_ready_low_ns = $realtime;
+    end
+  end
+
+  // A failed check is reported and the sweep goes on to its next trial.
+  int sweep_errors;
+
+  function automatic void sweep_error(input string what);
+    $display("CHECK FAIL %0.1f ns: %s", $realtime, what);
+    sweep_errors++;
+  endfunction
+
+  function automatic int frame_blocks(input int length);
+    return (length + 4) / 8 + 1;
+  endfunction
+
+  // Lane edges from the edge that builds a frame's first block to the edge at which the port
+  // takes its separator, less the blocks between, found with a frame that is not cut.
+  int separator_delay;
+
+  task automatic measure_separator_delay();
+    int  started;
+    real start_ns;
+    probe_separator_ns = -1.0;
+    probe_ready_low_ns = -1.0;
+    probe_armed = 1;
+    started = u_far.frames_started;
+    far_frame(100, 3, 0);
+    wait (u_far.frames_started > started);
+    start_ns = $realtime;
+    wait_far_sent(2000.0);
+    probe_armed = 0;
+    if (probe_separator_ns < 0.0) fail("no separator seen at phy_rx_data");
+    separator_delay = int'($floor((probe_separator_ns - start_ns) / LANE_PERIOD + 0.5)) - (frame_blocks(100) - 1);
+    $display("separator_ready: the port takes a block %0d lane edges after the far end builds it", separator_delay);
+    settle_ingress(5000.0);
+  endtask
+
+  task automatic separator_ready_trial(input int trial, input int phase, input int rows);
+    string when;
+    int    length;
+    int    started;
+    int    measured;
+    int    events [3];
+    int    matched_before;
+    int    lost_before;
+    int    cut_seed;
+    int    return_seeds [2];
+    bit    forwarded;
+    real   start_ns;
+    real   since;
+
+    length = rand_range((phase < 0) ? 8 * (1 - phase) - 4 : 5, 200);
+    events = '{count_rx_frame, count_rx_crc_error, count_rx_drop};
+    matched_before = port_ref.rx_matched;
+    lost_before = port_ref.rx_lost_seeds.size();
+
+    // The frame is expected by the reference only when it must be forwarded, so that a cut
+    // frame delivered would match nothing.
+    probe_separator_ns = -1.0;
+    probe_ready_low_ns = -1.0;
+    probe_armed = 1;
+    started = u_far.frames_started;
+    frame_seed++;
+    cut_seed = frame_seed;
+    if (phase >= 0) void'(port_ref.far_end_sent(length, frame_seed, 1, 0));
+    u_far.queue_frame(length, frame_seed, 1, 0);
+    wait (u_far.frames_started > started);
+    start_ns = $realtime;
+
+    // ready sampled low first at the edge that takes the separator, moved by the phase
+    #(start_ns + (frame_blocks(length) - 2 + separator_delay + phase) * LANE_PERIOD + 0.3 - $realtime);
+    u_far.set_ready(8'h00);
+    u_far.bond_hold = 1;
+    wait_lane(READY_LOW_CYCLES);
+    #(0.3);
+    u_far.set_ready(8'hFF);
+    since = $realtime;
+    wait_far_sent(2000.0);
+    probe_armed = 0;
+    measured = (probe_separator_ns < 0.0 || probe_ready_low_ns < 0.0) ? 9999
+             : int'($floor((probe_ready_low_ns - probe_separator_ns) / LANE_PERIOD + 0.5));
+    forwarded = measured >= 0;
+    when = $sformatf("separator_ready trial %0d (%0d bytes, phy_rx_ready low from phase %0d, %0d idle rows after the bonding row)",
+                     trial, length, measured, rows);
+    if (measured != phase) sweep_error($sformatf("%s: placed at phase %0d", when, phase));
+
+    // lock again, then one bonding row and the frames after the return
+    link_wait_begin();
+    while (stat_lock[0] !== 1'b1) begin
+      @(posedge lane_clk);
+      if ($realtime - since > BRING_UP_NS) link_late(since, 8'h01);
+    end
+    wait_lane(8);
+    u_far.send_bond_row();
+    if (rows > 0) u_far.send_idle_rows(rows);
+    for (int i = 0; i < 2; i++) begin
+      return_seeds[i] = frame_seed + 1;
+      far_frame(rand_range(5, 200), 1, 0);
+    end
+    wait_link(1, since);
+    settle_ingress(10000.0);
+    u_far.bond_hold = 0;
+
+    // pins
+    if (measured == 9999) begin
+      sweep_error($sformatf("%s: separator or fall of phy_rx_ready not seen", when));
+      return;
+    end
+    for (int i = lost_before; i < port_ref.rx_lost_seeds.size(); i++) begin
+      if (port_ref.rx_lost_seeds[i] == cut_seed) sweep_error($sformatf("%s: frame not forwarded", when));
+      if (port_ref.rx_lost_seeds[i] == return_seeds[0])
+        sweep_error($sformatf("%s: first frame after the link's return not forwarded", when));
+      if (port_ref.rx_lost_seeds[i] == return_seeds[1])
+        sweep_error($sformatf("%s: second frame after the link's return not forwarded", when));
+    end
+    if (port_ref.rx_matched - matched_before != (forwarded ? 3 : 2))
+      sweep_error($sformatf("%s: %0d frames forwarded, expected %0d", when, port_ref.rx_matched - matched_before,
+                            forwarded ? 3 : 2));
+    if (count_rx_frame - events[0] != (forwarded ? 3 : 2))
+      sweep_error($sformatf("%s: evt_rx_frame counted %0d, expected %0d", when, count_rx_frame - events[0], forwarded ? 3 : 2));
+    if (count_rx_crc_error != events[1])
+      sweep_error($sformatf("%s: evt_rx_crc_error counted %0d", when, count_rx_crc_error - events[1]));
+    if (count_rx_drop - events[2] != (forwarded ? 0 : 1))
+      sweep_error($sformatf("%s: evt_rx_drop counted %0d, expected %0d", when, count_rx_drop - events[2], forwarded ? 0 : 1));
+    $display("%s: %0d forwarded, %0d counted by evt_rx_drop", when, port_ref.rx_matched - matched_before,
+             count_rx_drop - events[2]);
+  endtask
+
+  task automatic test_separator_ready();
+    int trial;
+    bring_up(1, 0, 66 - 7);
+    pop_enable = 1;
+    port_ref.allow_all_losses();
+    u_far.cc_interval = 32'h7FFF_FFFF;      // no clock compensation row inside a frame, so its blocks are on consecutive edges
+    measure_separator_delay();
+    trial = 0;
+    for (int pass_index = 0; pass_index < READY_PASSES; pass_index++)
+      for (int phase = READY_PHASE_FIRST; phase <= READY_PHASE_LAST; phase++) begin
+        separator_ready_trial(trial, phase, trial % 3);
+        trial++;
+      end
+    $display("separator_ready: %0d trials, %0d failed checks", trial, sweep_errors);
+    if (sweep_errors != 0) fail($sformatf("separator_ready: %0d failed checks in %0d trials", sweep_errors, trial));
+    pass();
+  endtask
+
   // RUN SELECTION
   initial begin
     int bad_lane;
@@ -2100,6 +2279,7 @@
     $display("run %s seed %0d core period %0.4f ns lane phase %0.3f ns", test, seed, core_period, lane_phase);
 
     case (test)
+      "separator_ready": test_separator_ready();
       "workload":   test_workload();
       "bonding":    test_bonding();
       "lane_end":   test_lane_end();
