--- a/tb/rim_tb.sv
+++ b/tb/rim_tb.sv
@@ -28,6 +28,9 @@
   localparam longint RESET_LATENCY = 6;          // rst_n fall to every ready and valid output low
   localparam longint IRQ_DELAY = 5;              // 3 cycles of the interface plus the register crossing
   localparam longint STOP_DELAY = 2;             // readies low after the response to CTRL.RUN = 0
+  localparam longint SINGLE_READ_CYCLES = 4;     // report load to the first read response with RUN = 0, SINGLE = 1
+  localparam longint SINGLE_HOLD_CYCLES = 1000;  // a block stopped at a report stays stopped this long
+  localparam longint SINGLE_START_CYCLES = 64;   // RUN = 1 after a stop at a report to the first sample beat
   localparam int STALL_CYCLES = 4000;            // report sink stall before random ready
   localparam longint IDLE_CYCLES = 2000;         // a stream this long without a transfer lets the other one go
   localparam longint PROGRESS_CYCLES = 100000;   // watchdog: no transfer on any port
@@ -466,6 +469,11 @@
   bit sources_on;
   int ctrl_state;
   longint ctrl_stopped_tick;
+  logic [31:0] start_value;                      // CTRL as start_run writes it
+  bit single_shadow;                             // CTRL.SINGLE as written
+  bit single_stopped;                            // the block stopped itself at a report load
+  bit single_ready_reported;                     // a ready high after that stop was reported
+  longint single_stop_tick;
   logic [3:0] ie_shadow;
   bit rd_pending;                                // a report was loaded and REPORT_DONE not yet cleared
   bit det_pending;                               // a detecting report was loaded and DETECTED not yet cleared
@@ -993,8 +1001,10 @@
     logic [1:0] resp;
     logic [15:0] word;
     word = addr & 16'hFFFC;
-    if (word == ADDR_CTRL && strb[0])
+    if (word == ADDR_CTRL && strb[0]) begin
       ctrl_state = CTRL_CHANGING;
+      single_stopped = 1'b0;
+    end
     if ((word == ADDR_IRQ_ENABLE || word == ADDR_STATUS) && strb[0])
       irq_unsure_until = FOREVER;
     axil_write(addr, data, strb, aw_delay, w_delay, start_now, resp, ok);
@@ -1005,6 +1015,7 @@
     if (word == ADDR_CTRL && strb[0]) begin
       ctrl_state = data[0] ? CTRL_RUNNING : CTRL_STOPPED;
       ctrl_stopped_tick = tick;
+      single_shadow = data[1];
     end
     if (word == ADDR_IRQ_ENABLE && strb[0]) begin
       ie_shadow = data[3:0];
@@ -1080,6 +1091,7 @@
   logic [68:0] p_prb_data;
   longint smp_ready_tick;
   longint prb_ready_tick;
+  logic p_rvalid;
 
   function automatic bit outputs_quiet();
     return s_smp_tready === 1'b0 && s_prb_tready === 1'b0 && m_rpt_tvalid === 1'b0 && irq === 1'b0 &&
@@ -1155,6 +1167,12 @@
     if (rst_n && reset_seen && ctrl_state == CTRL_STOPPED && tick - ctrl_stopped_tick > STOP_DELAY &&
         (s_smp_tready === 1'b1 || s_prb_tready === 1'b1))
       fail($sformatf("stream ready high while stopped (smp %b prb %b)", s_smp_tready, s_prb_tready));
