--- a/tb/rim_tb.sv
+++ b/tb/rim_tb.sv
@@ -162,8 +162,10 @@
 
   // RUN OPTIONS
   string test_name;
+  string scenario_name;                          // scenario file, the test's own unless the test names another
   int unsigned seed;
   real period_ns;
+  bit sources_hold;                              // the sources and the sink go on while rst_n is low
   bit smp_gaps;                                  // random gaps in the sample stream
   bit prb_gaps;                                  // random gaps of 0 to 3 cycles in the PRB stream
   bit prb_ahead;                                 // samples of a run wait for the PRB share
@@ -352,7 +354,7 @@
     logic [31:0] ha;
     logic [31:0] hb;
     logic [31:0] hc;
-    scenario_path = {"tests/cases/", test_name, ".txt"};
+    scenario_path = {"tests/cases/", scenario_name, ".txt"};
     fd = $fopen(scenario_path, "r");
     if (fd == 0) begin
       fail($sformatf("scenario file %s cannot be opened", scenario_path));
@@ -1093,6 +1095,33 @@
   longint prb_ready_tick;
   logic p_rvalid;
 
+  // TRANSFERS IN RESET
+  // rst_n passes a pin register and the core clock domain's reset register, so the core clock
+  // domain is in reset in every cycle in which rst_n was low 2 cycles before. The AXI4-Lite
+  // domain's reset register takes the core one at each rising edge of axil_clk, so the AXI4-Lite
+  // cycle that ends in the cycle counted here is in reset when rst_n was low 4 cycles before. No
+  // port takes a transfer in a cycle in which the logic behind it is in reset, the first included.
+  localparam int OFFER_SMP = 0;
+  localparam int OFFER_PRB = 1;
+  localparam int OFFER_AR = 2;
+  localparam int OFFER_AW = 3;
+  localparam int OFFER_W = 4;
+  localparam int OFFER_PORTS = 5;
+  logic [3:0] rst_n_history;                     // rst_n in the last four cycles, the last in bit 0
+  longint core_reset_cycles;                     // cycles of the core clock domain's reset so far
+  longint axil_reset_cycles;                     // AXI4-Lite cycles of that domain's reset so far
+  int reset_offers[OFFER_PORTS];                 // resets in whose first cycle the port's source offered
+
+  function automatic string offer_name(input int port);
+    case (port)
+      OFFER_SMP: return "sample";
+      OFFER_PRB: return "PRB";
+      OFFER_AR: return "AR";
+      OFFER_AW: return "AW";
+      default: return "W";
+    endcase
+  endfunction
+
   function automatic bit outputs_quiet();
     return s_smp_tready === 1'b0 && s_prb_tready === 1'b0 && m_rpt_tvalid === 1'b0 && irq === 1'b0 &&
            s_axil_awready === 1'b0 && s_axil_wready === 1'b0 && s_axil_bvalid === 1'b0 &&
@@ -1126,6 +1155,45 @@
         check_quiet($sformatf("cycle %0d after reset", release_ticks));
     end
 
