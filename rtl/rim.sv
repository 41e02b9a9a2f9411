// Remote-interference delay estimator of one sector carrier.
module rim
  import rim_pkg::*;
(
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,

  // SAMPLE-PAIR STREAM
  input  logic [255:0] s_smp_tdata,
  input  logic [1:0]   s_smp_tuser,
  input  logic         s_smp_tlast,
  input  logic         s_smp_tvalid,
  output logic         s_smp_tready,

  // PRB POWER STREAM
  input  logic [63:0]  s_prb_tdata,
  input  logic [3:0]   s_prb_tuser,
  input  logic         s_prb_tlast,
  input  logic         s_prb_tvalid,
  output logic         s_prb_tready,

  // REPORT STREAM
  output logic [127:0] m_rpt_tdata,
  output logic         m_rpt_tlast,
  output logic         m_rpt_tvalid,
  input  logic         m_rpt_tready,

  output logic         irq,

  // AXI4-LITE SLAVE
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in the layout.
  assign scan_out = 16'd0;

  // RESET
  logic rst;
  logic axil_rst;

  rim_reset u_reset (
    .clk      (clk),
    .axil_clk (axil_clk),
    .rst_n    (rst_n),
    .rst      (rst),
    .axil_rst (axil_rst)
  );

  // SEQUENCER
  logic       smp_take;
  logic       smp_beat0;
  logic       smp_beat7;
  smp_tag_t   smp_tag;
  logic       prb_take;
  logic [7:0] prb_beat;
  logic [2:0] prb_symbol;
  logic       prb_first;
  logic       prb_phase;
  logic       corr_busy;
  logic       rsum_busy;
  logic       bins_busy;
  logic       ramp_busy;
  logic       peak_busy;
  logic       bins_saturated;
  logic       ramp_saturated;
  logic       window_written;
  logic       eval_start;
  logic       eval_abort;
  logic       eval_saturated;
  logic       eval_protocol_error;
  logic [7:0] eval_run;
  logic [31:0] run_metric_threshold;
  logic [31:0] run_power_threshold;
  logic       report_load;
  logic       report_taken;
  logic       cmd_start;
  logic       cmd_stop;
  logic [7:0] cfg_acc_slots_m1;
  logic [31:0] cfg_metric_threshold;
  logic [31:0] cfg_power_threshold;
  logic       running;
  logic       idle;
  logic       smp_frame_error;
  logic       prb_frame_error;
  logic [15:0] run_count;
  logic [16:0] window_cycles;

  rim_seq u_seq (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .s_smp_tvalid         (s_smp_tvalid),
    .s_smp_tuser          (s_smp_tuser),
    .s_smp_tlast          (s_smp_tlast),
    .s_smp_tready         (s_smp_tready),
    .smp_take             (smp_take),
    .smp_beat0            (smp_beat0),
    .smp_beat7            (smp_beat7),
    .smp_tag              (smp_tag),
    .s_prb_tvalid         (s_prb_tvalid),
    .s_prb_tuser          (s_prb_tuser),
    .s_prb_tlast          (s_prb_tlast),
    .s_prb_tready         (s_prb_tready),
    .prb_take             (prb_take),
    .prb_beat             (prb_beat),
    .prb_symbol           (prb_symbol),
    .prb_first            (prb_first),
    .prb_phase            (prb_phase),
    .corr_busy            (corr_busy),
    .rsum_busy            (rsum_busy),
    .bins_busy            (bins_busy),
    .ramp_busy            (ramp_busy),
    .bins_saturated       (bins_saturated),
    .ramp_saturated       (ramp_saturated),
    .window_written       (window_written),
    .eval_start           (eval_start),
    .eval_abort           (eval_abort),
    .eval_saturated       (eval_saturated),
    .eval_protocol_error  (eval_protocol_error),
    .eval_run             (eval_run),
    .run_metric_threshold (run_metric_threshold),
    .run_power_threshold  (run_power_threshold),
    .report_load          (report_load),
    .report_taken         (report_taken),
    .report_pending       (m_rpt_tvalid),
    .cmd_start            (cmd_start),
    .cmd_stop             (cmd_stop),
    .cfg_acc_slots_m1     (cfg_acc_slots_m1),
    .cfg_metric_threshold (cfg_metric_threshold),
    .cfg_power_threshold  (cfg_power_threshold),
    .running              (running),
    .idle                 (idle),
    .smp_frame_error      (smp_frame_error),
    .prb_frame_error      (prb_frame_error),
    .run_count            (run_count),
    .window_cycles        (window_cycles)
  );

  // CORRELATION BANK
  logic        rec_valid;
  logic [63:0] rec_data;
  smp_tag_t    rec_tag;

  rim_corr u_corr (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .s_smp_tdata (s_smp_tdata),
    .smp_take    (smp_take),
    .smp_beat0   (smp_beat0),
    .smp_beat7   (smp_beat7),
    .smp_tag     (smp_tag),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_tag     (rec_tag),
    .busy        (corr_busy)
  );

  // RUNNING SUM
  logic        sum_valid;
  logic [57:0] sum_m;
  logic [26:0] sum_e;
  smp_tag_t    sum_tag;

  rim_rsum u_rsum (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_tag   (rec_tag),
    .sum_valid (sum_valid),
    .sum_m     (sum_m),
    .sum_e     (sum_e),
    .sum_tag   (sum_tag),
    .busy      (rsum_busy)
  );

  // READ PORTS
  // The evaluation reads only while running and the registers only while idle, so the two never
  // meet. The index follows the evaluation while it is busy.
  logic        peak_bin_rd_req;
  logic [10:0] peak_bin_rd_index;
  logic        peak_ramp_rd_req;
  logic [8:0]  peak_ramp_rd_index;
  logic        ctrl_bin_rd_req;
  logic [10:0] ctrl_bin_rd_index;
  logic        ctrl_ramp_rd_req;
  logic [8:0]  ctrl_ramp_rd_index;
  logic        bin_rd_req;
  logic [10:0] bin_rd_index;
  logic        bin_rd_valid;
  logic [63:0] bin_rd_data;
  logic        ramp_rd_req;
  logic [8:0]  ramp_rd_index;
  logic        ramp_rd_valid;
  logic [63:0] ramp_rd_data;

  assign bin_rd_req = peak_bin_rd_req | ctrl_bin_rd_req;
  assign bin_rd_index = peak_busy ? peak_bin_rd_index : ctrl_bin_rd_index;
  assign ramp_rd_req = peak_ramp_rd_req | ctrl_ramp_rd_req;
  assign ramp_rd_index = peak_busy ? peak_ramp_rd_index : ctrl_ramp_rd_index;

  // BIN ACCUMULATOR
  rim_bins u_bins (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid),
    .sum_m          (sum_m),
    .sum_e          (sum_e),
    .sum_tag        (sum_tag),
    .busy           (bins_busy),
    .saturated      (bins_saturated),
    .window_written (window_written),
    .rd_req         (bin_rd_req),
    .rd_index       (bin_rd_index),
    .rd_valid       (bin_rd_valid),
    .rd_data        (bin_rd_data)
  );

  // RAMP ACCUMULATOR
  rim_ramp u_ramp (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .s_prb_tdata (s_prb_tdata),
    .prb_take    (prb_take),
    .prb_beat    (prb_beat),
    .prb_symbol  (prb_symbol),
    .prb_first   (prb_first),
    .prb_phase   (prb_phase),
    .busy        (ramp_busy),
    .saturated   (ramp_saturated),
    .rd_req      (ramp_rd_req),
    .rd_index    (ramp_rd_index),
    .rd_valid    (ramp_rd_valid),
    .rd_data     (ramp_rd_data)
  );

  // PEAK SEARCH AND EVALUATION
  rim_peak u_peak (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .eval_start          (eval_start),
    .eval_abort          (eval_abort),
    .eval_saturated      (eval_saturated),
    .eval_protocol_error (eval_protocol_error),
    .eval_run            (eval_run),
    .metric_threshold    (run_metric_threshold),
    .power_threshold     (run_power_threshold),
    .bin_rd_req          (peak_bin_rd_req),
    .bin_rd_index        (peak_bin_rd_index),
    .bin_rd_valid        (bin_rd_valid),
    .bin_rd_data         (bin_rd_data),
    .ramp_rd_req         (peak_ramp_rd_req),
    .ramp_rd_index       (peak_ramp_rd_index),
    .ramp_rd_valid       (ramp_rd_valid),
    .ramp_rd_data        (ramp_rd_data),
    .report_load         (report_load),
    .report_taken        (report_taken),
    .m_rpt_tdata         (m_rpt_tdata),
    .m_rpt_tlast         (m_rpt_tlast),
    .m_rpt_tvalid        (m_rpt_tvalid),
    .m_rpt_tready        (m_rpt_tready),
    .busy                (peak_busy)
  );

  // REGISTERS, CORE CLOCK SIDE
  logic        cmd_req;
  logic        cmd_ctrl;
  logic        cmd_run;
  logic [2:0]  cmd_clear;
  logic        cmd_ack;
  logic        mem_req;
  logic        mem_ramp;
  logic [10:0] mem_index;
  logic        mem_high;
  logic        mem_ack;
  logic [31:0] mem_rdata;
  logic        mem_error;
  logic [2:0]  status;
  logic [2:0]  irq_enable;

  rim_ctrl u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cmd_req         (cmd_req),
    .cmd_ctrl        (cmd_ctrl),
    .cmd_run         (cmd_run),
    .cmd_clear       (cmd_clear),
    .cmd_ack         (cmd_ack),
    .mem_req         (mem_req),
    .mem_ramp        (mem_ramp),
    .mem_index       (mem_index),
    .mem_high        (mem_high),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .mem_error       (mem_error),
    .cmd_start       (cmd_start),
    .cmd_stop        (cmd_stop),
    .running         (running),
    .idle            (idle),
    .report_load     (report_load),
    .smp_frame_error (smp_frame_error),
    .prb_frame_error (prb_frame_error),
    .status          (status),
    .irq_enable      (irq_enable),
    .irq             (irq),
    .bin_rd_req      (ctrl_bin_rd_req),
    .bin_rd_index    (ctrl_bin_rd_index),
    .bin_rd_valid    (bin_rd_valid),
    .bin_rd_data     (bin_rd_data),
    .ramp_rd_req     (ctrl_ramp_rd_req),
    .ramp_rd_index   (ctrl_ramp_rd_index),
    .ramp_rd_valid   (ramp_rd_valid),
    .ramp_rd_data    (ramp_rd_data)
  );

  // AXI4-LITE SLAVE
  rim_axil u_axil (
    .axil_clk             (axil_clk),
    .rst                  (axil_rst),
    .scan_en              (scan_en),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .cfg_acc_slots_m1     (cfg_acc_slots_m1),
    .cfg_metric_threshold (cfg_metric_threshold),
    .cfg_power_threshold  (cfg_power_threshold),
    .irq_enable           (irq_enable),
    .cmd_req              (cmd_req),
    .cmd_ctrl             (cmd_ctrl),
    .cmd_run              (cmd_run),
    .cmd_clear            (cmd_clear),
    .cmd_ack              (cmd_ack),
    .mem_req              (mem_req),
    .mem_ramp             (mem_ramp),
    .mem_index            (mem_index),
    .mem_high             (mem_high),
    .mem_ack              (mem_ack),
    .mem_rdata            (mem_rdata),
    .mem_error            (mem_error),
    .status               (status),
    .running              (running),
    .report_pending       (m_rpt_tvalid),
    .run_count            (run_count),
    .window_cycles        (window_cycles),
    .report               (m_rpt_tdata)
  );

endmodule