+    if (rst_n && single_stopped && !single_ready_reported && tick - single_stop_tick > STOP_DELAY &&
+        (s_smp_tready === 1'b1 || s_prb_tready === 1'b1)) begin
+      fail($sformatf("stream ready high after the block stopped at a report load with SINGLE = 1 (smp %b prb %b)",
+                     s_smp_tready, s_prb_tready));
+      single_ready_reported = 1'b1;
+    end
 
     // REPORT LOADS
     if (rst_n && p_rst_n && m_rpt_tvalid === 1'b1 && (!p_rpt_valid || p_rpt_ready)) begin
@@ -1166,6 +1184,11 @@
         det_pending = 1'b1;
       irq_low_reported = 1'b0;
       load_tick = tick;
+      if (single_shadow && ctrl_state == CTRL_RUNNING) begin
+        single_stopped = 1'b1;
+        single_ready_reported = 1'b0;
+        single_stop_tick = tick;
+      end
       eval_expected_tick = smp_last_xfer_tick + SMP_DRAIN_CYCLES + EVAL_CYCLES;
       if (prb_last_xfer_tick + PRB_DRAIN_CYCLES + EVAL_CYCLES > eval_expected_tick)
         eval_expected_tick = prb_last_xfer_tick + PRB_DRAIN_CYCLES + EVAL_CYCLES;
@@ -1186,14 +1209,18 @@
     end
     irq_level = irq === 1'b1;
 
-    // WRITE ACCEPTANCE
+    // WRITE AND READ ACCEPTANCE
     // Recorded in the process that counts the cycles, so that it and the irq edges share one count
     if (rst_n && axil_clk === 1'b0) begin
       if (s_axil_awvalid && s_axil_awready === 1'b1)
         aw_accept_tick = tick;
       if (s_axil_wvalid && s_axil_wready === 1'b1)
         w_accept_tick = tick;
+      if (s_axil_arvalid && s_axil_arready === 1'b1)
+        ar_accept_tick = tick;
     end
+    if (s_axil_rvalid === 1'b1 && !p_rvalid)
+      r_rise_tick = tick;
 
     // IRQ AGAINST STATUS AND IRQ_ENABLE
     if (!rst_n || !reset_seen) begin
@@ -1240,6 +1267,7 @@
     p_prb_valid = s_prb_tvalid;
     p_prb_ready = s_prb_tready === 1'b1;
     p_prb_data = {s_prb_tlast, s_prb_tuser, s_prb_tdata};
+    p_rvalid = s_axil_rvalid === 1'b1;
   end
 
   // MONITOR: AXI4-LITE CHANNELS
@@ -1263,6 +1291,8 @@
   longint w_count;
   longint aw_accept_tick;
   longint w_accept_tick;
+  longint ar_accept_tick;
+  longint r_rise_tick;
   longint b_count;
   longint ar_count;
   longint r_count;
@@ -1408,6 +1438,9 @@
       fail($sformatf("irq high but STATUS 0x%08h has no bit enabled in IRQ_ENABLE %b", status, ie_shadow));
     if (status[31:10] != 0 || status[7:4] != 0)
       fail($sformatf("STATUS 0x%08h has unnamed bits set", status));
+    if (single_shadow && ctrl_state == CTRL_RUNNING && !single_stopped && status[2:1] != 2'b00 && !status[0] &&
+        status[8] !== 1'b1)
+      fail($sformatf("STATUS 0x%08h: RUNNING clear after a framing error with SINGLE = 1", status));
 
     // a report loaded while the read was in flight may or may not be seen
     if (loads_total == loads_before && status[3] !== det_pending) begin
@@ -1561,10 +1594,10 @@
     write_okay(ADDR_METRIC_THRESHOLD, cfg_metric, 4'hF);
     write_okay(ADDR_POWER_THRESHOLD, cfg_power, 4'hF);
     write_okay(ADDR_IRQ_ENABLE, {28'h0, irq_enable_value}, 4'hF);
-    write_okay(ADDR_CTRL, 32'h1, 4'hF);
+    write_okay(ADDR_CTRL, start_value, 4'hF);
     reg_read(ADDR_CTRL, value, resp, ok);
-    if (ok && (value !== 32'h1 || resp !== RESP_OKAY))
-      fail($sformatf("CTRL after start: 0x%08h response %b, expected 1", value, resp));
+    if (ok && (value !== (start_value & 32'h3) || resp !== RESP_OKAY))
+      fail($sformatf("CTRL after start: 0x%08h response %b, expected %0h", value, resp, start_value & 32'h3));
   endtask
 
   // The master drops every AXI4-Lite request when reset is asserted, and the shadow state
@@ -1579,6 +1612,8 @@
     s_axil_arvalid = 1'b0;
     ctrl_state = CTRL_STOPPED;
     ctrl_stopped_tick = tick;
+    single_shadow = 1'b0;
+    single_stopped = 1'b0;
     ie_shadow = 4'b0000;
     rd_pending = 1'b0;
     det_pending = 1'b0;
@@ -1824,6 +1859,14 @@
     write_okay(ADDR_CTRL, 32'h0, 4'hF);
     read_okay(ADDR_CTRL, 32'h0, "CTRL after RUN = 0 while stopped");
 
+    // SINGLE is written by every CTRL write with strobe 0, also while stopped
+    write_okay(ADDR_CTRL, 32'hFFFF_FFFE, 4'hF);
+    read_okay(ADDR_CTRL, 32'h2, "CTRL after all ones but RUN while stopped");
+    write_okay(ADDR_CTRL, 32'h0, 4'b1110);
+    read_okay(ADDR_CTRL, 32'h2, "CTRL.SINGLE after a write of 0 without strobe 0");
+    write_okay(ADDR_CTRL, 32'h0, 4'hF);
+    read_okay(ADDR_CTRL, 32'h0, "CTRL.SINGLE after a write of 0");
+
     // AW before W and W before AW
     reg_write_timed(ADDR_METRIC_THRESHOLD, 32'h0000_A5A5, 4'hF, 0, 6, 1'b0, write_ok);
     read_okay(ADDR_METRIC_THRESHOLD, 32'h0000_A5A5, "METRIC_THRESHOLD written with AW before W");
@@ -1865,6 +1908,7 @@
     logic [31:0] value;
     logic [1:0] resp;
     bit ok;
+    longint smp_at_take;
     expect_read(ADDR_BIN, 32'h0, RESP_SLVERR, "bin 0 low word while running", ok);
     expect_read(ADDR_BIN + 16'(8 * 1095 + 4), 32'h0, RESP_SLVERR, "bin 1095 high word while running", ok);
     expect_read(ADDR_RAMP, 32'h0, RESP_SLVERR, "ramp 0 low word while running", ok);
@@ -1874,6 +1918,10 @@
     read_okay(ADDR_CTRL, 32'h1, "CTRL while running");
     write_okay(ADDR_CTRL, 32'h1, 4'hF);
     read_okay(ADDR_CTRL, 32'h1, "CTRL after RUN = 1 while running");
+    write_okay(ADDR_CTRL, 32'h3, 4'hF);
+    read_okay(ADDR_CTRL, 32'h3, "CTRL after SINGLE = 1 while running");
+    write_okay(ADDR_CTRL, 32'h1, 4'hF);
+    read_okay(ADDR_CTRL, 32'h1, "CTRL after SINGLE = 0 while running");
     reg_read(ADDR_STATUS, value, resp, ok);
     if (value[8] !== 1'b1)
       fail($sformatf("STATUS.RUNNING clear while running (STATUS 0x%08h)", value));
@@ -1894,10 +1942,14 @@
     sink_hold = 1'b0;
     while (!(rpt_taken >= 1))
       @(negedge clk);
+    smp_at_take = smp_taken;
     wait_cycles(8);
     reg_read(ADDR_STATUS, value, resp, ok);
     if (value[9] !== 1'b0)
       fail($sformatf("STATUS.REPORT_PENDING set after the report was taken (STATUS 0x%08h)", value));
+    if (value[8] !== 1'b1 || smp_taken == smp_at_take)
+      fail($sformatf("no run opened after the report was taken, with SINGLE cleared in the run (STATUS 0x%08h, %0d sample beats since)",
+                     value, smp_taken - smp_at_take));
 
     // the last address read stays a ramp word while the counted PRB symbols of the second run arrive
     while (!(!service_busy && !irq))
@@ -2314,6 +2366,12 @@
         @(negedge clk);
       load_expected = load_after(smp_last_xfer_tick, prb_last_xfer_tick);
       what = $sformatf("reset seen %0d cycles from the load of a report with detected = 1", around_offsets[n]);
+
+      // SINGLE set before the load, so that CTRL reads 0 after the reset only if the reset clears it
+      write_okay(ADDR_CTRL, 32'h3, 4'hF);
+      if (tick >= load_expected + around_offsets[n] - 2)
+        fail($sformatf("%s: SINGLE was written after the reset was due", what));
+
       sink_before = sink_mode;
       if (around_offsets[n] < 0) begin
         smp_files.push_back(window);
@@ -2625,9 +2683,190 @@
     service_on = 1'b1;
   endtask
 
+  // STOP AT A REPORT
+  longint read_latency;                          // acceptance of a register read to the rise of rvalid
+
+  task automatic measure_read_latency();
+    logic [31:0] value;
+    logic [1:0] resp;
+    bit ok;
+    axil_read(ADDR_ID, 0, 1'b0, value, resp, ok);
+    read_latency = r_rise_tick - ar_accept_tick;
+    if (!ok || resp !== RESP_OKAY || value !== ID_VALUE)
+      fail($sformatf("ID read for the read latency: 0x%08h response %b", value, resp));
+    $display("[%0t] a register read answers %0d cycles after its address is taken", $time, read_latency);
+  endtask
+
+  // A register read answered OFFSET cycles after the load of the report of RUN. The last two sample
+  // beats of the run are held and released so that the load falls on a cycle for which the read can
+  // be taken by the idle slave, whose address ready is high in every second AXI4-Lite cycle.
+  task automatic read_at_load(input int run, input longint offset, input logic [15:0] addr,
+                              output logic [31:0] data, output bit ok);
+    longint smp_end;
+    longint prb_end;
+    longint pause_before;
+    longint drive_tick;
+    bit ready_now;
+    longint release_tick;
+    longint load_expected;
+    longint accept;
+    logic [1:0] resp;
+    ok = 1'b0;
+    data = 32'h0;
+    smp_end = window_end(run);
+    prb_end = prb_share_end(run);
+    pause_before = smp_pause_at;
+    smp_pause_at = smp_end - 2;
+    while (!(smp_taken == smp_end - 2 && prb_taken >= prb_end && !axil_write_busy && !axil_read_busy))
+      @(negedge clk);
+
+    axil_step();
+    drive_tick = tick;
+    ready_now = s_axil_arready === 1'b1;
+    release_tick = tick + 8;
+    for (int step = 0; step < 4; step++) begin
+      load_expected = load_after(release_tick, prb_last_xfer_tick);
+      accept = load_expected + offset - read_latency;
+      if ((accept - 1 - drive_tick) % 4 == (ready_now ? 0 : 2))
+        break;
+      release_tick++;
+    end
+    smp_release_at = release_tick - 1;
+    while (!(tick >= release_tick + 1))
+      @(negedge clk);
+    smp_release_at = -1;
+    smp_pause_at = pause_before;
+    if (smp_taken < smp_end || smp_last_xfer_tick != release_tick) begin
+      fail($sformatf("run %0d: the last sample beat was taken in cycle %0d, not %0d, so no read can be aimed at the load",
+                     run, smp_last_xfer_tick, release_tick));
+      return;
+    end
+
+    while (!(tick >= accept - 1))
+      @(negedge clk);
+    if (tick != accept - 1 || axil_clk !== 1'b0 || s_axil_arready !== 1'b1) begin
+      fail($sformatf("run %0d: the read cannot be offered for cycle %0d (arready %b)", run, accept, s_axil_arready));
+      return;
+    end
+    axil_read(addr, 0, 1'b1, data, resp, ok);
+    if (!ok || resp !== RESP_OKAY || ar_accept_tick != accept)
+      fail($sformatf("run %0d: read of 0x%04h taken in cycle %0d with response %b, aimed at %0d", run, addr, ar_accept_tick,
+                     resp, accept));
+    if (load_tick != load_expected)
+      fail($sformatf("run %0d: report loaded in cycle %0d, expected %0d", run, load_tick, load_expected));
+    if (r_rise_tick - load_tick != offset) begin
+      fail($sformatf("run %0d: read answered %0d cycles after the load, aimed at %0d", run, r_rise_tick - load_tick, offset));
+      ok = 1'b0;
+    end
+  endtask
+
+  // The block stopped itself at the load that follows LOADS_BEFORE loads. Once the report has been
+  // taken it stays stopped, and a CTRL write of RESTART_VALUE opens the next run.
+  task automatic single_stop_checks(input string what, input int loads_before, input longint limit,
+                                    input logic [31:0] restart_value);
+    longint smp_before;
+    longint prb_before;
+    longint start_tick;
+    int loads_now;
+    logic [31:0] value;
+    logic [1:0] resp;
+    bit ok;
+    while (!(loads_total > loads_before || tick >= limit))
+      @(negedge clk);
+    if (loads_total == loads_before) begin
+      fail($sformatf("%s: no report loaded", what));
+      return;
+    end
+    if (!single_stopped)
+      fail($sformatf("%s: SINGLE was not 1 as written at the load, or a CTRL write met it", what));
+    while (!(rpt_taken >= loads_total))
+      @(negedge clk);
+
+    // no run opens when the report is taken
+    smp_before = smp_taken;
+    prb_before = prb_taken;
+    loads_now = loads_total;
+    wait_cycles(SINGLE_HOLD_CYCLES);
+    if (smp_taken != smp_before || prb_taken != prb_before || loads_total != loads_now)
+      fail($sformatf("%s: %0d sample beats, %0d PRB beats and %0d reports in the %0d cycles after the report was taken",
+                     what, smp_taken - smp_before, prb_taken - prb_before, loads_total - loads_now, SINGLE_HOLD_CYCLES));
+    reg_read(ADDR_CTRL, value, resp, ok);
+    if (ok && (value !== 32'h2 || resp !== RESP_OKAY))
+      fail($sformatf("%s: CTRL 0x%08h response %b, expected 0x2 (SINGLE without RUN)", what, value, resp));
+    reg_read(ADDR_STATUS, value, resp, ok);
+    if (ok && value[9:8] !== 2'b00)
+      fail($sformatf("%s: STATUS 0x%08h, expected neither RUNNING nor REPORT_PENDING", what, value));
+
+    // RUN = 1 opens the next run, which takes the sample beat that the source holds
+    smp_before = smp_taken;
+    write_okay(ADDR_CTRL, restart_value, 4'hF);
+    start_tick = tick;
+    while (!(smp_taken > smp_before || tick >= start_tick + SINGLE_START_CYCLES))
+      @(negedge clk);
+    if (smp_taken == smp_before)
+      fail($sformatf("%s: no sample beat in the %0d cycles after RUN = 1", what, SINGLE_START_CYCLES));
+    read_okay(ADDR_CTRL, restart_value & 32'h3, $sformatf("%s: CTRL after RUN = 1", what));
+    $display("[%0t] %s: stop at the report and start after it checked", $time, what);
+  endtask
+
+  // STOP RUN: the first start writes CTRL with all ones, as a driver that sets every unnamed bit
+  // does. A CTRL read answered SINGLE_READ_CYCLES after the load sees the stop.
+  task automatic single_after_all_ones();
+    logic [31:0] value;
+    bit ok;
+    int loads_before;
+    loads_before = loads_total;
+    measure_read_latency();
+    service_on = 1'b0;
+    while (service_busy)
+      @(negedge clk);
+    read_at_load(1, SINGLE_READ_CYCLES, ADDR_CTRL, value, ok);
+    if (ok && value !== 32'h2)
+      fail($sformatf("CTRL read %0d cycles after the load of a report with SINGLE = 1: 0x%08h, expected 0x2",
+                     SINGLE_READ_CYCLES, value));
+    service_on = 1'b1;
+    single_stop_checks("run 1 after CTRL = 0xFFFF_FFFF", loads_before, FOREVER, 32'h3);
+  endtask
+
+  // STOP RUN: SINGLE set in the run after the first stop. A STATUS read answered one cycle before
+  // the reads that see the stop still shows the block running, without REPORT_DONE.
+  task automatic single_set_in_run();
+    logic [31:0] value;
+    bit ok;
+    int loads_before;
+    write_okay(ADDR_CTRL, 32'h3, 4'hF);
+    read_okay(ADDR_CTRL, 32'h3, "CTRL after SINGLE = 1 while running");
+    loads_before = loads_total;
+    service_on = 1'b0;
+    while (service_busy)
+      @(negedge clk);
+    read_at_load(3, SINGLE_READ_CYCLES - 1, ADDR_STATUS, value, ok);
+    if (ok && (value[8] !== 1'b1 || value[0] !== 1'b0))
+      fail($sformatf("STATUS read %0d cycles after the load of a report with SINGLE = 1: 0x%08h, expected RUNNING without REPORT_DONE",
+                     SINGLE_READ_CYCLES - 1, value));
+    service_on = 1'b1;
+    single_stop_checks("run after the first stop, SINGLE set in the run", loads_before, FOREVER, 32'h1);
+  endtask
+
+  // FRAMING RUN: SINGLE set in the second run, whose window ends early. The framing error restarts
+  // the run, which goes on to its report and stops there.
+  task automatic single_over_framing_error();
+    int loads_before;
+    while (!(rpt_taken >= 1))
+      @(negedge clk);
+    write_okay(ADDR_CTRL, 32'h3, 4'hF);
+    read_okay(ADDR_CTRL, 32'h3, "CTRL after SINGLE = 1 while running");
+    if (smp_taken >= window_end(2))
+      fail("framing: SINGLE was written after the window with the early tlast had ended");
+    loads_before = loads_total;
+    single_stop_checks("run restarted by a framing error with SINGLE = 1", loads_before,
+                       tick + 2 * LONG_WINDOW_BEATS * BEAT_CYCLES + 2 * EVAL_CYCLES, 32'h1);
+  endtask
+
   // MAIN SEQUENCE
   initial begin : control
     longint estimate;
+    int stops_done;
 
     // inputs are defined from time 0
     rst_n = 1'b0;
@@ -2668,6 +2907,13 @@
     sources_on = 1'b0;
     ctrl_state = CTRL_STOPPED;
     ctrl_stopped_tick = 0;
+    start_value = 32'h1;
+    single_shadow = 1'b0;
+    single_stopped = 1'b0;
+    single_ready_reported = 1'b0;
+    single_stop_tick = 0;
+    read_latency = 0;
+    stops_done = 0;
     ie_shadow = 4'b0000;
     rd_pending = 1'b0;
     det_pending = 1'b0;
@@ -2756,6 +3002,7 @@
     p_prb_data = '0;
     smp_ready_tick = -16;
     prb_ready_tick = 0;
+    p_rvalid = 1'b0;
     a_rst_n = 1'b0;
     a_awvalid = 1'b0;
     a_awready = 1'b0;
@@ -2779,6 +3026,8 @@
     r_count = 0;
     aw_accept_tick = 0;
     w_accept_tick = 0;
+    ar_accept_tick = 0;
+    r_rise_tick = 0;
 
     // options
     if (!$value$plusargs("test=%s", test_name))
@@ -2874,7 +3123,20 @@
           cfg_slots = 8'(event_a[i]);
           cfg_metric = 32'(event_b[i]);
           cfg_power = 32'(event_c[i]);
+          if (test_name == "stop" && i == 0)
+            start_value = 32'hFFFF_FFFF;
           start_run(1'b0);
+          start_value = 32'h1;
+          if (test_name == "stop" && i == 0) begin
+            fork
+              single_after_all_ones();
+            join_none
+          end
+          if (test_name == "framing" && i == 0) begin
+            fork
+              single_over_framing_error();
+            join_none
+          end
           if (test_name == "axil" && i == 0) begin
             fork
               running_checks();
@@ -2906,6 +3168,12 @@
           start_run(1'b0);
           smp_pause_at = -1;
           prb_pause_at = -1;
+          stops_done++;
+          if (test_name == "stop" && stops_done == 1) begin
+            fork
+              single_set_in_run();
+            join_none
+          end
         end
         EVENT_BINS, EVENT_RAMP: begin
           wait_for_reports(event_reports_before[i]);