+    // TRANSFERS IN RESET
+    if (!rst_n_history[1]) begin
+      core_reset_cycles++;
+      if (s_smp_tvalid && s_smp_tready === 1'b1)
+        fail($sformatf("sample beat taken in cycle %0d of the core clock domain's reset", core_reset_cycles));
+      if (s_prb_tvalid && s_prb_tready === 1'b1)
+        fail($sformatf("PRB beat taken in cycle %0d of the core clock domain's reset", core_reset_cycles));
+      if (core_reset_cycles == 1) begin
+        if (s_smp_tvalid)
+          reset_offers[OFFER_SMP]++;
+        if (s_prb_tvalid)
+          reset_offers[OFFER_PRB]++;
+      end
+    end else begin
+      core_reset_cycles = 0;
+    end
+    if (axil_clk === 1'b0) begin
+      if (!rst_n_history[3]) begin
+        axil_reset_cycles++;
+        if (s_axil_arvalid && s_axil_arready === 1'b1)
+          fail($sformatf("AR taken in cycle %0d of the AXI4-Lite domain's reset", axil_reset_cycles));
+        if (s_axil_awvalid && s_axil_awready === 1'b1)
+          fail($sformatf("AW taken in cycle %0d of the AXI4-Lite domain's reset", axil_reset_cycles));
+        if (s_axil_wvalid && s_axil_wready === 1'b1)
+          fail($sformatf("W taken in cycle %0d of the AXI4-Lite domain's reset", axil_reset_cycles));
+        if (axil_reset_cycles == 1) begin
+          if (s_axil_arvalid)
+            reset_offers[OFFER_AR]++;
+          if (s_axil_awvalid)
+            reset_offers[OFFER_AW]++;
+          if (s_axil_wvalid)
+            reset_offers[OFFER_W]++;
+        end
+      end else begin
+        axil_reset_cycles = 0;
+      end
+    end
+    rst_n_history = {rst_n_history[2:0], rst_n === 1'b1};
+
     // UNKNOWN CONTROL OUTPUTS
     if (rst_n && reset_seen && release_ticks > RESET_QUIET) begin
       if ($isunknown({s_smp_tready, s_prb_tready, m_rpt_tvalid, irq}))
@@ -1601,10 +1669,11 @@
   endtask
 
   // The master drops every AXI4-Lite request when reset is asserted, and the shadow state
-  // takes the reset values.
+  // takes the reset values. The stream sources and the report sink stop for the reset unless
+  // sources_hold is set.
   function automatic void enter_reset();
     rst_n = 1'b0;
-    in_reset = 1'b1;
+    in_reset = !sources_hold;
     reset_seen = 1'b1;
     reset_tick = tick;
     s_axil_awvalid = 1'b0;
@@ -2127,10 +2196,11 @@
   // fall of irq, then holds the last sample beats of a run and releases them so that a clear,
   // accepted in a cycle in which the idle slave takes a write, reaches the core clock a chosen
   // number of cycles before or after the set. Clears one cycle early and one cycle late show
-  // that the aim is exact.
+  // that the aim is exact. The idle slave's write readies are low, and a write offered with AW and W
+  // together is taken in the next AXI4-Lite cycle, WRITE_TAKE_CYCLES clk cycles after the offer.
   localparam int MEET_CALIBRATION_RUN = 2;       // first report with detected = 1
   localparam int MEET_RUNS = 4;                  // runs 4 to 7 meet a clear
-  localparam int MEET_WAIT_STEPS = 8;
+  localparam longint WRITE_TAKE_CYCLES = 2;
   localparam longint PRB_SLOT_DROPPED = SLOT_BEATS - longint'(COUNTED_SYMBOLS) * 137;
 
   longint set_to_irq;                            // report load to the rise of irq
@@ -2161,13 +2231,11 @@
     return start + EVAL_CYCLES;
   endfunction
 
-  // An AXI4-Lite drive point at which both write channels of the idle slave are ready
+  // An AXI4-Lite drive point at which the idle slave's write readies are both low, as they are
+  // while no write is offered
   task automatic wait_write_slot(output bit found);
-    found = 1'b0;
-    for (int step = 0; step < MEET_WAIT_STEPS && !found; step++) begin
-      axil_step();
-      found = s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
-    end
+    axil_step();
+    found = s_axil_awready === 1'b0 && s_axil_wready === 1'b0;
   endtask
 
   task automatic measure_set(input int run, input int rises_before, output bit ok);
@@ -2191,15 +2259,24 @@
 
   task automatic measure_clear(output bit ok);
     int falls_before;
+    longint offer_tick;
     wait_write_slot(ok);
     if (!ok) begin
-      fail("no cycle in which the idle slave takes a write on both channels");
+      fail($sformatf("the idle slave's write readies are not low (AWREADY %b, WREADY %b)", s_axil_awready,
+                     s_axil_wready));
       return;
     end
+    offer_tick = tick + 1;
     falls_before = irq_falls;
     reg_write_timed(ADDR_STATUS, 32'h8, 4'b0001, 0, 0, 1'b1, ok);
     wait_cycles(2 * IRQ_DELAY);
-    ok = irq_falls == falls_before + 1 && irq === 1'b0 && aw_accept_tick == w_accept_tick;
+    if (aw_accept_tick != offer_tick + WRITE_TAKE_CYCLES || w_accept_tick != offer_tick + WRITE_TAKE_CYCLES) begin
+      fail($sformatf("a write offered with AW and W together in cycle %0d was taken in cycles %0d and %0d, not in the next AXI4-Lite cycle (%0d)",
+                     offer_tick, aw_accept_tick, w_accept_tick, offer_tick + WRITE_TAKE_CYCLES));
+      ok = 1'b0;
+      return;
+    end
+    ok = irq_falls == falls_before + 1 && irq === 1'b0;
     if (!ok) begin
       fail($sformatf("a write of 1 to DETECTED did not make irq fall with IRQ_ENABLE = 0x8 (%0d falls, irq %b)",
                      irq_falls - falls_before, irq));
@@ -2213,7 +2290,6 @@
     longint smp_end;
     longint prb_end;
     longint drive_tick;
-    bit ready_now;
     longint release_tick;
     longint load_expected;
     longint aim;
@@ -2236,25 +2312,26 @@
     while (!(smp_taken == smp_end - 2 && prb_taken >= prb_end && !axil_write_busy && !axil_read_busy))
       @(negedge clk);
 
-    // the idle write readies rise in every second AXI4-Lite cycle
+    // the idle write readies are low
     axil_step();
-    if (s_axil_awready !== s_axil_wready) begin
-      fail("the idle slave's write readies differ");
+    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0) begin
+      fail($sformatf("the idle slave's write readies are not low (AWREADY %b, WREADY %b)", s_axil_awready,
+                     s_axil_wready));
       smp_pause_at = -1;
       return;
     end
     drive_tick = tick;
-    ready_now = s_axil_awready === 1'b1;
 
     // The last beat must be taken in a cycle for which the aimed clear falls on a cycle in which
-    // the slave takes a write. The beat before it is held and sent one cycle ahead, and the last
-    // beat follows at once. A held last beat would go only in every second cycle.
+    // the slave can take a write, one AXI4-Lite cycle after a drive point. The beat before it is
+    // held and sent one cycle ahead, and the last beat follows at once. A held last beat would go
+    // only in every second cycle.
     release_tick = tick + 8;
     for (int step = 0; step < 4; step++) begin
       load_expected = load_after(release_tick, prb_last_xfer_tick);
       aim = load_expected + set_to_irq - clear_to_irq + offset;
       distance = aim - 1 - drive_tick;
-      if (distance % 2 == 0 && ((distance / 2) % 2 == 0) == ready_now)
+      if (distance % 2 == 0)
         break;
       release_tick++;
     end
@@ -2272,9 +2349,9 @@
     // clear DETECTED at the aimed cycle
     detected_before = det_pending;
     irq_unsure_until = FOREVER;
-    while (!(tick >= aim - 1))
+    while (!(tick >= aim - 1 - WRITE_TAKE_CYCLES))
       @(negedge clk);
-    if (tick != aim - 1 || axil_clk !== 1'b0 || s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1) begin
+    if (tick != aim - 1 - WRITE_TAKE_CYCLES || axil_clk !== 1'b0 || s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0) begin
       fail($sformatf("run %0d: the clear cannot be offered for cycle %0d (readies %b %b)", run, aim, s_axil_awready,
                      s_axil_wready));
       irq_unsure_until = tick + IRQ_DELAY;
@@ -2443,8 +2520,10 @@
       write_okay(ADDR_CTRL, 32'h1, 4'hF);
   endtask
 
-  // One request, offered at an AXI4-Lite drive point at which the idle slave's address ready,
-  // which is high in every second cycle, equals ready_phase. With an offset of 0 or more the
+  // One request. A read is offered at an AXI4-Lite drive point at which the idle slave's address
+  // ready, which is high in every second cycle, equals ready_phase. A write is offered with AW and W
+  // together at a drive point of the idle slave, whose write readies are low until both are offered
+  // and rise in the next AXI4-Lite cycle, so its timing has no phase. With an offset of 0 or more the
   // reset is asserted that many clk cycles after the offer, and the task returns in the first
   // cycle after the reset. Responses are counted until then, also one taken while rst_n is low
   // and the AXI4-Lite domain has not yet seen the reset.
@@ -2478,13 +2557,20 @@
     axil_read_busy = 1'b1;
     if (kind == SWEEP_START)
       ctrl_state = CTRL_CHANGING;
-    for (int step = 0; step < 4; step++) begin
+    if (is_read) begin
+      for (int step = 0; step < 4; step++) begin
+        axil_step();
+        if (s_axil_arready === ready_phase)
+          break;
+      end
+      if (s_axil_arready !== ready_phase)
+        fail($sformatf("%s: the idle slave's address ready never was %b", sweep_name(kind), ready_phase));
+    end else begin
       axil_step();
-      if ((is_read ? s_axil_arready : s_axil_awready) === ready_phase)
-        break;
+      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0)
+        fail($sformatf("%s: the idle slave's write readies are not low (AWREADY %b, WREADY %b)", sweep_name(kind),
+                       s_axil_awready, s_axil_wready));
     end
-    if ((is_read ? s_axil_arready : s_axil_awready) !== ready_phase)
-      fail($sformatf("%s: the idle slave's address ready never was %b", sweep_name(kind), ready_phase));
     offer_tick = tick;
     reset_at = offset >= 0 ? offer_tick + offset : FOREVER;
     forever begin
@@ -2640,7 +2726,7 @@
     quiet_latency = 0;
     bin_word = 32'h0;
     for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
-      for (int phase = 1; phase >= 0; phase--) begin
+      for (int phase = kind >= SWEEP_STATUS ? 1 : 0; phase >= 0; phase--) begin
         sweep_setup(kind);
         write_value = kind == SWEEP_START ? 32'h1 : {24'h0, 8'(next_random(random_control))};
         sweep_transfer(kind, -1, 1'(phase), write_value, 1'b1, length, outcome, data, resp);
@@ -2863,6 +2949,512 @@
                        tick + 2 * LONG_WINDOW_BEATS * BEAT_CYCLES + 2 * EVAL_CYCLES, 32'h1);
   endtask
 
+  // RESET CUT RUN: a write cut by a reset between its halves
+  // The master offers one half of a METRIC_THRESHOLD write alone. rst_n falls LAG clk cycles after
+  // the AXI4-Lite drive point that follows the slave's taking that half or, if the slave does not
+  // take it alone, after CUT_HOLD AXI4-Lite cycles, and stays low for the minimum reset. The other
+  // half rises OFFSET AXI4-Lite drive points after rst_n falls. Each half stays offered until the
+  // slave takes it. Then a POWER_THRESHOLD write is offered with AW and W together, and both
+  // registers are read. The bench expects what the handshakes that it saw call for. A write of
+  // which a half was taken before rst_n rose is cut: it has no effect after the reset, so its
+  // register reads 0, and the master drops its response. A write of which no half was taken before
+  // is a new transfer after the reset and lands with its data. Every write that the master does
+  // not drop is answered once, after its own W.
+  localparam int CUT_OFFSETS = 7;                // the second half 1 to 7 drive points after rst_n falls
+  localparam int CUT_HOLD = 3;                   // AXI4-Lite cycles with the first half alone before rst_n falls
+  localparam int CUT_SETTLE = 16;                // AXI4-Lite cycles in which a late or a second response would come
+  localparam int CUT_LIMIT = 64;                 // AXI4-Lite cycles within which a half is taken or a write answered
+
+  localparam int CUT_BEFORE = 0;                 // until rst_n rises
+  localparam int CUT_REST = 1;                   // the cut write's halves not taken before
+  localparam int CUT_QUIET = 2;                  // its response, or one that the master drops
+  localparam int CUT_NEXT = 3;                   // the POWER_THRESHOLD write
+  localparam int CUT_NEXT_QUIET = 4;             // no second response
+  localparam int CUT_DONE = 5;
+
+  int cut_cases;
+  int cut_dropped;                               // cases with a half taken before rst_n rose
+
+  task automatic reset_cut_case(input bit w_first, input int offset, input int lag);
+    string what;
+    logic [31:0] cut_data;
+    logic [31:0] next_data;
+    int stage;
+    int x_stage;                                 // stage in which the last handshakes were offered
+    int points;                                  // AXI4-Lite drive points in the stage
+    int since_fall;                              // AXI4-Lite drive points since rst_n fell
+    longint fall_at;
+    longint rise_at;
+    bit fell;
+    bit aborted;
+    bit aw_on;
+    bit w_on;
+    bit aw_x;
+    bit w_x;
+    bit b_x;
+    logic [1:0] b_resp;
+    bit cut_aw;                                  // the cut write's halves taken
+    bit cut_w;
+    bit cut;                                     // a half of it taken before rst_n rose
+    bit next_aw;
+    bit next_w;
+    int cut_responses;
+    int next_responses;
+    if (w_first)
+      what = $sformatf("reset cut, W first, AW %0d drive points after rst_n fell, rst_n %0d cycles after the drive point",
+                       offset, lag);
+    else
+      what = $sformatf("reset cut, AW first, W %0d drive points after rst_n fell, rst_n %0d cycles after the drive point",
+                       offset, lag);
+    cut_data = {16'h1111, 16'(next_random(random_control))};
+    next_data = {16'h2222, 16'(next_random(random_control))};
+
+    // each case starts from a reset, so that a slave left holding a half by the case before does not
+    // carry it into this one; then both registers hold values that the reset must clear
+    apply_reset(1'b0, RESET_CYCLES);
+    write_okay(ADDR_METRIC_THRESHOLD, ~cut_data, 4'hF);
+    write_okay(ADDR_POWER_THRESHOLD, ~next_data, 4'hF);
+    while (axil_write_busy || axil_read_busy)
+      axil_step();
+    axil_write_busy = 1'b1;
+    axil_read_busy = 1'b1;
+    s_axil_bready = 1'b1;
+    s_axil_awaddr = ADDR_METRIC_THRESHOLD;
+    s_axil_wdata = cut_data;
+    s_axil_wstrb = 4'hF;
+    aw_on = !w_first;
+    w_on = w_first;
+    stage = CUT_BEFORE;
+    x_stage = CUT_BEFORE;
+    points = 0;
+    since_fall = 0;
+    fall_at = FOREVER;
+    rise_at = FOREVER;
+    fell = 1'b0;
+    aborted = 1'b0;
+    aw_x = 1'b0;
+    w_x = 1'b0;
+    b_x = 1'b0;
+    b_resp = 2'b11;
+    cut_aw = 1'b0;
+    cut_w = 1'b0;
+    cut = 1'b0;
+    next_aw = 1'b0;
+    next_w = 1'b0;
+    cut_responses = 0;
+    next_responses = 0;
+    axil_step();
+    while (stage != CUT_DONE) begin
+      if (axil_clk === 1'b0) begin
+        // the handshakes at the last rising edge of axil_clk
+        if (x_stage == CUT_NEXT) begin
+          next_aw = next_aw | aw_x;
+          next_w = next_w | w_x;
+        end else begin
+          cut_aw = cut_aw | aw_x;
+          cut_w = cut_w | w_x;
+          if ((aw_x || w_x) && x_stage == CUT_BEFORE)
+            cut = 1'b1;
+        end
+        if (aw_x)
+          aw_on = 1'b0;
+        if (w_x)
+          w_on = 1'b0;
+        if (b_x) begin
+          if (b_resp !== RESP_OKAY)
+            fail($sformatf("%s: response %b", what, b_resp));
+          if (x_stage == CUT_NEXT || x_stage == CUT_NEXT_QUIET) begin
+            if (!next_w)
+              fail($sformatf("%s: the POWER_THRESHOLD write was answered before its W was taken", what));
+            next_responses++;
+          end else begin
+            if (!(cut_aw && cut_w))
+              fail($sformatf("%s: a response before both halves of the METRIC_THRESHOLD write were taken (AW %0d, W %0d)",
+                             what, cut_aw, cut_w));
+            cut_responses++;
+          end
+        end
+
+        case (stage)
+          CUT_BEFORE: begin
+            if (fell) begin
+              since_fall++;
+              if (since_fall == offset) begin
+                if (w_first)
+                  aw_on = 1'b1;
+                else
+                  w_on = 1'b1;
+              end
+            end else if (fall_at == FOREVER && ((w_first ? cut_w : cut_aw) || points == CUT_HOLD)) begin
+              fall_at = tick + longint'(lag) - 1;
+            end
+          end
+          CUT_REST: begin
+            if (cut_aw && cut_w) begin
+              stage = CUT_QUIET;
+              points = 0;
+            end else if (points >= CUT_LIMIT) begin
+              fail($sformatf("%s: the METRIC_THRESHOLD write's halves not all taken in %0d AXI4-Lite cycles after the reset (AW %0d, W %0d)",
+                             what, CUT_LIMIT, cut_aw, cut_w));
+              aborted = 1'b1;
+              stage = CUT_DONE;
+            end
+          end
+          CUT_QUIET: begin
+            if (points >= CUT_SETTLE) begin
+              if (!cut && cut_responses != 1)
+                fail($sformatf("%s: the METRIC_THRESHOLD write, a new transfer after the reset, was answered %0d times",
+                               what, cut_responses));
+              if (cut && cut_responses > 1)
+                fail($sformatf("%s: the cut METRIC_THRESHOLD write was answered %0d times", what, cut_responses));
+              stage = CUT_NEXT;
+              points = 0;
+              s_axil_awaddr = ADDR_POWER_THRESHOLD;
+              s_axil_wdata = next_data;
+              aw_on = 1'b1;
+              w_on = 1'b1;
+            end
+          end
+          CUT_NEXT: begin
+            if (next_aw && next_w && next_responses > 0) begin
+              stage = CUT_NEXT_QUIET;
+              points = 0;
+            end else if (points >= CUT_LIMIT) begin
+              fail($sformatf("%s: the POWER_THRESHOLD write was not taken and answered in %0d AXI4-Lite cycles (AW %0d, W %0d, responses %0d)",
+                             what, CUT_LIMIT, next_aw, next_w, next_responses));
+              aborted = 1'b1;
+              stage = CUT_DONE;
+            end
+          end
+          CUT_NEXT_QUIET: begin
+            if (points >= CUT_SETTLE) begin
+              if (next_responses != 1)
+                fail($sformatf("%s: the POWER_THRESHOLD write was answered %0d times", what, next_responses));
+              stage = CUT_DONE;
+            end
+          end
+          default: begin
+          end
+        endcase
+        points++;
+      end
+
+      if (tick == fall_at) begin
+        enter_reset();
+        s_axil_bready = 1'b1;
+        fell = 1'b1;
+        rise_at = tick + RESET_CYCLES;
+      end
+      if (tick == rise_at) begin
+        rst_n = 1'b1;
+        in_reset = 1'b0;
+        stage = CUT_REST;
+        points = 0;
+      end
+
+      s_axil_awvalid = aw_on && stage != CUT_DONE;
+      s_axil_wvalid = w_on && stage != CUT_DONE;
+      if (axil_clk === 1'b0) begin
+        aw_x = s_axil_awvalid && s_axil_awready === 1'b1;
+        w_x = s_axil_wvalid && s_axil_wready === 1'b1;
+        b_x = s_axil_bvalid === 1'b1 && s_axil_bready;
+        b_resp = s_axil_bresp;
+        x_stage = stage;
+      end
+      @(negedge clk);
+    end
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    axil_write_busy = 1'b0;
+    axil_read_busy = 1'b0;
+    if (aborted)
+      return;
+    cut_cases++;
+    if (cut)
+      cut_dropped++;
+    if (cut)
+      $display("[%0t] %s: a half taken before rst_n rose, the write cut", $time, what);
+    else
+      $display("[%0t] %s: no half taken before rst_n rose, the write taken after the reset", $time, what);
+    read_okay(ADDR_POWER_THRESHOLD, next_data, {what, ": POWER_THRESHOLD after the next write"});
+    if (cut)
+      read_okay(ADDR_METRIC_THRESHOLD, 32'h0, {what, ": METRIC_THRESHOLD after its write was cut"});
+    else
+      read_okay(ADDR_METRIC_THRESHOLD, cut_data, {what, ": METRIC_THRESHOLD written after the reset"});
+  endtask
+
+  task automatic reset_cut_run();
+    cut_cases = 0;
+    cut_dropped = 0;
+    for (int offset = 1; offset <= CUT_OFFSETS; offset++)
+      for (int lag = 1; lag <= 2; lag++)
+        for (int w_first = 0; w_first < 2; w_first++)
+          reset_cut_case(1'(w_first), offset, lag);
+    $display("[%0t] reset cut: %0d cases, %0d with a half taken before rst_n rose, %0d taken after the reset", $time,
+             cut_cases, cut_dropped, cut_cases - cut_dropped);
+    if (cut_cases != 4 * CUT_OFFSETS)
+      fail($sformatf("reset cut: %0d of %0d cases ran to their reads", cut_cases, 4 * CUT_OFFSETS));
+  endtask
+
+  // RESET OFFER RUN: resets while the sources offer
+  // The stream sources go on offering while rst_n is low, as sources outside the block's reset do.
+  // The block is reset OFFER_RESETS times in a run while both streams take beats, one clk cycle
+  // later into the run each time, and as often while the AXI4-Lite master offers reads of ID and
+  // writes of METRIC_THRESHOLD back to back, each request offered in the AXI4-Lite cycle after the
+  // last one was taken. The master keeps a request that has not been taken offered across the reset,
+  // and does not wait for the response of one taken before it. The check of transfers in reset sees
+  // each source offer in the first cycle of its domain's reset; the run fails if a port saw that in
+  // fewer than OFFER_MIN resets.
+  localparam int OFFER_RESETS = 8;
+  localparam longint OFFER_RUN_CYCLES = 200;     // cycles of a run before its reset
+  localparam longint OFFER_TRAFFIC_CYCLES = 40;  // cycles of requests before a reset
+  localparam int OFFER_MIN = 4;
+  localparam int OFFER_LIMIT = 64;               // AXI4-Lite cycles within which a request is taken or answered
+
+  task automatic resets_in_run();
+    longint smp_before;
+    longint prb_before;
+    for (int r = 0; r < OFFER_RESETS; r++) begin
+      start_run(r > 0);
+      smp_before = smp_taken;
+      prb_before = prb_taken;
+      wait_cycles(OFFER_RUN_CYCLES + longint'(r));
+      if (smp_taken - smp_before < OFFER_RUN_CYCLES / 2 || prb_taken - prb_before < OFFER_RUN_CYCLES / 8)
+        fail($sformatf("reset offer, run %0d: %0d sample beats and %0d PRB beats taken in the %0d cycles before the reset",
+                       r, smp_taken - smp_before, prb_taken - prb_before, OFFER_RUN_CYCLES + longint'(r)));
+      reset_aimed = 1'b1;
+      apply_reset(1'b1, RESET_CYCLES);
+      reset_aimed = 1'b0;
+    end
+  endtask
+
+  task automatic resets_in_traffic();
+    int resets_done;
+    int epoch;                                   // rst_n falls so far
+    int x_epoch;
+    bit x_low;                                   // the last handshakes came while rst_n was low
+    bit stale;
+    longint fall_at;
+    longint rise_at;
+    longint drain_at;
+    bit draining;
+    bit read_pending;                            // a read offered and not taken
+    bit write_pending;
+    bit aw_taken;
+    bit w_taken;
+    bit ar_x;
+    bit aw_x;
+    bit w_x;
+    bit r_x;
+    bit b_x;
+    logic [31:0] r_data;
+    logic [1:0] r_resp;
+    logic [1:0] b_resp;
+    logic [31:0] write_value;
+    logic [31:0] open_writes[$];                 // data of the writes taken since rst_n rose, not answered
+    logic [31:0] landed;
+    int reads_open;
+    int reads_answered;
+    int writes_answered;
+    int ar_wait;
+    int write_wait;
+    int response_wait;
+    int drain_wait;
+    while (axil_write_busy || axil_read_busy)
+      axil_step();
+    axil_write_busy = 1'b1;
+    axil_read_busy = 1'b1;
+    s_axil_bready = 1'b1;
+    s_axil_rready = 1'b1;
+    s_axil_araddr = ADDR_ID;
+    s_axil_awaddr = ADDR_METRIC_THRESHOLD;
+    s_axil_wstrb = 4'hF;
+    write_value = {16'h3333, 16'(next_random(random_control))};
+    resets_done = 0;
+    epoch = 0;
+    x_epoch = 0;
+    x_low = 1'b0;
+    fall_at = FOREVER;
+    rise_at = FOREVER;
+    drain_at = FOREVER;
+    draining = 1'b0;
+    read_pending = 1'b1;
+    write_pending = 1'b1;
+    aw_taken = 1'b0;
+    w_taken = 1'b0;
+    ar_x = 1'b0;
+    aw_x = 1'b0;
+    w_x = 1'b0;
+    r_x = 1'b0;
+    b_x = 1'b0;
+    r_data = '0;
+    r_resp = '0;
+    b_resp = '0;
+    landed = 32'h0;
+    reads_open = 0;
+    reads_answered = 0;
+    writes_answered = 0;
+    ar_wait = 0;
+    write_wait = 0;
+    response_wait = 0;
+    drain_wait = 0;
+    axil_step();
+    fall_at = tick + OFFER_TRAFFIC_CYCLES;
+    forever begin
+      if (axil_clk === 1'b0) begin
+        // the handshakes at the last rising edge of axil_clk; a request taken while rst_n was low, or
+        // before a reset that has started since, is cut and its response is not waited for
+        stale = x_low || x_epoch != epoch;
+        if (ar_x) begin
+          if (!stale)
+            reads_open++;
+          read_pending = !draining;
+          ar_wait = 0;
+        end
+        if (aw_x)
+          aw_taken = 1'b1;
+        if (w_x)
+          w_taken = 1'b1;
+        if (aw_taken && w_taken) begin
+          if (!stale)
+            open_writes.push_back(write_value);
+          aw_taken = 1'b0;
+          w_taken = 1'b0;
+          write_value++;
+          write_pending = !draining;
+          write_wait = 0;
+        end
+        if (r_x) begin
+          if (r_data !== ID_VALUE || r_resp !== RESP_OKAY)
+            fail($sformatf("reset offer: an ID read gave 0x%08h response %b", r_data, r_resp));
+          if (!stale) begin
+            if (reads_open == 0) begin
+              fail("reset offer: a read answered with no read taken since the reset");
+            end else begin
+              reads_open--;
+              reads_answered++;
+            end
+          end
+          response_wait = 0;
+        end
+        if (b_x) begin
+          if (b_resp !== RESP_OKAY)
+            fail($sformatf("reset offer: a METRIC_THRESHOLD write answered with response %b", b_resp));
+          if (!stale) begin
+            if (open_writes.size() == 0) begin
+              fail("reset offer: a write answered with no write taken since the reset");
+            end else begin
+              landed = open_writes.pop_front();
+              writes_answered++;
+            end
+          end
+          response_wait = 0;
+        end
+
+        if (rst_n) begin
+          if (read_pending)
+            ar_wait++;
+          if (write_pending)
+            write_wait++;
+          if (reads_open > 0 || open_writes.size() > 0)
+            response_wait++;
+          if (ar_wait > OFFER_LIMIT) begin
+            fail($sformatf("reset offer: a read offered for %0d AXI4-Lite cycles was not taken", OFFER_LIMIT));
+            break;
+          end
+          if (write_wait > OFFER_LIMIT) begin
+            fail($sformatf("reset offer: a write offered for %0d AXI4-Lite cycles was not taken (AW %0d, W %0d)",
+                           OFFER_LIMIT, aw_taken, w_taken));
+            break;
+          end
+          if (response_wait > OFFER_LIMIT) begin
+            fail($sformatf("reset offer: %0d reads and %0d writes not answered in %0d AXI4-Lite cycles", reads_open,
+                           open_writes.size(), OFFER_LIMIT));
+            break;
+          end
+        end
+        if (tick >= drain_at)
+          draining = 1'b1;
+        if (draining) begin
+          if (!read_pending && !write_pending && reads_open == 0 && open_writes.size() == 0)
+            break;
+          drain_wait++;
+          if (drain_wait > 4 * OFFER_LIMIT) begin
+            fail("reset offer: the requests after the last reset did not end");
+            break;
+          end
+        end
+      end
+
+      if (tick == fall_at) begin
+        enter_reset();
+        s_axil_bready = 1'b1;
+        s_axil_rready = 1'b1;
+        epoch++;
+        reads_open = 0;
+        open_writes.delete();
+        response_wait = 0;
+        rise_at = tick + RESET_CYCLES;
+      end
+      if (tick == rise_at) begin
+        rst_n = 1'b1;
+        in_reset = 1'b0;
+        resets_done++;
+        reads_answered = 0;
+        writes_answered = 0;
+        if (resets_done < OFFER_RESETS)
+          fall_at = tick + OFFER_TRAFFIC_CYCLES + longint'(resets_done);
+        else
+          drain_at = tick + OFFER_TRAFFIC_CYCLES;
+      end
+
+      s_axil_arvalid = read_pending;
+      s_axil_awvalid = write_pending && !aw_taken;
+      s_axil_wvalid = write_pending && !w_taken;
+      s_axil_wdata = write_value;
+      if (axil_clk === 1'b0) begin
+        ar_x = s_axil_arvalid && s_axil_arready === 1'b1;
+        aw_x = s_axil_awvalid && s_axil_awready === 1'b1;
+        w_x = s_axil_wvalid && s_axil_wready === 1'b1;
+        r_x = s_axil_rvalid === 1'b1 && s_axil_rready;
+        b_x = s_axil_bvalid === 1'b1 && s_axil_bready;
+        r_data = s_axil_rdata;
+        r_resp = s_axil_rresp;
+        b_resp = s_axil_bresp;
+        x_low = !rst_n;
+        x_epoch = epoch;
+      end
+      @(negedge clk);
+    end
+    s_axil_arvalid = 1'b0;
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    axil_write_busy = 1'b0;
+    axil_read_busy = 1'b0;
+    $display("[%0t] reset offer: %0d resets in back-to-back requests, then %0d reads and %0d writes answered", $time,
+             resets_done, reads_answered, writes_answered);
+    if (resets_done != OFFER_RESETS || reads_answered == 0 || writes_answered == 0)
+      fail($sformatf("reset offer: %0d of %0d resets in back-to-back requests, %0d reads and %0d writes answered after the last",
+                     resets_done, OFFER_RESETS, reads_answered, writes_answered));
+    else
+      read_okay(ADDR_METRIC_THRESHOLD, landed, "reset offer: METRIC_THRESHOLD after the last write answered");
+  endtask
+
+  task automatic reset_offer_run();
+    cfg_slots = 8'(event_a[0]);
+    cfg_metric = 32'(event_b[0]);
+    cfg_power = 32'(event_c[0]);
+    resets_in_run();
+    resets_in_traffic();
+    for (int port = 0; port < OFFER_PORTS; port++) begin
+      $display("[%0t] reset offer: the %s source offered in the first cycle of %0d resets of its domain", $time,
+               offer_name(port), reset_offers[port]);
+      if (reset_offers[port] < OFFER_MIN)
+        fail($sformatf("reset offer: the %s source offered in the first cycle of %0d resets of its domain, fewer than %0d",
+                       offer_name(port), reset_offers[port], OFFER_MIN));
+    end
+  endtask
+
   // MAIN SEQUENCE
   initial begin : control
     longint estimate;
@@ -2991,6 +3583,11 @@
     axil_write_busy = 1'b0;
     axil_read_busy = 1'b0;
     p_rst_n = 1'b0;
+    rst_n_history = 4'b0000;
+    core_reset_cycles = 0;
+    axil_reset_cycles = 0;
+    foreach (reset_offers[i])
+      reset_offers[i] = 0;
     p_rpt_valid = 1'b0;
     p_rpt_ready = 1'b0;
     p_rpt_data = '0;
@@ -3032,6 +3629,7 @@
     // options
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    scenario_name = test_name;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random_smp = 32'h1234_5679 ^ (seed * 32'h9E37_79B9);
@@ -3039,6 +3637,7 @@
     random_sink = 32'h3456_7813 ^ (seed * 32'hC2B2_AE35);
     random_axil = 32'h4567_8135 ^ (seed * 32'h27D4_EB2F);
     random_control = 32'h5678_1357 ^ (seed * 32'h1656_67B1);
+    sources_hold = 1'b0;
     smp_gaps = 1'b0;
     prb_gaps = 1'b0;
     prb_ahead = 1'b0;
@@ -3083,6 +3682,16 @@
         axil_random_ready = 1'b1;
         axil_apart = 1'b1;
       end
+      "reset_cut": begin
+        scenario_name = "reset";
+        irq_enable_value = 4'b0000;
+      end
+      "reset_offer": begin
+        scenario_name = "reset";
+        sources_hold = 1'b1;
+        irq_enable_value = 4'b0000;
+        stretch_at = FOREVER;
+      end
       default: begin
         fail($sformatf("unknown test '%s'", test_name));
         finish_run();
@@ -3107,6 +3716,21 @@
       $display("FIGURE lanes %0d", lanes_read);
     if (lanes_read != 4'(LANES))
       fail($sformatf("ID.LANES %0d, expected %0d", lanes_read, LANES));
+
+    // the reset runs take the scenario's windows, slots and configuration, and expect no report
+    if (test_name == "reset_cut" || test_name == "reset_offer") begin
+      rpt_expected.delete();
+      rpt_total = 0;
+      if (test_name == "reset_cut") begin
+        reset_cut_run();
+      end else begin
+        sources_on = 1'b1;
+        reset_offer_run();
+      end
+      finish_run();
+      forever
+        @(negedge clk);
+    end
     if (test_name == "axil") begin
       register_checks();
       axil_random_ready = 1'b1;
