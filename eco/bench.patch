--- a/tb/rim_tb.sv
+++ b/tb/rim_tb.sv
@@ -25,6 +25,7 @@
   localparam longint RESET_CYCLES = 16;          // minimum reset length of the interface
   localparam longint RESET_SETTLE = 8;           // cycles for reset to reach the outputs of both domains
   localparam longint RESET_QUIET = 4;            // cycles after reset with every ready and valid low
+  localparam longint RESET_LATENCY = 6;          // rst_n fall to every ready and valid output low
   localparam longint IRQ_DELAY = 5;              // 3 cycles of the interface plus the register crossing
   localparam longint STOP_DELAY = 2;             // readies low after the response to CTRL.RUN = 0
   localparam int STALL_CYCLES = 4000;            // report sink stall before random ready
@@ -169,7 +170,7 @@
   bit axil_random_ready;                         // bready and rready random, else held high
   bit axil_apart;                                // AW and W offered at independent delays
   bit frame_possible;                            // framing errors expected in this run
-  logic [2:0] irq_enable_value;
+  logic [3:0] irq_enable_value;
 
   // ERRORS
   int errors;
@@ -457,6 +458,7 @@
   longint last_progress_tick;
   bit in_reset;
   bit reset_seen;
+  bit readies_defined;                           // a reset has reached the stream readies since the start
   longint reset_tick;
   longint quiet_latency;                         // most reset cycles seen with a ready or valid output high
   longint reset_low_ticks;
@@ -464,10 +466,17 @@
   bit sources_on;
   int ctrl_state;
   longint ctrl_stopped_tick;
-  logic [2:0] ie_shadow;
+  logic [3:0] ie_shadow;
   bit rd_pending;                                // a report was loaded and REPORT_DONE not yet cleared
+  bit det_pending;                               // a detecting report was loaded and DETECTED not yet cleared
   longint irq_unsure_until;
   logic [3:0] irq_history;                       // irq of the last four cycles
+  bit irq_low_reported;                          // irq low with an enabled bit set, reported once until the next change
+  bit irq_level;
+  int irq_rises;
+  int irq_falls;
+  longint irq_rise_tick;
+  longint irq_fall_tick;
   longint load_tick;
   longint eval_expected_tick;                    // report load due a fixed time after the last share beat
   int loads_total;
@@ -475,11 +484,13 @@
   logic [127:0] last_loaded_report;
   int rpt_taken;
   int rpt_checked;
+  bit reset_aimed;                               // the next reset comes at an exact cycle
   bit service_on;
   bit service_busy;
   bit snapshot_armed;
   bit snapshot_checked;
   logic [127:0] snapshot_report;
+  bit detected_clear_checked;
   bit figure_done;
   logic [1:0] frame_bits_seen;                   // STATUS framing bits seen since the last report
   logic [3:0] lanes_read;
@@ -510,6 +521,7 @@
   bit smp_exhausted;
   longint smp_taken;
   longint smp_pause_at;
+  longint smp_release_at;                        // the held beat is offered for this cycle if ready is high then
   longint smp_last_xfer_tick;
   longint stretch_at;                            // sample count at which the source stalls twice
   bit meet_mode;                                 // a stray first beat is offered with the first beat of a PRB slot
@@ -657,7 +669,8 @@
           prb_meet_armed = 1'b0;
           smp_stray = 1'b0;
         end
