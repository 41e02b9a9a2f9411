diff -u a/rtl/rim.sv b/rtl/rim.sv
--- a/rtl/rim.sv
+++ b/rtl/rim.sv
@@ -59,6 +59,7 @@
   assign scan_out = 16'd0;
 
   // RESET
+  logic rst_next;
   logic rst;
   logic axil_rst;
 
@@ -66,6 +67,7 @@
     .clk      (clk),
     .axil_clk (axil_clk),
     .rst_n    (rst_n),
+    .rst_next (rst_next),
     .rst      (rst),
     .axil_rst (axil_rst)
   );
@@ -113,6 +115,7 @@
   rim_seq u_seq (
     .clk                  (clk),
     .rst                  (rst),
+    .rst_next             (rst_next),
     .scan_en              (scan_en),
     .s_smp_tvalid         (s_smp_tvalid),
     .s_smp_tuser          (s_smp_tuser),
@@ -353,6 +356,7 @@
   rim_axil u_axil (
     .axil_clk             (axil_clk),
     .rst                  (axil_rst),
+    .rst_next             (rst),
     .scan_en              (scan_en),
     .s_axil_awaddr        (s_axil_awaddr),
     .s_axil_awvalid       (s_axil_awvalid),
diff -u a/rtl/rim_axil.sv b/rtl/rim_axil.sv
--- a/rtl/rim_axil.sv
+++ b/rtl/rim_axil.sv
@@ -4,6 +4,7 @@
 (
   input  logic         axil_clk,
   input  logic         rst,
+  input  logic         rst_next,
   input  logic         scan_en,
 
   // AXI4-LITE PINS
@@ -100,7 +101,6 @@
   // from a handshake until the transfer is complete, so they hold the accepted address and data.
   // The addresses reset because the command and memory fields to the core clock are decoded from them.
   logic        awvalid_pin;
-  logic        wvalid_pin;
   logic        arvalid_pin;
   logic        bready_pin;
   logic        rready_pin;
@@ -115,13 +115,11 @@
   always_ff @(posedge axil_clk) begin
     if (rst) begin
       awvalid_pin <= 1'b0;
-      wvalid_pin <= 1'b0;
       arvalid_pin <= 1'b0;
       bready_pin <= 1'b0;
       rready_pin <= 1'b0;
     end else begin
       awvalid_pin <= s_axil_awvalid;
-      wvalid_pin <= s_axil_wvalid;
       arvalid_pin <= s_axil_arvalid;
       bready_pin <= s_axil_bready;
       rready_pin <= s_axil_rready;
@@ -171,14 +169,14 @@
   end
 
   // HANDSHAKES
-  // Each is seen one cycle late, from the registered valid and a delayed copy of the ready.
+  // Each is seen one cycle late, from the registered valid and a delayed copy of the ready. The W
+  // handshake is in the cycle of the AW handshake (see WRITE CHANNELS), so aw_handshake stands for
+  // both.
   logic awready_delayed;
-  logic wready_delayed;
   logic arready_delayed;
   logic bvalid_delayed;
   logic rvalid_delayed;
   logic aw_handshake;
-  logic w_handshake;
   logic ar_handshake;
   logic b_handshake;
   logic r_handshake;
@@ -186,13 +184,11 @@
   always_ff @(posedge axil_clk) begin
     if (rst) begin
       awready_delayed <= 1'b0;
-      wready_delayed <= 1'b0;
       arready_delayed <= 1'b0;
       bvalid_delayed <= 1'b0;
       rvalid_delayed <= 1'b0;
     end else begin
       awready_delayed <= s_axil_awready;
-      wready_delayed <= s_axil_wready;
       arready_delayed <= s_axil_arready;
       bvalid_delayed <= s_axil_bvalid;
       rvalid_delayed <= s_axil_rvalid;
@@ -200,7 +196,6 @@
   end
 
   assign aw_handshake = awvalid_pin & awready_delayed;
-  assign w_handshake = wvalid_pin & wready_delayed;
   assign ar_handshake = arvalid_pin & arready_delayed;
   assign b_handshake = bvalid_delayed & bready_pin;
   assign r_handshake = rvalid_delayed & rready_pin;
@@ -215,17 +210,20 @@
   assign write_command = (is_ctrl_write | is_status_write) & wstrb_pin[0];
 
   // WRITE CHANNELS
+  // AWREADY and WREADY rise together, for one cycle, and only when both valids are offered, so both
+  // halves of a write are taken in one cycle and the slave never holds half a write. A reset then
+  // ends a write either before its halves are taken, and the master offers them again after the
+  // reset as a new transfer, or after both, and the reset clears what the write wrote.
   write_state_t write_state;
   write_state_t write_state_next;
-  logic         aw_full;
-  logic         w_full;
-  logic         aw_full_next;
-  logic         w_full_next;
+  logic         write_full;
+  logic         write_full_next;
+  logic         write_ready_next;
   logic         write_go;
   logic         b_start;
   logic         b_start_next;
 
-  assign write_go = (write_state == WRITE_WAIT) & aw_full & w_full;
+  assign write_go = (write_state == WRITE_WAIT) & write_full;
 
   always_comb begin
     write_state_next = write_state;
@@ -262,25 +260,26 @@
     endcase
   end
 
-  // Both halves of a write are released together when its response has been taken.
-  assign aw_full_next = (aw_full | aw_handshake) & !(b_handshake & (write_state == WRITE_RESPONSE));
-  assign w_full_next = (w_full | w_handshake) & !(b_handshake & (write_state == WRITE_RESPONSE));
+  // A write is released when its response has been taken.
+  assign write_full_next = (write_full | aw_handshake) & !(b_handshake & (write_state == WRITE_RESPONSE));
+
+  // The valids reach the ready registers without a pin register. The readies fall in the cycle
+  // before the AXI4-Lite domain's reset starts, so they are low in every cycle of the reset.
+  assign write_ready_next = !s_axil_awready & !write_full_next & s_axil_awvalid & s_axil_wvalid & !rst_next;
 
   always_ff @(posedge axil_clk) begin
     if (rst) begin
       write_state <= WRITE_WAIT;
-      aw_full <= 1'b0;
-      w_full <= 1'b0;
+      write_full <= 1'b0;
       b_start <= 1'b0;
       s_axil_awready <= 1'b0;
       s_axil_wready <= 1'b0;
     end else begin
       write_state <= write_state_next;
-      aw_full <= aw_full_next;
-      w_full <= w_full_next;
+      write_full <= write_full_next;
       b_start <= b_start_next;
-      s_axil_awready <= !s_axil_awready & !aw_full_next;
-      s_axil_wready <= !s_axil_wready & !w_full_next;
+      s_axil_awready <= write_ready_next;
+      s_axil_wready <= write_ready_next;
     end
   end
 
@@ -476,6 +475,7 @@
     endcase
   end
 
+  // The address ready falls in the cycle before the AXI4-Lite domain's reset starts.
   always_ff @(posedge axil_clk) begin
     if (rst) begin
       read_state <= READ_WAIT;
@@ -485,7 +485,7 @@
     end else begin
       read_state <= read_state_next;
       r_start <= read_load;
-      s_axil_arready <= !s_axil_arready & (read_state_next == READ_WAIT);
+      s_axil_arready <= !s_axil_arready & (read_state_next == READ_WAIT) & !rst_next;
       if (read_load) begin
         s_axil_rresp <= read_resp_next;
       end
diff -u a/rtl/rim_corr.sv b/rtl/rim_corr.sv
--- a/rtl/rim_corr.sv
+++ b/rtl/rim_corr.sv
@@ -97,6 +97,10 @@
     // rim_seq takes a beat at most every other cycle
     take_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(smp_take && upper_q));
 
+  end else begin : g_lanes_unsupported
+
+    $fatal(1, "rim_corr: LANES is %0d; the correlation bank is built for 4 or 8 lanes only", LANES);
+
   end
 
   // CONTROL PIPELINE
diff -u a/rtl/rim_reset.sv b/rtl/rim_reset.sv
--- a/rtl/rim_reset.sv
+++ b/rtl/rim_reset.sv
@@ -1,10 +1,14 @@
-// Reset pin register and the reset registers of both clock domains.
+// Reset pin register and the reset registers of both clock domains. rst_next is the value that the
+// core clock domain's reset register takes at the next edge of clk, and rst is the value that the
+// AXI4-Lite domain's reset register takes at the next edge of axil_clk, so that the readies of each
+// domain fall in the cycle before its reset starts.
 module rim_reset
   import rim_pkg::*;
 (
   input  logic clk,
   input  logic axil_clk,
   input  logic rst_n,
+  output logic rst_next,
   output logic rst,
   output logic axil_rst
 );
@@ -17,6 +21,8 @@
     rst <= !rst_n_pin;
   end
 
+  assign rst_next = !rst_n_pin;
+
   // AXI4-LITE CLOCK
   always_ff @(posedge axil_clk) begin
     axil_rst <= rst;
diff -u a/rtl/rim_seq.sv b/rtl/rim_seq.sv
--- a/rtl/rim_seq.sv
+++ b/rtl/rim_seq.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        rst,
+  input  logic        rst_next,
   input  logic        scan_en,
   input  logic        s_smp_tvalid,
   input  logic [1:0]  s_smp_tuser,
@@ -384,6 +385,9 @@
   // cycle, which must be a read cycle (phase high).
   assign prb_ready_next = phase & accumulating_next & (prb_state_next != PRB_DONE);
 
+  // Both readies fall in the cycle before the core clock domain's reset starts, so they are low in
+  // every cycle of the reset.
+
   always_ff @(posedge clk) begin
     if (rst) begin
       run_state <= RUN_STOPPED;
@@ -403,8 +407,8 @@
       prb_state <= prb_state_next;
       prb_last_seen <= prb_last_seen_next;
       phase <= !phase;
-      smp_ready <= smp_ready_next;
-      prb_ready <= prb_ready_next;
+      smp_ready <= smp_ready_next & !rst_next;
+      prb_ready <= prb_ready_next & !rst_next;
       quiet_once <= quiet;
       quiet_twice <= quiet & quiet_once;
     end
