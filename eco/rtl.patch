diff -u a/rtl/rim.sv b/rtl/rim.sv
--- a/rtl/rim.sv
+++ b/rtl/rim.sv
@@ -295,7 +295,7 @@
   logic        cmd_req;
   logic        cmd_ctrl;
   logic        cmd_run;
-  logic [2:0]  cmd_clear;
+  logic [3:0]  cmd_clear;
   logic        cmd_ack;
   logic        mem_req;
   logic        mem_ramp;
@@ -304,8 +304,8 @@
   logic        mem_ack;
   logic [31:0] mem_rdata;
   logic        mem_error;
-  logic [2:0]  status;
-  logic [2:0]  irq_enable;
+  logic [3:0]  status;
+  logic [3:0]  irq_enable;
 
   rim_ctrl u_ctrl (
     .clk             (clk),
@@ -328,6 +328,7 @@
     .running         (running),
     .idle            (idle),
     .report_load     (report_load),
+    .report_detected (m_rpt_tdata[RPT_DETECTED]),
     .smp_frame_error (smp_frame_error),
     .prb_frame_error (prb_frame_error),
     .status          (status),
diff -u a/rtl/rim_axil.sv b/rtl/rim_axil.sv
--- a/rtl/rim_axil.sv
+++ b/rtl/rim_axil.sv
@@ -32,13 +32,13 @@
   output logic [7:0]   cfg_acc_slots_m1,
   output logic [31:0]  cfg_metric_threshold,
   output logic [31:0]  cfg_power_threshold,
-  output logic [2:0]   irq_enable,
+  output logic [3:0]   irq_enable,
 
   // COMMAND TOGGLE
   output logic         cmd_req,
   output logic         cmd_ctrl,
   output logic         cmd_run,
-  output logic [2:0]   cmd_clear,
+  output logic [3:0]   cmd_clear,
   input  logic         cmd_ack,
 
   // MEMORY READ TOGGLE
@@ -51,7 +51,7 @@
   input  logic         mem_error,
 
   // CORE CLOCK STATE
-  input  logic [2:0]   status,
+  input  logic [3:0]   status,
   input  logic         running,
   input  logic         report_pending,
   input  logic [15:0]  run_count,
@@ -306,7 +306,7 @@
   // The held write is stable until the response is taken, after the acknowledge.
   assign cmd_ctrl = is_ctrl_write;
   assign cmd_run = wdata_pin[0];
-  assign cmd_clear = wdata_pin[2:0];
+  assign cmd_clear = wdata_pin[3:0];
 
   // CONFIGURATION REGISTERS
   logic [3:0] power_enable;
@@ -381,9 +381,9 @@
 
   always_ff @(posedge axil_clk) begin
     if (rst) begin
-      irq_enable <= 3'd0;
+      irq_enable <= 4'd0;
     end else if (irq_enable_write) begin
-      irq_enable <= wdata_pin[2:0];
+      irq_enable <= wdata_pin[3:0];
     end
   end
 
@@ -409,8 +409,8 @@
       ADDR_ACC_SLOTS: register_data = {24'd0, cfg_acc_slots_m1};
       ADDR_METRIC_THRESHOLD: register_data = cfg_metric_threshold;
       ADDR_POWER_THRESHOLD: register_data = cfg_power_threshold;
-      ADDR_STATUS: register_data = {22'd0, report_pending, running, 5'd0, status};
-      ADDR_IRQ_ENABLE: register_data = {29'd0, irq_enable};
+      ADDR_STATUS: register_data = {22'd0, report_pending, running, 4'd0, status};
+      ADDR_IRQ_ENABLE: register_data = {28'd0, irq_enable};
       ADDR_RUN_COUNT: register_data = {16'd0, run_count};
       ADDR_WINDOW_CYCLES: register_data = {15'd0, window_cycles};
       ADDR_REPORT0: register_data = report[31:0];
diff -u a/rtl/rim_ctrl.sv b/rtl/rim_ctrl.sv
--- a/rtl/rim_ctrl.sv
+++ b/rtl/rim_ctrl.sv
@@ -10,7 +10,7 @@
   input  logic         cmd_req,
   input  logic         cmd_ctrl,
   input  logic         cmd_run,
-  input  logic [2:0]   cmd_clear,
+  input  logic [3:0]   cmd_clear,
   output logic         cmd_ack,
 
   // MEMORY READ TOGGLE
@@ -28,10 +28,11 @@
   input  logic         running,
   input  logic         idle,
   input  logic         report_load,
+  input  logic         report_detected,
   input  logic         smp_frame_error,
   input  logic         prb_frame_error,
-  output logic [2:0]   status,
-  input  logic [2:0]   irq_enable,
+  output logic [3:0]   status,
+  input  logic [3:0]   irq_enable,
   output logic         irq,
 
   // MEMORY READ PORTS
@@ -83,15 +84,15 @@
 
   // STATUS
   // An event in the cycle of a clear wins, so no event is lost.
-  logic [2:0] status_clear;
-  logic [2:0] status_set;
+  logic [3:0] status_clear;
+  logic [3:0] status_set;
 
-  assign status_clear = {3{command_pending & !cmd_ctrl}} & cmd_clear;
-  assign status_set = {prb_frame_error, smp_frame_error, report_load};
+  assign status_clear = {4{command_pending & !cmd_ctrl}} & cmd_clear;
+  assign status_set = {report_load & report_detected, prb_frame_error, smp_frame_error, report_load};
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      status <= 3'd0;
+      status <= 4'd0;
       irq <= 1'b0;
     end else begin
       status <= (status & ~status_clear) | status_set;
