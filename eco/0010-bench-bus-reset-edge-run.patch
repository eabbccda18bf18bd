diff -ruN a/tb/loden_lsw_tb.sv b/tb/loden_lsw_tb.sv
--- a/tb/loden_lsw_tb.sv	2026-12-24 04:07:16.990521970 +0000
+++ b/tb/loden_lsw_tb.sv	2026-12-24 04:07:17.004565921 +0000
@@ -2593,6 +2593,214 @@
     finish_run();
   endtask
 
+  // RUN: FABRIC RESET BETWEEN HCLK EDGES
+  // hresetn falls at a set point inside an hclk cycle while a counter read waits, or in the
+  // first cycle of an ERROR response, with the bus master running. It rises again at another
+  // point inside a cycle, with transfers in the first three address phases after it.
+  localparam int  BUS_RESET_KINDS = 3;
+  localparam real BUS_RESET_OFFSET_NS [6] = '{0.15, 0.7, 1.25, 1.8, 2.4, 3.1};
+  localparam int  BUS_RESET_LANE_CYCLES = 40;
+
+  // BUS OUTPUT EDGES
+  // In zero-delay simulation an output that follows an hclk edge changes at the edge's own
+  // time. Each change is kept and judged at the next rise, by which time the rise that caused
+  // it has surely been recorded.
+  bit      bus_edge_watch;
+  realtime hclk_rise_ns;
+  realtime bus_change_ns [$];
+  string   bus_edge_when;
+
+  always @(ahb_hreadyout or ahb_hresp)
+    if (bus_edge_watch) bus_change_ns.push_back($realtime);
+
+  always @(posedge hclk) begin
+    while (bus_change_ns.size() > 0 && bus_change_ns[0] < $realtime - 0.001) begin
+      if (bus_change_ns[0] > hclk_rise_ns + 0.001)
+        sweep_error($sformatf("%s: ahb_hreadyout or ahb_hresp changed at %0.3f ns, %0.3f ns after the hclk rise",
+                              bus_edge_when, bus_change_ns[0], bus_change_ns[0] - hclk_rise_ns));
+      void'(bus_change_ns.pop_front());
+    end
+    hclk_rise_ns = $realtime;
+  end
+
+  function automatic string access_name(input bit write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  function automatic string response_name(input bit error);
+    if (error) return "ERROR";
+    return "OKAY";
+  endfunction
+
+  // Kind 0 drops the pin in the first wait state of a counter read, kind 1 in its second, and
+  // kind 2 in the first cycle of the ERROR that a byte read gets. A read of PORT_CFG follows at
+  // once, so its address phase is taken in the reset.
+  task automatic bus_reset_fall(input int trial, input int kind, input real offset_ns);
+    string   when;
+    string   place;
+    int      taken;
+    bit      ready_before;
+    bit      resp_before;
+    realtime edge_ns;
+
+    case (kind)
+      0:       place = "first wait state of a counter read";
+      1:       place = "second wait state of a counter read";
+      default: place = "first cycle of an ERROR";
+    endcase
+    when = $sformatf("bus_reset trial %0d (%s, hresetn falls %0.2f ns after the hclk rise)", trial, place, offset_ns);
+    bus_edge_when = when;
+    taken = bus_accepted;
+    fork
+      begin
+        bus_clear();
+        if (kind == 2) bus_add(ADDR_ID, 1'b0, 32'h0, 3'd0);
+        else bus_add(counter_addr(trial % 8, RX_FRAMES), 1'b0, 32'h0);
+        bus_add(ADDR_PORT_CFG + 12'(4 * (trial % 8)), 1'b0, 32'h0);
+        bus_run();
+      end
+      begin
+        wait (bus_accepted != taken);
+        edge_ns = hclk_rise_ns;
+        if (kind == 1) begin
+          @(posedge hclk);
+          edge_ns = $realtime;
+        end
+        #(edge_ns + offset_ns - $realtime);
+        ready_before = ahb_hreadyout;
+        resp_before = ahb_hresp;
+        hresetn = 1'b0;
+      end
+    join
+
+    if (ready_before !== 1'b0 || resp_before !== (kind == 2))
+      sweep_error($sformatf("%s: the slave showed hreadyout %b and hresp %b as the pin fell", when, ready_before,
+                            resp_before));
+    if (kind == 2 && !bus_error[0])
+      sweep_error($sformatf("%s: the ERROR response ended as OKAY after its first cycle", when));
+    if (kind != 2 && (bus_error[0] || bus_rdata[0] != 32'h0))
+      sweep_error($sformatf("%s: the counter read ended with %s and %08h, not OKAY with the reset value 0", when,
+                            response_name(bus_error[0]), bus_rdata[0]));
+    if (bus_error[1] || bus_waits[1] != 0 || bus_rdata[1] != PORT_CFG_RESET)
+      sweep_error($sformatf("%s: the read of PORT_CFG behind it gave %s with %0d wait states and %08h, not OKAY with the reset value",
+                            when, response_name(bus_error[1]), bus_waits[1], bus_rdata[1]));
+    if (kind != 2 && bus_waits[0] > kind + 1)
+      sweep_error($sformatf("%s: the counter read took %0d wait states, still waiting after the first edge in reset",
+                            when, bus_waits[0]));
+  endtask
+
+  // While the pin is low the slave answers OKAY with reset values and takes no write.
+  task automatic bus_in_reset(input int trial);
+    logic [31:0] value;
+    bus_clear();
+    bus_add(ADDR_ROUTE + 12'd48, 1'b1, 32'hC);
+    bus_add(ADDR_PORT_CFG + 12'(4 * (trial % 8)), 1'b0, 32'h0);
+    bus_add(ADDR_ROUTE + 12'd48, 1'b0, 32'h0);
+    bus_run();
+    foreach (bus_error[k])
+      if (bus_error[k] || bus_waits[k] != 0 || (k > 0 && bus_rdata[k] != ((k == 1) ? PORT_CFG_RESET : 32'h0)))
+        sweep_error($sformatf("bus_reset trial %0d: %s of %03h while hresetn is low gave %s with %0d wait states and %08h",
+                              trial, access_name(bus_write[k]), bus_addr[k], response_name(bus_error[k]), bus_waits[k], bus_rdata[k]));
+  endtask
+
+  // Three transfers from the first address phase after the pin rises. The first two fall in
+  // the reset and the third is served normally, with the core not yet seen ready.
+  localparam int EXIT_WRITES   = 0;
+  localparam int EXIT_COUNTERS = 1;
+  localparam int EXIT_READS    = 2;
+
+  task automatic bus_reset_rise(input int trial, input int pattern, input real offset_ns);
+    string       when;
+    string       seen;
+    logic [31:0] value;
+    bit          want_error [3];
+    logic [31:0] want_data [3];
+
+    when = $sformatf("bus_reset trial %0d (hresetn rises %0.2f ns after the hclk rise)", trial, offset_ns);
+    bus_edge_when = when;
+    @(posedge hclk);
+    #(offset_ns);
+    hresetn = 1'b1;
+    bus_clear();
+    case (pattern)
+      EXIT_WRITES: begin
+        for (int k = 0; k < 3; k++) bus_add(ADDR_ROUTE + 12'(4 * (9 + k)), 1'b1, 32'(9 + k));
+        want_error = '{0, 0, 0};
+        want_data = '{0, 0, 0};
+      end
+      EXIT_COUNTERS: begin
+        for (int k = 0; k < 3; k++) bus_add(counter_addr((trial + k) % 8, DROPS), 1'b0, 32'h0);
+        want_error = '{0, 0, 1};
+        want_data = '{0, 0, 0};
+      end
+      default: begin
+        bus_add(ADDR_PORT_CFG + 12'(4 * (trial % 8)), 1'b0, 32'h0);
+        bus_add(ADDR_ID, 1'b0, 32'h0);
+        bus_add(ADDR_STATUS, 1'b0, 32'h0);
+        want_error = '{0, 0, 0};
+        want_data = '{PORT_CFG_RESET, ID_VALUE, 32'h0};
+      end
+    endcase
+    bus_run(1'b1);
+
+    seen = "";
+    for (int k = 0; k < 3; k++) begin
+      seen = {seen, $sformatf(" %s %03h %s %08h,", access_name(bus_write[k]), bus_addr[k], response_name(bus_error[k]),
+                              bus_rdata[k])};
+      if (bus_error[k] != want_error[k] || (!bus_write[k] && bus_rdata[k] != want_data[k]))
+        sweep_error($sformatf("%s: address phase %0d after the pin rose, %s of %03h gave %s with %08h, expected %s with %08h",
+                              when, k + 1, access_name(bus_write[k]), bus_addr[k], response_name(bus_error[k]), bus_rdata[k],
+                              response_name(want_error[k]), want_data[k]));
+    end
+    note($sformatf("%s, address phases 1 to 3:%s", when, seen.substr(0, seen.len() - 2)));
+
+    // only the write of the third address phase is taken
+    if (pattern == EXIT_WRITES)
+      for (int k = 0; k < 3; k++) begin
+        reg_read(ADDR_ROUTE + 12'(4 * (9 + k)), value);
+        if (value != ((k == 2) ? 32'(9 + k) : 32'h0))
+          sweep_error($sformatf("%s: ROUTE[%0d] reads %08h after a write in address phase %0d after the pin rose",
+                                when, 9 + k, value, k + 1));
+        reg_write(ADDR_ROUTE + 12'(4 * (9 + k)), 32'h0);
+      end
+  endtask
+
+  task automatic test_bus_reset_edge();
+    int          trial;
+    logic [31:0] status;
+
+    watchdog_ns = 12000;
+    bus_edge_watch = 1;
+    trial = 0;
+    foreach (BUS_RESET_OFFSET_NS[i])
+      for (int kind = 0; kind < BUS_RESET_KINDS; kind++) begin
+        bus_reset_fall(trial, kind, BUS_RESET_OFFSET_NS[(i + seed + kind) % 6]);
+        bus_in_reset(trial);
+        #(BUS_RESET_LANE_CYCLES * lane_period_ns);
+        bus_reset_rise(trial, trial % 3, BUS_RESET_OFFSET_NS[(i + 2 * kind + 3) % 6]);
+        for (int poll = 0; poll < 10; poll++) begin
+          reg_read(ADDR_STATUS, status);
+          if (status[0]) break;
+          if (poll == 9) fail("STATUS.CORE_READY not set again after hresetn");
+        end
+        trial++;
+      end
+    bus_edge_watch = 0;
+    $display("bus_reset_edge: %0d trials, %0d failed checks", trial, sweep_errors);
+    if (sweep_errors != 0) begin
+      fail($sformatf("%0d failed checks in %0d trials", sweep_errors, trial));
+      return;
+    end
+
+    // the switch works again once configured
+    for (int n = 0; n < 8; n++) set_route(n, 1'b1, n);
+    for (int p = 0; p < 8; p++) set_port(p, 1'b1, 8);
+    settle();
+    for (int p = 0; p < 8; p++) send(p, 100 + p, (p + 5) % 8);
+    finish_run();
+  endtask
+
   // MAIN
   initial begin
     int phase_ps;
@@ -2628,6 +2836,7 @@
       "spine_order":  test_spine_order();
       "word_bits":    test_word_bits();
       "core_reset_lanes": test_core_reset_lanes();
+      "bus_reset_edge": test_bus_reset_edge();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
   end