-      end else if (smp_have && smp_taken != smp_pause_at && smp_gap == 0 && smp_gate_open()) begin
+      end else if (smp_have && (smp_taken != smp_pause_at || (tick + 1 == smp_release_at && s_smp_tready === 1'b1)) &&
+                   smp_gap == 0 && smp_gate_open()) begin
         s_smp_tdata = smp_beat[255:0];
         s_smp_tuser = smp_beat[257:256];
         s_smp_tlast = smp_beat[258];
@@ -994,13 +1007,17 @@
       ctrl_stopped_tick = tick;
     end
     if (word == ADDR_IRQ_ENABLE && strb[0]) begin
-      ie_shadow = data[2:0];
+      ie_shadow = data[3:0];
       irq_unsure_until = tick + IRQ_DELAY;
+      irq_low_reported = 1'b0;
     end
     if (word == ADDR_STATUS && strb[0]) begin
       if (data[0])
         rd_pending = 1'b0;
+      if (data[3])
+        det_pending = 1'b0;
       irq_unsure_until = tick + IRQ_DELAY;
+      irq_low_reported = 1'b0;
     end
   endtask
 
@@ -1118,15 +1135,21 @@
     end
     if (m_rpt_tvalid === 1'b1 && m_rpt_tlast !== 1'b1)
       fail("m_rpt_tlast low while m_rpt_tvalid is high");
-    if (s_prb_tready === 1'b1 && p_prb_ready === 1'b1)
+    if (readies_defined && s_prb_tready === 1'b1 && p_prb_ready === 1'b1)
       fail("s_prb_tready high in two consecutive cycles");
     if (s_prb_tready === 1'b1)
       prb_ready_tick = tick;
     if (s_smp_tready === 1'b1) begin
-      if (BEAT_CYCLES > 1 && tick - smp_ready_tick < longint'(BEAT_CYCLES))
+      if (readies_defined && BEAT_CYCLES > 1 && tick - smp_ready_tick < longint'(BEAT_CYCLES))
         fail($sformatf("s_smp_tready high twice within %0d cycles", BEAT_CYCLES));
       smp_ready_tick = tick;
     end
+
+    // A random start leaves the readies free until the first reset reaches them, RESET_LATENCY
+    // cycles after rst_n falls. Their spacing is checked from the cycle after that on.
+    if (!rst_n && reset_low_ticks > RESET_LATENCY)
+      readies_defined = 1'b1;
+
     if (rst_n && p_rst_n && m_rpt_tvalid === 1'b1 && (s_smp_tready === 1'b1 || s_prb_tready === 1'b1))
       fail($sformatf("stream ready high while a report waits (smp %b prb %b)", s_smp_tready, s_prb_tready));
     if (rst_n && reset_seen && ctrl_state == CTRL_STOPPED && tick - ctrl_stopped_tick > STOP_DELAY &&
@@ -1139,6 +1162,9 @@
       loads_since_reset++;
       last_loaded_report = m_rpt_tdata;
       rd_pending = 1'b1;
+      if (m_rpt_tdata[RPT_DETECTED])
+        det_pending = 1'b1;
+      irq_low_reported = 1'b0;
       load_tick = tick;
       eval_expected_tick = smp_last_xfer_tick + SMP_DRAIN_CYCLES + EVAL_CYCLES;
       if (prb_last_xfer_tick + PRB_DRAIN_CYCLES + EVAL_CYCLES > eval_expected_tick)
@@ -1149,19 +1175,45 @@
                        eval_expected_tick - smp_last_xfer_tick, eval_expected_tick - prb_last_xfer_tick));
     end
 
+    // IRQ EDGES
+    if (irq === 1'b1 && !irq_level) begin
+      irq_rises++;
+      irq_rise_tick = tick;
+    end
+    if (irq !== 1'b1 && irq_level) begin
+      irq_falls++;
+      irq_fall_tick = tick;
+    end
+    irq_level = irq === 1'b1;
+
+    // WRITE ACCEPTANCE
+    // Recorded in the process that counts the cycles, so that it and the irq edges share one count
+    if (rst_n && axil_clk === 1'b0) begin
+      if (s_axil_awvalid && s_axil_awready === 1'b1)
+        aw_accept_tick = tick;
+      if (s_axil_wvalid && s_axil_wready === 1'b1)
+        w_accept_tick = tick;
+    end
+
     // IRQ AGAINST STATUS AND IRQ_ENABLE
     if (!rst_n || !reset_seen) begin
       irq_history = '0;
     end else begin
       irq_history = {irq_history[2:0], irq === 1'b1};
-      if (release_ticks > RESET_QUIET + IRQ_DELAY && tick >= irq_unsure_until) begin
-        if (ie_shadow[0] && rd_pending && tick - load_tick >= IRQ_DELAY && irq !== 1'b1)
+      if (release_ticks > RESET_QUIET + IRQ_DELAY && tick >= irq_unsure_until && !irq_low_reported) begin
+        if (ie_shadow[0] && rd_pending && tick - load_tick >= IRQ_DELAY && irq !== 1'b1) begin
           fail($sformatf("irq low with REPORT_DONE set and enabled (IRQ_ENABLE %b)", ie_shadow));
+          irq_low_reported = 1'b1;
+        end else if (ie_shadow[3] && det_pending && tick - load_tick >= IRQ_DELAY && irq !== 1'b1) begin
+          fail($sformatf("irq low with DETECTED set and enabled (IRQ_ENABLE %b)", ie_shadow));
+          irq_low_reported = 1'b1;
+        end
       end
       // irq may come before the report at the port by a cycle or two, so it is judged three cycles late
       if (release_ticks > RESET_QUIET + IRQ_DELAY + 3 && tick >= irq_unsure_until + 3 && irq_history[3] &&
-          !(ie_shadow[0] && rd_pending) && !(frame_possible && ie_shadow[2:1] != 0))
-        fail($sformatf("irq high with no enabled STATUS bit set (IRQ_ENABLE %b)", ie_shadow));
+          !(ie_shadow[0] && rd_pending) && !(ie_shadow[3] && det_pending) && !(frame_possible && ie_shadow[2:1] != 0))
+        fail($sformatf("irq high with no enabled STATUS bit set (IRQ_ENABLE %b, REPORT_DONE %b, DETECTED %b)",
+                       ie_shadow, rd_pending, det_pending));
     end
 
     // WATCHDOG
@@ -1209,6 +1261,8 @@
   logic [33:0] a_rpayload;
   longint aw_count;
   longint w_count;
+  longint aw_accept_tick;
+  longint w_accept_tick;
   longint b_count;
   longint ar_count;
   longint r_count;
@@ -1332,6 +1386,7 @@
     logic [127:0] expected;
     logic [127:0] seen;
     bit ok;
+    int loads_before;
     service_busy = 1'b1;
     if (test_name == "axil" && loads_total == rpt_total && rpt_total > 0) begin
       // the last report of the register run stays pending for the interrupt checks at its end
@@ -1341,6 +1396,7 @@
       service_busy = 1'b0;
       return;
     end
+    loads_before = loads_total;
     reg_read(ADDR_STATUS, status, resp, ok);
     if (!ok) begin
       service_busy = 1'b0;
@@ -1348,10 +1404,21 @@
     end
     if (resp !== RESP_OKAY)
       fail($sformatf("STATUS read response %b", resp));
-    if ((status[2:0] & ie_shadow) == 3'b000 && tick >= irq_unsure_until)
+    if ((status[3:0] & ie_shadow) == 4'b0000 && tick >= irq_unsure_until)
       fail($sformatf("irq high but STATUS 0x%08h has no bit enabled in IRQ_ENABLE %b", status, ie_shadow));
-    if (status[31:10] != 0 || status[7:3] != 0)
+    if (status[31:10] != 0 || status[7:4] != 0)
       fail($sformatf("STATUS 0x%08h has unnamed bits set", status));
+
+    // a report loaded while the read was in flight may or may not be seen
+    if (loads_total == loads_before && status[3] !== det_pending) begin
+      if (det_pending)
+        fail($sformatf("STATUS 0x%08h: DETECTED clear, but a report with detected = 1 was loaded since it was last cleared",
+                       status));
+      else
+        fail($sformatf("STATUS 0x%08h: DETECTED set, but no report with detected = 1 was loaded since it was last cleared",
+                       status));
+      det_pending = status[3];
+    end
     frame_bits_seen = frame_bits_seen | status[2:1];
     if (status[0] && frame_possible) begin
       // protocol_error reports a framing error since the previous report
@@ -1393,7 +1460,16 @@
       if (test_name == "workload" && !figure_done)
         read_window_cycles();
     end
-    reg_write(ADDR_STATUS, {29'h0, status[2:0]}, 4'b0001, ok);
+    if (test_name == "axil" && status[3] && !detected_clear_checked) begin
+      detected_clear_checks(status, ok);
+      if (!ok) begin
+        service_busy = 1'b0;
+        return;
+      end
+    end
+
+    // every bit that was read is written back, DETECTED too
+    reg_write(ADDR_STATUS, {28'h0, status[3:0]}, 4'b0001, ok);
     if (!ok) begin
       service_busy = 1'b0;
       return;
@@ -1401,12 +1477,50 @@
     wait_cycles(IRQ_DELAY + 1);
     if (irq === 1'b1 && rst_n) begin
       reg_read(ADDR_STATUS, again, resp, ok);
-      if (ok && (again[2:0] & ie_shadow) == 3'b000)
+      if (ok && (again[3:0] & ie_shadow) == 4'b0000)
         fail($sformatf("irq still high after STATUS 0x%08h was cleared, STATUS now 0x%08h", status, again));
     end
+    if (test_name == "axil" && status[3] && rst_n) begin
+      reg_read(ADDR_STATUS, again, resp, ok);
+      if (ok && again[3] !== 1'b0)
+        fail($sformatf("STATUS.DETECTED still set after a write of 1 to it (STATUS 0x%08h)", again));
+    end
     service_busy = 1'b0;
   endtask
 
+  // REGISTER RUN: DETECTED under the strobe rule, and a clear of bits 2:0 alone as an older
+  // driver writes it, which leaves DETECTED set and irq high
+  task automatic detected_clear_checks(input logic [31:0] status, output bit ok);
+    logic [31:0] value;
+    logic [1:0] resp;
+    reg_write(ADDR_STATUS, 32'h8, 4'b1110, ok);
+    if (!ok)
+      return;
+    wait_cycles(IRQ_DELAY);
+    reg_read(ADDR_STATUS, value, resp, ok);
+    if (!ok)
+      return;
+    if (value[3] !== 1'b1)
+      fail($sformatf("STATUS.DETECTED cleared by a write without strobe 0 (STATUS 0x%08h)", value));
+    if (irq !== 1'b1)
+      fail("irq low with DETECTED set and enabled after a write to STATUS without strobe 0");
+
+    reg_write(ADDR_STATUS, {29'h0, status[2:0]}, 4'b0001, ok);
+    if (!ok)
+      return;
+    wait_cycles(IRQ_DELAY);
+    reg_read(ADDR_STATUS, value, resp, ok);
+    if (!ok)
+      return;
+    if (value[3:0] !== 4'b1000)
+      fail($sformatf("STATUS 0x%08h after a write of 0x%01h: expected DETECTED alone, since a write of 0 leaves it",
+                     value, status[2:0]));
+    if (irq !== 1'b1)
+      fail("irq low with DETECTED set and enabled after bits 2:0 alone were cleared");
+    detected_clear_checked = 1'b1;
+    $display("[%0t] DETECTED kept by a write without strobe 0 and by a write of 0", $time);
+  endtask
+
   task automatic read_window_cycles();
     logic [31:0] value;
     logic [1:0] resp;
@@ -1446,7 +1560,7 @@
       write_okay(ADDR_ACC_SLOTS, {24'h0, cfg_slots}, 4'hF);
     write_okay(ADDR_METRIC_THRESHOLD, cfg_metric, 4'hF);
     write_okay(ADDR_POWER_THRESHOLD, cfg_power, 4'hF);
-    write_okay(ADDR_IRQ_ENABLE, {29'h0, irq_enable_value}, 4'hF);
+    write_okay(ADDR_IRQ_ENABLE, {28'h0, irq_enable_value}, 4'hF);
     write_okay(ADDR_CTRL, 32'h1, 4'hF);
     reg_read(ADDR_CTRL, value, resp, ok);
     if (ok && (value !== 32'h1 || resp !== RESP_OKAY))
@@ -1465,9 +1579,11 @@
     s_axil_arvalid = 1'b0;
     ctrl_state = CTRL_STOPPED;
     ctrl_stopped_tick = tick;
-    ie_shadow = 3'b000;
+    ie_shadow = 4'b0000;
     rd_pending = 1'b0;
+    det_pending = 1'b0;
     irq_unsure_until = 0;
+    irq_low_reported = 1'b0;
     loads_since_reset = 0;
     last_loaded_report = '0;
     snapshot_armed = 1'b0;
@@ -1486,7 +1602,7 @@
     bit junk_ok;
     int kind;
     @(negedge clk);
-    if (mid_run && test_name == "reset") begin
+    if (mid_run && test_name == "reset" && !reset_aimed) begin
       // reset lands in a random cycle of a transfer that crosses between the clocks
       kind = int'(next_random(random_control) % 3);
       if (kind == 1 && !axil_read_busy) begin
@@ -1673,12 +1789,12 @@
     write_okay(ADDR_POWER_THRESHOLD, 32'h1234_5678, 4'b1000);
     read_okay(ADDR_POWER_THRESHOLD, 32'h1200_FF00, "POWER_THRESHOLD strobe 3");
     write_okay(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
-    read_okay(ADDR_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE width");
+    read_okay(ADDR_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE width");
     write_okay(ADDR_IRQ_ENABLE, 32'h0, 4'b1110);
-    read_okay(ADDR_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE without strobe 0");
+    read_okay(ADDR_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE without strobe 0");
     wait_cycles(2 * IRQ_DELAY);
     if (irq !== 1'b0)
-      fail("irq high with IRQ_ENABLE = 7 and STATUS = 0");
+      fail("irq high with IRQ_ENABLE = 0xF and STATUS = 0");
     write_okay(ADDR_IRQ_ENABLE, 32'h0, 4'b0001);
     read_okay(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE with strobe 0");
 
@@ -1691,7 +1807,7 @@
     read_okay(ADDR_WINDOW_CYCLES, 32'h0, "WINDOW_CYCLES after a write");
     write_okay(ADDR_REPORT0, 32'hFFFF_FFFF, 4'hF);
     read_okay(ADDR_REPORT0, 32'h0, "REPORT0 after a write");
-    write_okay(ADDR_STATUS, 32'hFFFF_FFF8, 4'hF);
+    write_okay(ADDR_STATUS, 32'hFFFF_FFF0, 4'hF);
     read_okay(ADDR_STATUS, 32'h0, "STATUS after writing its read-only bits");
     write_okay(16'h0040, 32'hFFFF_FFFF, 4'hF);
     read_okay(16'h0040, 32'h0, "unmapped 0x0040");
@@ -1792,17 +1908,28 @@
     $display("[%0t] checks while running done (%0d PRB beats taken)", $time, prb_taken);
   endtask
 
-  // REGISTER RUN: interrupt checks on the last report, left pending
+  // REGISTER RUN: interrupt checks on the last report, which does not detect and is left pending
   task automatic interrupt_checks();
     logic [31:0] value;
     logic [1:0] resp;
     bit ok;
+    service_on = 1'b0;
+    while (service_busy)
+      @(negedge clk);
+    if (snapshot_armed)
+      check_snapshot_words(ok);
     wait_cycles(2 * IRQ_DELAY);
     reg_read(ADDR_STATUS, value, resp, ok);
     if (value[0] !== 1'b1)
       fail($sformatf("STATUS.REPORT_DONE clear after the last report (STATUS 0x%08h)", value));
-    if (irq !== 1'b1)
-      fail("irq low with REPORT_DONE set and enabled");
+    if (last_loaded_report[RPT_DETECTED] !== 1'b0)
+      fail("the last report of the register run has detected = 1, the checks below need one without detection");
+    if (value[3] !== 1'b0)
+      fail($sformatf("STATUS.DETECTED set after a report with detected = 0 (STATUS 0x%08h)", value));
+    if (irq !== 1'b0)
+      fail("irq high with IRQ_ENABLE = 0x8 after a report with detected = 0");
+    if (!detected_clear_checked)
+      fail("no interrupt for the report with detected = 1 under IRQ_ENABLE = 0x8, so DETECTED was not cleared by the service");
     write_okay(ADDR_IRQ_ENABLE, 32'h0, 4'hF);
     wait_cycles(IRQ_DELAY);
     if (irq !== 1'b0)
@@ -1942,6 +2069,281 @@
       fail("evalstop: a report was loaded after the stop");
   endtask
 
+  // DELAYS RUN: a clear of DETECTED in the cycle of its set
+  // With IRQ_ENABLE = 0x8, irq follows DETECTED a fixed number of cycles late. The bench measures
+  // the cycles from a report load to the rise of irq and from the acceptance of a clear to the
+  // fall of irq, then holds the last sample beats of a run and releases them so that a clear,
+  // accepted in a cycle in which the idle slave takes a write, reaches the core clock a chosen
+  // number of cycles before or after the set. Clears one cycle early and one cycle late show
+  // that the aim is exact.
+  localparam int MEET_CALIBRATION_RUN = 2;       // first report with detected = 1
+  localparam int MEET_RUNS = 4;                  // runs 4 to 7 meet a clear
+  localparam int MEET_WAIT_STEPS = 8;
+  localparam longint PRB_SLOT_DROPPED = SLOT_BEATS - longint'(COUNTED_SYMBOLS) * 137;
+
+  longint set_to_irq;                            // report load to the rise of irq
+  longint clear_to_irq;                          // acceptance of a clear to the fall of irq
+
+  // One window and one slot per run after the alignment slot
+  function automatic longint window_end(input int run);
+    longint beats;
+    beats = 0;
+    for (int i = 0; i < run; i++)
+      beats += stated_beats[{"win ", smp_files[i]}];
+    return beats;
+  endfunction
+
+  function automatic longint prb_share_end(input int run);
+    longint beats;
+    beats = 0;
+    for (int i = 0; i <= run; i++)
+      beats += stated_beats[{"prb ", prb_files[i]}];
+    return beats - PRB_SLOT_DROPPED;
+  endfunction
+
+  function automatic longint load_after(input longint smp_tick, input longint prb_tick);
+    longint start;
+    start = smp_tick + SMP_DRAIN_CYCLES;
+    if (prb_tick + PRB_DRAIN_CYCLES > start)
+      start = prb_tick + PRB_DRAIN_CYCLES;
+    return start + EVAL_CYCLES;
+  endfunction
+
+  // An AXI4-Lite drive point at which both write channels of the idle slave are ready
+  task automatic wait_write_slot(output bit found);
+    found = 1'b0;
+    for (int step = 0; step < MEET_WAIT_STEPS && !found; step++) begin
+      axil_step();
+      found = s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
+    end
+  endtask
+
+  task automatic measure_set(input int run, input int rises_before, output bit ok);
+    while (!(loads_total >= run))
+      @(negedge clk);
+    wait_cycles(2 * IRQ_DELAY);
+    ok = irq_rises == rises_before + 1 && irq === 1'b1;
+    if (!ok) begin
+      fail($sformatf("report %0d has detected = 1, but irq did not rise with IRQ_ENABLE = 0x8 (%0d rises)", run,
+                     irq_rises - rises_before));
+      return;
+    end
+    if (run == MEET_CALIBRATION_RUN) begin
+      set_to_irq = irq_rise_tick - load_tick;
+    end else if (irq_rise_tick - load_tick != set_to_irq) begin
+      fail($sformatf("report %0d: irq rose %0d cycles after the load, report %0d %0d cycles after it", run,
+                     irq_rise_tick - load_tick, MEET_CALIBRATION_RUN, set_to_irq));
+      ok = 1'b0;
+    end
+  endtask
+
+  task automatic measure_clear(output bit ok);
+    int falls_before;
+    wait_write_slot(ok);
+    if (!ok) begin
+      fail("no cycle in which the idle slave takes a write on both channels");
+      return;
+    end
+    falls_before = irq_falls;
+    reg_write_timed(ADDR_STATUS, 32'h8, 4'b0001, 0, 0, 1'b1, ok);
+    wait_cycles(2 * IRQ_DELAY);
+    ok = irq_falls == falls_before + 1 && irq === 1'b0 && aw_accept_tick == w_accept_tick;
+    if (!ok) begin
+      fail($sformatf("a write of 1 to DETECTED did not make irq fall with IRQ_ENABLE = 0x8 (%0d falls, irq %b)",
+                     irq_falls - falls_before, irq));
+      return;
+    end
+    clear_to_irq = irq_fall_tick - w_accept_tick;
+  endtask
+
+  // OFFSET is the cycle in which the clear reaches the core clock, counted from the set
+  task automatic clear_at_set(input int run, input longint offset, output bit ok);
+    longint smp_end;
+    longint prb_end;
+    longint drive_tick;
+    bit ready_now;
+    longint release_tick;
+    longint load_expected;
+    longint aim;
+    longint set_seen;
+    longint distance;
+    bit detected_before;
+    int rises_before;
+    int falls_before;
+    int rises;
+    int falls;
+    logic [31:0] value;
+    logic [1:0] resp;
+    string what;
+    ok = 1'b0;
+    if (errors != 0)
+      return;
+    smp_end = window_end(run);
+    prb_end = prb_share_end(run);
+    smp_pause_at = smp_end - 2;
+    while (!(smp_taken == smp_end - 2 && prb_taken >= prb_end && !axil_write_busy && !axil_read_busy))
+      @(negedge clk);
+
+    // the idle write readies rise in every second AXI4-Lite cycle
+    axil_step();
+    if (s_axil_awready !== s_axil_wready) begin
+      fail("the idle slave's write readies differ");
+      smp_pause_at = -1;
+      return;
+    end
+    drive_tick = tick;
+    ready_now = s_axil_awready === 1'b1;
+
+    // The last beat must be taken in a cycle for which the aimed clear falls on a cycle in which
+    // the slave takes a write. The beat before it is held and sent one cycle ahead, and the last
+    // beat follows at once. A held last beat would go only in every second cycle.
+    release_tick = tick + 8;
+    for (int step = 0; step < 4; step++) begin
+      load_expected = load_after(release_tick, prb_last_xfer_tick);
+      aim = load_expected + set_to_irq - clear_to_irq + offset;
+      distance = aim - 1 - drive_tick;
+      if (distance % 2 == 0 && ((distance / 2) % 2 == 0) == ready_now)
+        break;
+      release_tick++;
+    end
+    smp_release_at = release_tick - 1;
+    while (!(tick >= release_tick + 1))
+      @(negedge clk);
+    smp_release_at = -1;
+    smp_pause_at = -1;
+    if (smp_taken < smp_end || smp_last_xfer_tick != release_tick) begin
+      fail($sformatf("run %0d: the last sample beat was taken in cycle %0d, not %0d, so the clear cannot reach the core clock %0d cycles from the set",
+                     run, smp_last_xfer_tick, release_tick, offset));
+      return;
+    end
+
+    // clear DETECTED at the aimed cycle
+    detected_before = det_pending;
+    irq_unsure_until = FOREVER;
+    while (!(tick >= aim - 1))
+      @(negedge clk);
+    if (tick != aim - 1 || axil_clk !== 1'b0 || s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1) begin
+      fail($sformatf("run %0d: the clear cannot be offered for cycle %0d (readies %b %b)", run, aim, s_axil_awready,
+                     s_axil_wready));
+      irq_unsure_until = tick + IRQ_DELAY;
+      return;
+    end
+    rises_before = irq_rises;
+    falls_before = irq_falls;
+    axil_write(ADDR_STATUS, 32'h8, 4'b0001, 0, 0, 1'b1, resp, ok);
+    if (!ok || resp !== RESP_OKAY || aw_accept_tick != aim || w_accept_tick != aim)
+      fail($sformatf("run %0d: clear taken in cycles %0d and %0d with response %b, aimed at %0d", run, aw_accept_tick,
+                     w_accept_tick, resp, aim));
+    while (!(loads_total >= run && tick >= load_expected + set_to_irq + offset + 2 * IRQ_DELAY))
+      @(negedge clk);
+    if (load_tick != load_expected)
+      fail($sformatf("run %0d: report loaded in cycle %0d, expected %0d", run, load_tick, load_expected));
+    set_seen = load_tick + set_to_irq;
+    rises = irq_rises - rises_before;
+    falls = irq_falls - falls_before;
+    what = $sformatf("run %0d, clear of DETECTED %0d cycles from its set, DETECTED %0d before", run, offset, detected_before);
+    $display("[%0t] %s: irq rose %0d and fell %0d times", $time, what, rises, falls);
+
+    // irq shows the order in which the clear and the set took effect
+    if (offset < 0 && !(falls == 1 && rises == 1 && irq_fall_tick == set_seen + offset && irq_rise_tick == set_seen))
+      fail($sformatf("%s: irq should fall in cycle %0d and rise at the set", what, offset));
+    if (offset == 0 && detected_before && !(falls == 0 && rises == 0 && irq === 1'b1))
+      fail($sformatf("%s: the clear won over the set in the same cycle, irq fell %0d cycles from the set", what,
+                     irq_fall_tick - set_seen));
+    if (offset == 0 && !detected_before && !(falls == 0 && rises == 1 && irq_rise_tick == set_seen))
+      fail($sformatf("%s: the clear won over the set in the same cycle, irq did not rise", what));
+    if (offset > 0 && !(falls == 1 && rises == 0 && irq_fall_tick == set_seen + offset))
+      fail($sformatf("%s: irq should fall in cycle %0d and stay low", what, offset));
+    det_pending = offset <= 0;
+    irq_unsure_until = tick;
+    reg_read(ADDR_STATUS, value, resp, ok);
+    if (ok && value[3] !== det_pending)
+      fail($sformatf("%s: STATUS 0x%08h, DETECTED expected %0d", what, value, det_pending));
+  endtask
+
+  task automatic clears_meet_sets();
+    bit ok;
+    int rises_before;
+    service_on = 1'b0;
+    rises_before = irq_rises;
+    measure_set(MEET_CALIBRATION_RUN, rises_before, ok);
+    if (ok)
+      measure_clear(ok);
+    if (ok) begin
+      rises_before = irq_rises;
+      measure_set(MEET_CALIBRATION_RUN + 1, rises_before, ok);
+    end
+    if (ok) begin
+      $display("[%0t] irq rises %0d cycles after a report load and falls %0d cycles after a clear is taken", $time,
+               set_to_irq, clear_to_irq);
+      clear_at_set(MEET_RUNS, -1, ok);
+      clear_at_set(MEET_RUNS + 1, 0, ok);
+      clear_at_set(MEET_RUNS + 2, 1, ok);
+      clear_at_set(MEET_RUNS + 3, 0, ok);
+    end
+    smp_pause_at = -1;
+    service_on = 1'b1;
+  endtask
+
+  // RESET RUN: resets around the load of the last report, which has detected = 1
+  // The core clock domain enters reset 2 cycles after rst_n falls. rst_n falls 3 and 2 cycles
+  // before the load, so that the reset reaches the core clock in the cycle before the set and in
+  // the cycle of the set, and the report is lost. The window and slot of the run are then sent
+  // again, which gives the same report because the run number restarts at reset. The last
+  // reset has rst_n fall 1 cycle after the load, once the sink has taken the report.
+  localparam int AROUND_RESETS = 3;
+  localparam longint around_offsets[AROUND_RESETS] = '{-3, -2, 1};
+
+  task automatic resets_around_set();
+    string window;
+    string slot;
+    longint smp_end;
+    longint prb_end;
+    longint load_expected;
+    int loads_before;
+    int sink_before;
+    string what;
+    window = smp_files[smp_files.size() - 1];
+    slot = prb_files[prb_files.size() - 1];
+    smp_end = window_end(smp_files.size());
+    prb_end = prb_share_end(prb_files.size() - 1);
+    if (rpt_expected.size() != 1 || !rpt_expected[0][RPT_DETECTED])
+      fail("resets around a set need a last report with detected = 1");
+    for (int n = 0; n < AROUND_RESETS; n++) begin
+      while (!(smp_taken >= smp_end && prb_taken >= prb_end))
+        @(negedge clk);
+      load_expected = load_after(smp_last_xfer_tick, prb_last_xfer_tick);
+      what = $sformatf("reset seen %0d cycles from the load of a report with detected = 1", around_offsets[n]);
+      sink_before = sink_mode;
+      if (around_offsets[n] < 0) begin
+        smp_files.push_back(window);
+        prb_files.push_back(slot);
+        smp_end += stated_beats[{"win ", window}];
+        prb_end += stated_beats[{"prb ", slot}];
+      end else begin
+        sink_mode = SINK_READY;
+      end
+      loads_before = loads_total;
+      while (!(tick >= load_expected + around_offsets[n] - 2))
+        @(negedge clk);
+      reset_aimed = 1'b1;
+      apply_reset(1'b1, RESET_CYCLES);
+      reset_aimed = 1'b0;
+      sink_mode = sink_before;
+      if (reset_tick + 1 != load_expected + around_offsets[n])
+        fail($sformatf("%s: rst_n fell in cycle %0d, aimed at %0d", what, reset_tick + 1, load_expected + around_offsets[n]));
+      if (around_offsets[n] > 0 && (loads_total != loads_before + 1 || rpt_taken != rpt_total))
+        fail($sformatf("%s: the report was not loaded and taken before the reset", what));
+      start_run(1'b1);
+      smp_pause_at = -1;
+      prb_pause_at = -1;
+      wait_cycles(2 * IRQ_DELAY);
+      if (irq !== 1'b0)
+        fail($sformatf("%s: irq high with IRQ_ENABLE = 0x%01h after reset", what, irq_enable_value));
+      $display("[%0t] %s: STATUS and IRQ_ENABLE read 0 after it, irq low", $time, what);
+    end
+  endtask
+
   // RESET SWEEP: the minimum reset asserted in every clk cycle of an AXI4-Lite transfer
   // between the clocks, from the cycle the request is offered until a few cycles after its
   // response has been taken
@@ -1978,7 +2380,7 @@
     write_okay(ADDR_ACC_SLOTS, {24'h0, 8'(next_random(random_control) | 1)}, 4'hF);
     write_okay(ADDR_METRIC_THRESHOLD, next_random(random_control) | 1, 4'hF);
     write_okay(ADDR_POWER_THRESHOLD, next_random(random_control) | 1, 4'hF);
-    write_okay(ADDR_IRQ_ENABLE, {29'h0, 3'(next_random(random_control) | 1)}, 4'hF);
+    write_okay(ADDR_IRQ_ENABLE, {28'h0, 4'(next_random(random_control) | 1)}, 4'hF);
     if (kind == SWEEP_STATUS)
       write_okay(ADDR_CTRL, 32'h1, 4'hF);
   endtask
@@ -2121,7 +2523,7 @@
       end
       default: begin
         addr = ADDR_IRQ_ENABLE;
-        mask = 32'h7;
+        mask = 32'hF;
       end
     endcase
     value = next_random(random_control);
@@ -2258,6 +2660,7 @@
     last_progress_tick = 0;
     in_reset = 1'b1;
     reset_seen = 1'b0;
+    readies_defined = 1'b0;
     reset_tick = 0;
     quiet_latency = 0;
     reset_low_ticks = 0;
@@ -2265,10 +2668,19 @@
     sources_on = 1'b0;
     ctrl_state = CTRL_STOPPED;
     ctrl_stopped_tick = 0;
-    ie_shadow = 3'b000;
+    ie_shadow = 4'b0000;
     rd_pending = 1'b0;
+    det_pending = 1'b0;
     irq_unsure_until = 0;
     irq_history = '0;
+    irq_low_reported = 1'b0;
+    irq_level = 1'b0;
+    irq_rises = 0;
+    irq_falls = 0;
+    irq_rise_tick = 0;
+    irq_fall_tick = 0;
+    reset_aimed = 1'b0;
+    detected_clear_checked = 1'b0;
     loads_total = 0;
     loads_since_reset = 0;
     last_loaded_report = '0;
@@ -2309,6 +2721,7 @@
     smp_exhausted = 1'b0;
     smp_taken = 0;
     smp_pause_at = -1;
+    smp_release_at = -1;
     smp_last_xfer_tick = 0;
     window_open = 1'b0;
     window_long = 1'b0;
@@ -2364,6 +2777,8 @@
     b_count = 0;
     ar_count = 0;
     r_count = 0;
+    aw_accept_tick = 0;
+    w_accept_tick = 0;
 
     // options
     if (!$value$plusargs("test=%s", test_name))
@@ -2384,11 +2799,13 @@
     axil_random_ready = 1'b0;
     axil_apart = 1'b0;
     frame_possible = 1'b0;
-    irq_enable_value = 3'b001;
+    irq_enable_value = 4'b1001;
     meet_mode = test_name == "delays";
     case (test_name)
-      "workload", "delays", "long_prefix", "stop", "saturation": begin
+      "workload", "long_prefix", "stop", "saturation": begin
       end
+      "delays":
+        irq_enable_value = 4'b1000;
       "prb_ahead":
         prb_ahead = 1'b1;
       "prb_behind":
@@ -2400,6 +2817,7 @@
       "axil": begin
         sink_mode = SINK_RANDOM;
         sink_hold = 1'b1;
+        irq_enable_value = 4'b1000;
       end
       "prb_gaps": begin
         smp_gaps = 1'b1;
@@ -2407,7 +2825,7 @@
       end
       "framing": begin
         frame_possible = 1'b1;
-        irq_enable_value = 3'b111;
+        irq_enable_value = 4'b1111;
       end
       "reset": begin
         smp_gaps = 1'b1;
@@ -2467,6 +2885,11 @@
               restart_while_report_waits();
             join_none
           end
+          if (test_name == "delays" && i == 0) begin
+            fork
+              clears_meet_sets();
+            join_none
+          end
         end
         EVENT_RESET: begin
           wait_for_counts(event_a[i], event_b[i], "reset");
@@ -2504,6 +2927,9 @@
       endcase
     end
 
+    if (test_name == "reset")
+      resets_around_set();
+
     // every report, then a quiet time in which no other report may come
     wait_for_reports(rpt_total);
     if (test_name == "axil")
