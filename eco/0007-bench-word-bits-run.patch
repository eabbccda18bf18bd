diff -ruN a/tb/loden_lsw_tb.sv b/tb/loden_lsw_tb.sv
--- a/tb/loden_lsw_tb.sv	2026-12-24 03:43:35.820957732 +0000
+++ b/tb/loden_lsw_tb.sv	2026-12-24 04:07:16.963792091 +0000
@@ -2266,6 +2266,104 @@
     finish_run();
   endtask
 
+  // FAILED CHECKS OF A SWEEP
+  // A sweep reports each failed check and goes on to its next trial, then fails at its end.
+  int sweep_errors;
+
+  function automatic void sweep_error(input string what);
+    $display("CHECK FAIL %0.1f ns: %s", $realtime, what);
+    sweep_errors++;
+  endfunction
+
+  // RUN: WORD WIDTH
+  // Port 4's far end sends single frames to node 0, routed to port 0, and far end 0 must
+  // receive each byte for byte with a good CRC. Each frame goes alone, with idle rows around it
+  // and the next one only after it has arrived. At a WORD_BITS of 128 the receive path cannot
+  // take eight lanes at line rate and the ingress FIFO marks no longer fit the longest frame, so
+  // under load rows and frames would be lost for reasons other than the width.
+  localparam int WIDTH_SOURCE = 4;
+  localparam int WIDTH_NODE   = 0;
+  localparam int WIDTH_OUTPUT = 0;
+
+  task automatic test_word_bits();
+    int          lengths [$];
+    int          frame_seed;
+    int          frames_before;
+    int          offset;
+    int          errors_before;
+    int          wrong;
+    logic [7:0]  want [$];
+    logic [31:0] value;
+    string       why;
+    realtime     limit;
+
+    for (int length = 1; length <= 64; length++) lengths.push_back(length);
+    lengths = {lengths, 65, 95, 96, 97, 127, 128, 129, 255, 256, 257, 511, 512, 513, 1000, 1023, 1024,
+               1025, 1500, 2047, 2048};
+    for (int i = 0; i < 4; i++) lengths.push_back(66 + mix(seed, i + 300) % 1980);
+    watchdog_ns = 1000.0 * lengths.size();
+
+    // Each frame is compared here, so that every wrong size is listed. The scoreboard would stop
+    // the run at the first one.
+    scoreboard_on = 0;
+    foreach (lengths[i]) begin
+      frame_seed = seed * 65536 + 30000 + i;
+      frames_before = far_rx_count(WIDTH_OUTPUT);
+      offset = far_rx_payload_bytes(WIDTH_OUTPUT);
+      errors_before = far_rx_crc_errors(WIDTH_OUTPUT) + far_rx_empty_seps(WIDTH_OUTPUT);
+      `ON_FAR(WIDTH_SOURCE, send_idle_rows(2))
+      `ON_FAR(WIDTH_SOURCE, queue_frame(lengths[i], frame_seed, WIDTH_NODE, 0))
+      `ON_FAR(WIDTH_SOURCE, send_idle_rows(2))
+      limit = $realtime + 800.0;
+      while (far_rx_count(WIDTH_OUTPUT) == frames_before
+             && far_rx_crc_errors(WIDTH_OUTPUT) + far_rx_empty_seps(WIDTH_OUTPUT) == errors_before
+             && $realtime < limit)
+        #5;
+      #60;
+
+      // one frame, whole, with a good CRC
+      make_frame(lengths[i], frame_seed, WIDTH_NODE, want);
+      why = "";
+      if (far_rx_crc_errors(WIDTH_OUTPUT) + far_rx_empty_seps(WIDTH_OUTPUT) != errors_before)
+        why = "far end 0 received a frame with a bad CRC";
+      else if (far_rx_count(WIDTH_OUTPUT) == frames_before)
+        why = "nothing received in 800 ns";
+      else if (far_rx_count(WIDTH_OUTPUT) != frames_before + 1)
+        why = $sformatf("%0d frames received", far_rx_count(WIDTH_OUTPUT) - frames_before);
+      else if (far_length(WIDTH_OUTPUT, frames_before) != lengths[i])
+        why = $sformatf("received %0d bytes", far_length(WIDTH_OUTPUT, frames_before));
+      else
+        foreach (want[k])
+          if (far_byte(WIDTH_OUTPUT, offset + k) !== want[k]) begin
+            why = $sformatf("byte %0d is %02h, expected %02h", k, far_byte(WIDTH_OUTPUT, offset + k), want[k]);
+            break;
+          end
+      if (why != "") begin
+        sweep_error($sformatf("word_bits frame of %0d bytes from port %0d to port %0d: %s", lengths[i], WIDTH_SOURCE,
+                              WIDTH_OUTPUT, why));
+        wrong++;
+      end
+    end
+
+    // counters of both ports
+    counter_read(WIDTH_SOURCE, RX_FRAMES, value);
+    if (value != lengths.size()) sweep_error($sformatf("RX_FRAMES of port %0d reads %0d, expected %0d", WIDTH_SOURCE, value, lengths.size()));
+    counter_read(WIDTH_OUTPUT, TX_FRAMES, value);
+    if (value != lengths.size()) sweep_error($sformatf("TX_FRAMES of port %0d reads %0d, expected %0d", WIDTH_OUTPUT, value, lengths.size()));
+    counter_read(WIDTH_SOURCE, DROPS, value);
+    if (value != 0) sweep_error($sformatf("DROPS of port %0d reads %0d", WIDTH_SOURCE, value));
+    counter_read(WIDTH_SOURCE, RX_CRC_ERRORS, value);
+    if (value != 0) sweep_error($sformatf("RX_CRC_ERRORS of port %0d reads %0d", WIDTH_SOURCE, value));
+    if (far_rx_protocol_errors(WIDTH_OUTPUT) != 0)
+      sweep_error($sformatf("far end %0d saw a protocol error: %s", WIDTH_OUTPUT, far_rx_first_error(WIDTH_OUTPUT)));
+
+    $display("word_bits: %0d frames of 1 to 2,048 bytes from port %0d to port %0d, %0d wrong", lengths.size(),
+             WIDTH_SOURCE, WIDTH_OUTPUT, wrong);
+    if (sweep_errors != 0) fail($sformatf("%0d failed checks, %0d of %0d frames wrong", sweep_errors, wrong, lengths.size()));
+    if (!failed) $display("BENCH PASS");
+    $finish;
+  endtask
+
   // MAIN
   initial begin
     int phase_ps;
@@ -2299,6 +2397,7 @@
       "idle_gate":    test_idle_gate();
       "ahb":          test_ahb();
       "spine_order":  test_spine_order();
+      "word_bits":    test_word_bits();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
   end
