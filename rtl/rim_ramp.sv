// Ramp accumulator with per-PRB power sums in an even and an odd single-port macro.
module rim_ramp
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] s_prb_tdata,
  input  logic        prb_take,
  input  logic [7:0]  prb_beat,
  input  logic [2:0]  prb_symbol,
  input  logic        prb_first,
  input  logic        prb_phase,
  output logic        busy,
  output logic        saturated,
  input  logic        rd_req,
  input  logic [8:0]  rd_index,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  localparam int POWER_W = 32;
  localparam int ROUND_W = POWER_W - PRB_SHIFT + 1;
  localparam int WEIGHTED_W = ROUND_W + 3;
  localparam logic [7:0] LAST_BEAT = 8'(PRB_BEATS - 1);

  // Beats are taken in read cycles only and each write comes 3 cycles after
  // its read, so it falls in a write cycle and never meets a read, whatever
  // the gaps between beats.

  logic [63:0] pin_data;

  logic                stage_data;
  logic                stage_add;
  logic                stage_write;
  logic                stage_flag;

  logic [ROUND_W-1:0]  even_rounded;
  logic [ROUND_W-1:0]  odd_rounded;
  logic                even_up;
  logic                odd_up;

  logic [ROUND_W-1:0]  even_power;
  logic [ROUND_W-1:0]  odd_power;
  logic [2:0]          beat_symbol;
  logic                beat_first;
  logic [7:0]          beat_index;
  logic                beat_clk;

  logic [8:0]          port_index;
  logic                port_issue;
  logic                port_data;
  logic                port_odd;
  logic                port_clk;

  logic                even_ce;
  logic                odd_ce;
  logic                even_read;
  logic                odd_read;
  logic [7:0]          macro_addr;
  logic [63:0]         even_rdata;
  logic [63:0]         odd_rdata;

  logic [WEIGHTED_W-1:0] even_weighted;
  logic [WEIGHTED_W-1:0] odd_weighted;
  logic [WEIGHTED_W-1:0] even_weighted_word;
  logic [WEIGHTED_W-1:0] odd_weighted_word;
  logic [63:0]           even_word;
  logic [63:0]           odd_word;
  logic                  data_load;
  logic                  data_clk;

  logic [RAMP_W:0]     even_s0_sum;
  logic [RAMP_W:0]     even_s1_sum;
  logic [RAMP_W:0]     odd_s0_sum;
  logic [RAMP_W:0]     odd_s1_sum;
  logic [RAMP_W-1:0]   even_s0_next;
  logic [RAMP_W-1:0]   even_s1_next;
  logic [RAMP_W-1:0]   odd_s0_next;
  logic [RAMP_W-1:0]   odd_s1_next;
  logic [63:0]         even_write_word;
  logic [63:0]         odd_write_word;
  logic [7:0]          write_index;
  logic                write_odd;
  logic                write_clk;

  logic                even_full;
  logic                odd_full;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    pin_data <= s_prb_tdata;
  end

  // ROUNDING
  assign even_up = pin_data[PRB_SHIFT-1] & ((|pin_data[PRB_SHIFT-2:0]) | pin_data[PRB_SHIFT]);
  assign odd_up = pin_data[POWER_W+PRB_SHIFT-1] & ((|pin_data[POWER_W+PRB_SHIFT-2:POWER_W]) | pin_data[POWER_W+PRB_SHIFT]);
  assign even_rounded = {1'b0, pin_data[POWER_W-1:PRB_SHIFT]} + ROUND_W'(even_up);
  assign odd_rounded = {1'b0, pin_data[63:POWER_W+PRB_SHIFT]} + ROUND_W'(odd_up);

  // BEAT REGISTER
  rim_cg u_beat_cg (
    .clk     (clk),
    .en      (prb_take),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    even_power <= even_rounded;
    odd_power <= odd_rounded;
    beat_symbol <= prb_symbol;
    beat_first <= prb_first;
    beat_index <= prb_beat;
  end

  // UPDATE STAGES
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_data <= 1'b0;
      stage_add <= 1'b0;
      stage_write <= 1'b0;
      stage_flag <= 1'b0;
    end else begin
      stage_data <= prb_take;
      stage_add <= stage_data;
      stage_write <= stage_add;
      stage_flag <= stage_write;
    end
  end

  // READ PORT INDEX
  rim_cg u_port_cg (
    .clk     (clk),
    .en      (rd_req),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_index <= rd_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_issue <= 1'b0;
      port_data <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      port_issue <= rd_req;
      port_data <= port_issue;
      rd_valid <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    port_odd <= port_index[0];
  end

  // MACRO REQUESTS
  // The odd word of beat 136 would be PRB 273, which does not exist, so the
  // odd macro is not written for that beat.
  assign even_read = prb_take | (port_issue & !port_index[0]);
  assign odd_read = prb_take | (port_issue & port_index[0]);
  assign even_ce = even_read | stage_write;
  assign odd_ce = odd_read | (stage_write & write_odd);

  always_comb begin
    if (stage_write) begin
      macro_addr = write_index;
    end else if (port_issue) begin
      macro_addr = port_index[8:1];
    end else begin
      macro_addr = prb_beat;
    end
  end

  // MACROS
  rim_sram_sp256x64 u_even (
    .clk   (clk),
    .ce    (even_ce),
    .we    (stage_write),
    .addr  (macro_addr),
    .wdata (even_write_word),
    .rdata (even_rdata)
  );

  rim_sram_sp256x64 u_odd (
    .clk   (clk),
    .ce    (odd_ce),
    .we    (stage_write),
    .addr  (macro_addr),
    .wdata (odd_write_word),
    .rdata (odd_rdata)
  );

  // DATA REGISTERS
  // The read port shares the even word register, so rd_data comes from a
  // flop. The odd macro's word is used only in the cycle after a read.
  assign even_weighted = WEIGHTED_W'(even_power) * WEIGHTED_W'(beat_symbol);
  assign odd_weighted = WEIGHTED_W'(odd_power) * WEIGHTED_W'(beat_symbol);
  assign data_load = stage_data | port_data;

  rim_cg u_data_cg (
    .clk     (clk),
    .en      (data_load),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (port_data && port_odd) begin
      even_word <= odd_rdata;
    end else begin
      even_word <= even_rdata;
    end
    odd_word <= odd_rdata;
    even_weighted_word <= even_weighted;
    odd_weighted_word <= odd_weighted;
  end

  assign rd_data = even_word;

  // ADD AND SATURATE
  assign even_s0_sum = {1'b0, even_word[RAMP_W-1:0]} + (RAMP_W + 1)'(even_power);
  assign even_s1_sum = {1'b0, even_word[63:RAMP_W]} + (RAMP_W + 1)'(even_weighted_word);
  assign odd_s0_sum = {1'b0, odd_word[RAMP_W-1:0]} + (RAMP_W + 1)'(odd_power);
  assign odd_s1_sum = {1'b0, odd_word[63:RAMP_W]} + (RAMP_W + 1)'(odd_weighted_word);

  always_comb begin
    if (beat_first) begin
      even_s0_next = RAMP_W'(even_power);
      even_s1_next = RAMP_W'(even_weighted_word);
      odd_s0_next = RAMP_W'(odd_power);
      odd_s1_next = RAMP_W'(odd_weighted_word);
    end else begin
      even_s0_next = even_s0_sum[RAMP_W] ? '1 : even_s0_sum[RAMP_W-1:0];
      even_s1_next = even_s1_sum[RAMP_W] ? '1 : even_s1_sum[RAMP_W-1:0];
      odd_s0_next = odd_s0_sum[RAMP_W] ? '1 : odd_s0_sum[RAMP_W-1:0];
      odd_s1_next = odd_s1_sum[RAMP_W] ? '1 : odd_s1_sum[RAMP_W-1:0];
    end
  end

  // WRITE REGISTERS
  rim_cg u_write_cg (
    .clk     (clk),
    .en      (stage_add),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    even_write_word <= {even_s1_next, even_s0_next};
    odd_write_word <= {odd_s1_next, odd_s0_next};
    write_index <= beat_index;
    write_odd <= beat_index != LAST_BEAT;
  end

  // SATURATION FLAG
  // A rounded power, or seven times one, is far below the limit, so a field
  // at its largest value can only come from a sum.
  assign even_full = (&even_write_word[RAMP_W-1:0]) | (&even_write_word[63:RAMP_W]);
  assign odd_full = write_odd & ((&odd_write_word[RAMP_W-1:0]) | (&odd_write_word[63:RAMP_W]));

  always_ff @(posedge clk) begin
    if (rst) begin
      saturated <= 1'b0;
    end else begin
      saturated <= stage_write & (even_full | odd_full);
    end
  end

  assign busy = prb_take | stage_data | stage_add | stage_write | stage_flag;

  // FIXED-PARITY SCHEDULE CHECKS
  a_take_in_read_cycle : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(prb_take) || (prb_phase)
  );

  a_write_in_write_cycle : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(stage_write) || (!prb_phase)
  );

  a_even_read_or_write : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(even_read && stage_write)
  );

  a_odd_read_or_write : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(odd_read && stage_write && write_odd)
  );

  a_read_while_idle : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(rd_req) || (!busy)
  );

  a_one_read_source : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(prb_take && port_issue)
  );

endmodule
