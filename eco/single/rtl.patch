diff -u a/rtl/rim.sv b/rtl/rim.sv
--- a/rtl/rim.sv
+++ b/rtl/rim.sv
@@ -99,6 +99,7 @@
   logic       report_taken;
   logic       cmd_start;
   logic       cmd_stop;
+  logic       single;
   logic [7:0] cfg_acc_slots_m1;
   logic [31:0] cfg_metric_threshold;
   logic [31:0] cfg_power_threshold;
@@ -149,6 +150,7 @@
     .report_pending       (m_rpt_tvalid),
     .cmd_start            (cmd_start),
     .cmd_stop             (cmd_stop),
+    .single               (single),
     .cfg_acc_slots_m1     (cfg_acc_slots_m1),
     .cfg_metric_threshold (cfg_metric_threshold),
     .cfg_power_threshold  (cfg_power_threshold),
@@ -295,6 +297,7 @@
   logic        cmd_req;
   logic        cmd_ctrl;
   logic        cmd_run;
+  logic        cmd_single;
   logic [3:0]  cmd_clear;
   logic        cmd_ack;
   logic        mem_req;
@@ -314,6 +317,7 @@
     .cmd_req         (cmd_req),
     .cmd_ctrl        (cmd_ctrl),
     .cmd_run         (cmd_run),
+    .cmd_single      (cmd_single),
     .cmd_clear       (cmd_clear),
     .cmd_ack         (cmd_ack),
     .mem_req         (mem_req),
@@ -325,6 +329,7 @@
     .mem_error       (mem_error),
     .cmd_start       (cmd_start),
     .cmd_stop        (cmd_stop),
+    .single          (single),
     .running         (running),
     .idle            (idle),
     .report_load     (report_load),
@@ -373,6 +378,7 @@
     .cmd_req              (cmd_req),
     .cmd_ctrl             (cmd_ctrl),
     .cmd_run              (cmd_run),
+    .cmd_single           (cmd_single),
     .cmd_clear            (cmd_clear),
     .cmd_ack              (cmd_ack),
     .mem_req              (mem_req),
@@ -384,6 +390,7 @@
     .mem_error            (mem_error),
     .status               (status),
     .running              (running),
+    .single               (single),
     .report_pending       (m_rpt_tvalid),
     .run_count            (run_count),
     .window_cycles        (window_cycles),
diff -u a/rtl/rim_axil.sv b/rtl/rim_axil.sv
--- a/rtl/rim_axil.sv
+++ b/rtl/rim_axil.sv
@@ -38,6 +38,7 @@
   output logic         cmd_req,
   output logic         cmd_ctrl,
   output logic         cmd_run,
+  output logic         cmd_single,
   output logic [3:0]   cmd_clear,
   input  logic         cmd_ack,
 
@@ -53,6 +54,7 @@
   // CORE CLOCK STATE
   input  logic [3:0]   status,
   input  logic         running,
+  input  logic         single,
   input  logic         report_pending,
   input  logic [15:0]  run_count,
   input  logic [16:0]  window_cycles,
@@ -306,6 +308,7 @@
   // The held write is stable until the response is taken, after the acknowledge.
   assign cmd_ctrl = is_ctrl_write;
   assign cmd_run = wdata_pin[0];
+  assign cmd_single = wdata_pin[1];
   assign cmd_clear = wdata_pin[3:0];
 
   // CONFIGURATION REGISTERS
@@ -405,7 +408,7 @@
   always_comb begin
     case (read_word)
       ADDR_ID: register_data = ID_VALUE;
-      ADDR_CTRL: register_data = {31'd0, running};
+      ADDR_CTRL: register_data = {30'd0, single, running};
       ADDR_ACC_SLOTS: register_data = {24'd0, cfg_acc_slots_m1};
       ADDR_METRIC_THRESHOLD: register_data = cfg_metric_threshold;
       ADDR_POWER_THRESHOLD: register_data = cfg_power_threshold;
diff -u a/rtl/rim_ctrl.sv b/rtl/rim_ctrl.sv
--- a/rtl/rim_ctrl.sv
+++ b/rtl/rim_ctrl.sv
@@ -10,6 +10,7 @@
   input  logic         cmd_req,
   input  logic         cmd_ctrl,
   input  logic         cmd_run,
+  input  logic         cmd_single,
   input  logic [3:0]   cmd_clear,
   output logic         cmd_ack,
 
@@ -25,6 +26,7 @@
   // RUN CONTROL
   output logic         cmd_start,
   output logic         cmd_stop,
+  output logic         single,
   input  logic         running,
   input  logic         idle,
   input  logic         report_load,
@@ -82,6 +84,17 @@
     end
   end
 
+  // SINGLE RUN
+  // A plain register with an enable and no clock gate, so that a spare flop with a feedback
+  // multiplexer can stand in for it.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      single <= 1'b0;
+    end else if (command_pending & cmd_ctrl) begin
+      single <= cmd_single;
+    end
+  end
+
   // STATUS
   // An event in the cycle of a clear wins, so no event is lost.
   logic [3:0] status_clear;
diff -u a/rtl/rim_seq.sv b/rtl/rim_seq.sv
--- a/rtl/rim_seq.sv
+++ b/rtl/rim_seq.sv
@@ -41,6 +41,7 @@
   input  logic        report_pending,
   input  logic        cmd_start,
   input  logic        cmd_stop,
+  input  logic        single,
   input  logic [7:0]  cfg_acc_slots_m1,
   input  logic [31:0] cfg_metric_threshold,
   input  logic [31:0] cfg_power_threshold,
@@ -218,7 +219,7 @@
       end
     endcase
 
-    if (cmd_stop) begin
+    if (cmd_stop | (report_load & single)) begin
       run_state_next = RUN_STOPPED;
       open_run = 1'b0;
     end
