// Peak search, power fit, delay and distance, and the report register.
module rim_peak
  import rim_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         eval_start,
  input  logic         eval_abort,
  input  logic         eval_saturated,
  input  logic         eval_protocol_error,
  input  logic [7:0]   eval_run,
  input  logic [31:0]  metric_threshold,
  input  logic [31:0]  power_threshold,
  output logic         bin_rd_req,
  output logic [10:0]  bin_rd_index,
  input  logic         bin_rd_valid,
  input  logic [63:0]  bin_rd_data,
  output logic         ramp_rd_req,
  output logic [8:0]   ramp_rd_index,
  input  logic         ramp_rd_valid,
  input  logic [63:0]  ramp_rd_data,
  output logic         report_load,
  output logic         report_taken,
  output logic [127:0] m_rpt_tdata,
  output logic         m_rpt_tlast,
  output logic         m_rpt_tvalid,
  input  logic         m_rpt_tready,
  output logic         busy
);

  // CONSTANTS
  localparam logic [10:0] LAST_BIN = 11'(SYMBOL_LEN - 1);
  localparam logic [8:0] LAST_PRB = 9'(PRBS - 1);
  localparam logic [10:0] PEAK_OFFSET = 11'(CP_LEN - 1);
  localparam logic [10:0] WRAP_OFFSET = 11'(SYMBOL_LEN - CP_LEN + 1);
  localparam logic [13:0] SYMBOL_STEP = 14'(SYMBOL_LEN);
  localparam logic [5:0] FIT_STEPS = 6'(TSUM_W + 12);
  localparam logic [5:0] FRACTION_STEPS = 6'd12;
  localparam logic [23:0] PROBE_ENERGY = 24'd256;

  // STATES
  typedef enum logic [3:0] {
    IDLE,
    SEARCH,
    SAMPLES,
    FRACTION_START,
    FRACTION_DIVIDE,
    FRACTION_ERROR,
    FRACTION_SELECT,
    DELAY,
    SCALE_FIRST,
    SCALE_SECOND,
    SCALE_THIRD,
    LOAD
  } state_t;

  state_t state;
  logic clear;
  logic start;

  assign clear = rst | eval_abort;
  assign start = (state == IDLE) & eval_start & ~eval_abort;
  assign busy = (state != IDLE);

  // BIN READS
  logic bin_issue;
  logic bin_phase;
  logic [10:0] bin_index;
  logic [BIN_READ_LATENCY-1:0] bin_pending;
  logic bin_arrive;

  assign bin_rd_req = bin_issue & ~bin_phase;
  assign bin_rd_index = bin_index;
  assign bin_arrive = bin_pending[BIN_READ_LATENCY-1];

  always_ff @(posedge clk) begin
    if (clear) begin
      bin_issue <= 1'b0;
      bin_phase <= 1'b0;
      bin_index <= '0;
      bin_pending <= '0;
    end else begin
      bin_pending <= {bin_pending[BIN_READ_LATENCY-2:0], bin_rd_req};

      if (start) begin
        bin_issue <= 1'b1;
        bin_phase <= 1'b0;
        bin_index <= '0;
      end else if (bin_issue) begin
        bin_phase <= ~bin_phase;
        if (bin_rd_req) begin
          bin_index <= bin_index + 11'd1;
          bin_issue <= (bin_index != LAST_BIN);
        end
      end
    end
  end

  // COMPARATOR INPUT WORD
  // After the search the word register takes a probe word, so that the same
  // multipliers and compare give METRIC_THRESHOLD E_acc(peak) against M_acc(peak) 2^8.
  logic probe_launch;
  logic word_load;
  logic word_clock;
  logic [63:0] word;
  logic [MACC_W-1:0] word_metric;
  logic [EACC_W-1:0] word_energy;

  assign probe_launch = (state == SAMPLES);
  assign word_load = bin_arrive | probe_launch;

  rim_cg u_word_gate (
    .clk     (clk),
    .en      (word_load),
    .test_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (probe_launch) begin
      word <= {PROBE_ENERGY, 8'd0, metric_threshold};
    end else begin
      word <= bin_rd_data;
    end
  end

  assign word_metric = word[MACC_W-1:0];
  assign word_energy = word[63:MACC_W];

  // PRODUCTS
  logic word_valid;
  logic word_probe;
  logic product_clock;
  logic [63:0] product_candidate;
  logic [63:0] product_best;
  logic [MACC_W-1:0] best_metric;
  logic [EACC_W-1:0] best_energy;

  rim_cg u_product_gate (
    .clk     (clk),
    .en      (word_valid),
    .test_en (scan_en),
    .gclk    (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_candidate <= 64'(word_metric) * 64'(best_energy);
    product_best <= 64'(best_metric) * 64'(word_energy);
  end

  // COMPARE
  logic product_valid;
  logic product_probe;
  logic [10:0] compare_index;
  logic search_done;
  logic greater;
  logic replace;
  logic best_clock;
  logic [10:0] best_bin;
  logic metric_ok;

  assign greater = (product_candidate > product_best);
  assign replace = product_valid & ~product_probe & ((compare_index == 11'd0) | greater);

  always_ff @(posedge clk) begin
    if (clear) begin
      word_valid <= 1'b0;
      word_probe <= 1'b0;
      product_valid <= 1'b0;
      product_probe <= 1'b0;
      compare_index <= '0;
      search_done <= 1'b0;
    end else begin
      word_valid <= word_load;
      word_probe <= probe_launch;
      product_valid <= word_valid;
      product_probe <= word_probe;

      if (start) begin
        compare_index <= '0;
        search_done <= 1'b0;
      end else if (product_valid & ~product_probe) begin
        compare_index <= compare_index + 11'd1;
        search_done <= (compare_index == LAST_BIN);
      end
    end
  end

  rim_cg u_best_gate (
    .clk     (clk),
    .en      (replace),
    .test_en (scan_en),
    .gclk    (best_clock)
  );

  always_ff @(posedge best_clock) begin
    best_metric <= word_metric;
    best_energy <= word_energy;
    best_bin <= compare_index;
  end

  // single flop, plain enable
  always_ff @(posedge clk) begin
    if (product_valid & product_probe) begin
      metric_ok <= ~greater;
    end
  end

  // RAMP READS
  logic ramp_issue;
  logic [8:0] ramp_index;
  logic [RAMP_READ_LATENCY-1:0] ramp_pending;
  logic ramp_arrive;
  logic sum_low_valid;
  logic sum_high_valid;
  logic sums_final;

  assign ramp_rd_req = ramp_issue;
  assign ramp_rd_index = ramp_index;
  assign ramp_arrive = ramp_pending[RAMP_READ_LATENCY-1];

  // The reads are back to back, so the last high-part add is the first
  // cycle with a high-part add and no low-part add.
  always_ff @(posedge clk) begin
    if (clear) begin
      ramp_issue <= 1'b0;
      ramp_index <= '0;
      ramp_pending <= '0;
      sum_low_valid <= 1'b0;
      sum_high_valid <= 1'b0;
      sums_final <= 1'b0;
    end else begin
      ramp_pending <= {ramp_pending[RAMP_READ_LATENCY-2:0], ramp_rd_req};
      sum_low_valid <= ramp_arrive;
      sum_high_valid <= sum_low_valid;
      sums_final <= sum_high_valid & ~sum_low_valid;

      if (start) begin
        ramp_issue <= 1'b1;
        ramp_index <= '0;
      end else if (ramp_issue) begin
        ramp_index <= ramp_index + 9'd1;
        ramp_issue <= (ramp_index != LAST_PRB);
      end
    end
  end

  // RAMP WORD
  logic ramp_word_clock;
  logic [63:0] ramp_word;

  rim_cg u_ramp_word_gate (
    .clk     (clk),
    .en      (ramp_arrive),
    .test_en (scan_en),
    .gclk    (ramp_word_clock)
  );

  always_ff @(posedge ramp_word_clock) begin
    ramp_word <= ramp_rd_data;
  end

  // PRB SUMS
  // Each sum is added in two parts, bits 20:0 and then bits 40:21 one cycle
  // later with the carry, to keep a 41-bit add out of one cycle.
  logic divide_shift;
  logic sum0_low_load;
  logic sum0_high_load;
  logic sum1_low_load;
  logic sum1_high_load;
  logic sum0_low_clock;
  logic sum0_high_clock;
  logic sum1_low_clock;
  logic sum1_high_clock;
  logic [21:0] sum0_low_next;
  logic [21:0] sum1_low_next;
  logic [20:0] sum0_low;
  logic [20:0] sum1_low;
  logic sum0_carry;
  logic sum1_carry;
  logic [10:0] sum0_upper_word;
  logic [10:0] sum1_upper_word;
  logic [19:0] sum0_high;
  logic [19:0] sum1_high;
  logic [TSUM_W-1:0] total0;

  assign sum0_low_load = start | sum_low_valid;
  assign sum0_high_load = start | sum_high_valid;
  assign sum1_low_load = start | sum_low_valid | divide_shift;
  assign sum1_high_load = start | sum_high_valid | divide_shift;

  assign sum0_low_next = {1'b0, sum0_low} + {1'b0, ramp_word[20:0]};
  assign sum1_low_next = {1'b0, sum1_low} + {1'b0, ramp_word[52:32]};

  rim_cg u_sum0_low_gate (
    .clk     (clk),
    .en      (sum0_low_load),
    .test_en (scan_en),
    .gclk    (sum0_low_clock)
  );

  rim_cg u_sum0_high_gate (
    .clk     (clk),
    .en      (sum0_high_load),
    .test_en (scan_en),
    .gclk    (sum0_high_clock)
  );

  rim_cg u_sum1_low_gate (
    .clk     (clk),
    .en      (sum1_low_load),
    .test_en (scan_en),
    .gclk    (sum1_low_clock)
  );

  rim_cg u_sum1_high_gate (
    .clk     (clk),
    .en      (sum1_high_load),
    .test_en (scan_en),
    .gclk    (sum1_high_clock)
  );

  always_ff @(posedge sum0_low_clock) begin
    if (start) begin
      sum0_low <= '0;
    end else begin
      sum0_low <= sum0_low_next[20:0];
    end
    sum0_carry <= sum0_low_next[21];
    sum0_upper_word <= ramp_word[31:21];
  end

  always_ff @(posedge sum0_high_clock) begin
    if (start) begin
      sum0_high <= '0;
    end else begin
      sum0_high <= sum0_high + {9'd0, sum0_upper_word} + {19'd0, sum0_carry};
    end
  end

  // T1 also serves as the dividend shift register of the fit division
  always_ff @(posedge sum1_low_clock) begin
    if (start) begin
      sum1_low <= '0;
    end else if (divide_shift) begin
      sum1_low <= {sum1_low[19:0], 1'b0};
    end else begin
      sum1_low <= sum1_low_next[20:0];
    end
    sum1_carry <= sum1_low_next[21];
    sum1_upper_word <= ramp_word[63:53];
  end

  always_ff @(posedge sum1_high_clock) begin
    if (start) begin
      sum1_high <= '0;
    end else if (divide_shift) begin
      sum1_high <= {sum1_high[18:0], sum1_low[20]};
    end else begin
      sum1_high <= sum1_high + {9'd0, sum1_upper_word} + {19'd0, sum1_carry};
    end
  end

  assign total0 = {sum0_high, sum0_low};

  // POWER FLAGS
  logic flag_clock;
  logic total0_zero;
  logic power_ok;

  rim_cg u_flag_gate (
    .clk     (clk),
    .en      (sums_final),
    .test_en (scan_en),
    .gclk    (flag_clock)
  );

  always_ff @(posedge flag_clock) begin
    total0_zero <= (total0 == '0);
    power_ok <= (total0 >= TSUM_W'(power_threshold));
  end

  // DIVIDER CONTROL
  // Restoring division, one quotient bit every two cycles: the low 21 bits of
  // the trial subtraction in the first cycle, the high part and the choice in
  // the second. The fit division runs F - 2^11 = floor(T1 2^12 / T0) over all
  // 53 dividend bits; a fraction division starts from samples (w+1) / 2 and
  // runs 12 bits.
  logic divide_start;
  logic divide_fit_start;
  logic divide_active;
  logic divide_phase;
  logic divide_fit_mode;
  logic divide_first;
  logic [5:0] divide_count;
  logic divide_last;
  logic fit_finish;
  logic fit_done;

  assign divide_fit_start = sums_final;
  assign divide_start = divide_fit_start | (state == FRACTION_START);
  assign divide_last = divide_active & divide_phase & (divide_count == 6'd1);
  assign divide_shift = divide_active & divide_phase & divide_fit_mode;

  always_ff @(posedge clk) begin
    if (clear) begin
      divide_active <= 1'b0;
      divide_phase <= 1'b0;
      divide_fit_mode <= 1'b0;
      divide_first <= 1'b0;
      divide_count <= '0;
      fit_finish <= 1'b0;
      fit_done <= 1'b0;
    end else begin
      fit_finish <= divide_last & divide_fit_mode;

      if (start) begin
        fit_done <= 1'b0;
      end else if (fit_finish) begin
        fit_done <= 1'b1;
      end

      if (divide_start) begin
        divide_active <= 1'b1;
        divide_phase <= 1'b0;
        divide_fit_mode <= divide_fit_start;
        divide_first <= 1'b1;
        if (divide_fit_start) begin
          divide_count <= FIT_STEPS;
        end else begin
          divide_count <= FRACTION_STEPS;
        end
      end else if (divide_active) begin
        divide_phase <= ~divide_phase;
        if (divide_phase) begin
          divide_first <= 1'b0;
          divide_count <= divide_count - 6'd1;
          divide_active <= ~divide_last;
        end
      end
    end
  end

  // DIVIDER DATAPATH
  logic [13:0] fraction_numerator;
  logic [13:0] fraction_denominator;
  logic [TSUM_W-1:0] divisor;
  logic dividend_bit;
  logic [21:0] trial_low;
  logic [21:0] trial_high;
  logic quotient_bit;
  logic divide_low_load;
  logic divide_main_load;
  logic divide_low_clock;
  logic divide_main_clock;
  logic [20:0] difference_low;
  logic borrow_low;
  logic dividend_bit_held;
  logic [TSUM_W-1:0] remainder;
  logic [14:0] quotient;
  logic quotient_overflow;

  assign divisor = divide_fit_mode ? total0 : TSUM_W'(fraction_denominator);
  assign dividend_bit = divide_fit_mode ? sum1_high[19] : (divide_first & fraction_numerator[0]);
  assign trial_low = {1'b0, remainder[19:0], dividend_bit} - {1'b0, divisor[20:0]};
  assign trial_high = {1'b0, remainder[40:20]} - {2'b0, divisor[40:21]} - {21'd0, borrow_low};
  assign quotient_bit = ~trial_high[21];

  assign divide_low_load = divide_active & ~divide_phase;
  assign divide_main_load = divide_start | (divide_active & divide_phase);

  rim_cg u_divide_low_gate (
    .clk     (clk),
    .en      (divide_low_load),
    .test_en (scan_en),
    .gclk    (divide_low_clock)
  );

  rim_cg u_divide_main_gate (
    .clk     (clk),
    .en      (divide_main_load),
    .test_en (scan_en),
    .gclk    (divide_main_clock)
  );

  always_ff @(posedge divide_low_clock) begin
    difference_low <= trial_low[20:0];
    borrow_low <= trial_low[21];
    dividend_bit_held <= dividend_bit;
  end

  always_ff @(posedge divide_main_clock) begin
    if (divide_start) begin
      if (divide_fit_start) begin
        remainder <= '0;
      end else begin
        remainder <= TSUM_W'(fraction_numerator[13:1]);
      end
      quotient <= '0;
      quotient_overflow <= 1'b0;
    end else begin
      if (quotient_bit) begin
        remainder <= {trial_high[19:0], difference_low};
      end else begin
        remainder <= {remainder[39:0], dividend_bit_held};
      end
      quotient <= {quotient[13:0], quotient_bit};
      quotient_overflow <= quotient_overflow | quotient[14];
    end
  end

  // FIT
  // F = 0 when T0 = 0, and saturates at 2^15 - 1, which only a T1 above 7 T0 can reach.
  logic fit_clock;
  logic [15:0] fit_sum;
  logic [14:0] fit;

  assign fit_sum = {1'b0, quotient} + 16'd2048;

  rim_cg u_fit_gate (
    .clk     (clk),
    .en      (fit_finish),
    .test_en (scan_en),
    .gclk    (fit_clock)
  );

  always_ff @(posedge fit_clock) begin
    if (total0_zero) begin
      fit <= '0;
    end else if (quotient_overflow | fit_sum[15]) begin
      fit <= '1;
    end else begin
      fit <= fit_sum[14:0];
    end
  end

  // SAMPLES
  logic [10:0] samples_next;
  logic samples_clock;
  logic [10:0] samples;

  always_comb begin
    if (best_bin >= PEAK_OFFSET) begin
      samples_next = best_bin - PEAK_OFFSET;
    end else begin
      samples_next = best_bin + WRAP_OFFSET;
    end
  end

  rim_cg u_samples_gate (
    .clk     (clk),
    .en      (state == SAMPLES),
    .test_en (scan_en),
    .gclk    (samples_clock)
  );

  always_ff @(posedge samples_clock) begin
    samples <= samples_next;
  end

  // FRACTION OPERANDS
  // samples (w+1) and w 1,096 + samples, stepped once per whole-symbol candidate
  logic symbol_count_last;
  logic [2:0] symbol_count;
  logic fraction_load;
  logic fraction_clock;

  assign symbol_count_last = (symbol_count == 3'd7);
  assign fraction_load = (state == SAMPLES) | (state == FRACTION_SELECT);

  always_ff @(posedge clk) begin
    if (clear) begin
      symbol_count <= '0;
    end else if (state == SAMPLES) begin
      symbol_count <= '0;
    end else if (state == FRACTION_SELECT) begin
      symbol_count <= symbol_count + 3'd1;
    end
  end

  rim_cg u_fraction_gate (
    .clk     (clk),
    .en      (fraction_load),
    .test_en (scan_en),
    .gclk    (fraction_clock)
  );

  always_ff @(posedge fraction_clock) begin
    if (state == SAMPLES) begin
      fraction_numerator <= 14'(samples_next);
      fraction_denominator <= 14'(samples_next);
    end else begin
      fraction_numerator <= fraction_numerator + 14'(samples);
      fraction_denominator <= fraction_denominator + SYMBOL_STEP;
    end
  end

  // CANDIDATE ERROR
  logic [11:0] fraction;
  logic [14:0] candidate;
  logic [15:0] fit_above;
  logic [14:0] fit_below;
  logic error_clock;
  logic [14:0] fit_error;

  assign fraction = (fraction_denominator == '0) ? 12'd0 : quotient[11:0];
  assign candidate = {1'b0, symbol_count, 11'd0} + {3'd0, fraction};
  assign fit_above = {1'b0, fit} - {1'b0, candidate};
  assign fit_below = candidate - fit;

  rim_cg u_error_gate (
    .clk     (clk),
    .en      (state == FRACTION_ERROR),
    .test_en (scan_en),
    .gclk    (error_clock)
  );

  always_ff @(posedge error_clock) begin
    if (fit_above[15]) begin
      fit_error <= fit_below[14:0];
    end else begin
      fit_error <= fit_above[14:0];
    end
  end

  // WHOLE SYMBOLS
  logic choose;
  logic choice_clock;
  logic [14:0] best_error;
  logic [2:0] symbols;

  assign choose = (state == FRACTION_SELECT) & ((symbol_count == 3'd0) | (fit_error < best_error));

  rim_cg u_choice_gate (
    .clk     (clk),
    .en      (choose),
    .test_en (scan_en),
    .gclk    (choice_clock)
  );

  always_ff @(posedge choice_clock) begin
    best_error <= fit_error;
    symbols <= symbol_count;
  end

  // DELAY
  logic [13:0] symbol_start;
  logic delay_clock;
  logic [13:0] delay;

  always_comb begin
    case (symbols)
      3'd0: symbol_start = 14'd0;
      3'd1: symbol_start = 14'd1096;
      3'd2: symbol_start = 14'd2192;
      3'd3: symbol_start = 14'd3288;
      3'd4: symbol_start = 14'd4384;
      3'd5: symbol_start = 14'd5480;
      3'd6: symbol_start = 14'd6576;
      default: symbol_start = 14'd7672;
    endcase
  end

  rim_cg u_delay_gate (
    .clk     (clk),
    .en      (state == DELAY),
    .test_en (scan_en),
    .gclk    (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay <= symbol_start + 14'(samples);
  end

  // DISTANCE
  // delay x 639,558 = (39 delay) 2^14 + (291 delay) 2, formed by shifts and adds
  logic scale_first_clock;
  logic scale_second_clock;
  logic scale_third_clock;
  logic [15:0] times5;
  logic [16:0] times9;
  logic [14:0] times3;
  logic [18:0] times39;
  logic [21:0] times291;
  logic [18:0] product_high;
  logic [32:0] distance_product;
  logic distance_round;
  logic [16:0] distance;

  rim_cg u_scale_first_gate (
    .clk     (clk),
    .en      (state == SCALE_FIRST),
    .test_en (scan_en),
    .gclk    (scale_first_clock)
  );

  rim_cg u_scale_second_gate (
    .clk     (clk),
    .en      (state == SCALE_SECOND),
    .test_en (scan_en),
    .gclk    (scale_second_clock)
  );

  rim_cg u_scale_third_gate (
    .clk     (clk),
    .en      (state == SCALE_THIRD),
    .test_en (scan_en),
    .gclk    (scale_third_clock)
  );

  always_ff @(posedge scale_first_clock) begin
    times5 <= {2'd0, delay} + {delay, 2'd0};
    times9 <= {3'd0, delay} + {delay, 3'd0};
    times3 <= {1'd0, delay} + {delay, 1'd0};
  end

  always_ff @(posedge scale_second_clock) begin
    times39 <= {times5, 3'd0} - {5'd0, delay};
    times291 <= {times9, 5'd0} + {7'd0, times3};
  end

  always_ff @(posedge scale_third_clock) begin
    product_high <= times39 + {10'd0, times291[21:13]};
  end

  assign distance_product = {product_high, times291[12:0], 1'b0};
  assign distance_round = distance_product[15] & ((distance_product[14:0] != '0) | distance_product[16]);
  assign distance = distance_product[32:16] + {16'd0, distance_round};

  // PEAK METRIC
  logic [31:0] metric_high;
  logic metric_round;
  logic [31:0] peak_metric;

  assign metric_high = best_metric[39:8];
  assign metric_round = best_metric[7] & ((best_metric[6:0] != '0) | best_metric[8]);
  assign peak_metric = (&metric_high) ? metric_high : metric_high + {31'd0, metric_round};

  // REPORT
  logic detected;
  logic [127:0] report;

  assign detected = ~total0_zero & power_ok & metric_ok;

  always_comb begin
    report = '0;
    report[RPT_SAMPLES_LSB +: 11] = samples;
    report[RPT_SYMBOLS_LSB +: 4] = {1'b0, symbols};
    report[RPT_DELAY_LSB +: 14] = delay;
    report[RPT_DETECTED] = detected;
    report[RPT_SATURATED] = eval_saturated;
    report[RPT_PROTOCOL_ERROR] = eval_protocol_error;
    report[RPT_DISTANCE_LSB +: 17] = distance;
    report[RPT_FIT_LSB +: FIT_W] = fit;
    report[RPT_ENERGY_LSB +: EACC_W] = best_energy;
    report[RPT_RUN_LSB +: 8] = eval_run;
    report[RPT_METRIC_LSB +: 32] = peak_metric;
  end

  // MAIN SEQUENCE
  always_ff @(posedge clk) begin
    if (clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (eval_start) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (search_done & fit_done) begin
            state <= SAMPLES;
          end
        end
        SAMPLES: begin
          state <= FRACTION_START;
        end
        FRACTION_START: begin
          state <= FRACTION_DIVIDE;
        end
        FRACTION_DIVIDE: begin
          if (divide_last) begin
            state <= FRACTION_ERROR;
          end
        end
        FRACTION_ERROR: begin
          state <= FRACTION_SELECT;
        end
        FRACTION_SELECT: begin
          if (symbol_count_last) begin
            state <= DELAY;
          end else begin
            state <= FRACTION_START;
          end
        end
        DELAY: begin
          state <= SCALE_FIRST;
        end
        SCALE_FIRST: begin
          state <= SCALE_SECOND;
        end
        SCALE_SECOND: begin
          state <= SCALE_THIRD;
        end
        SCALE_THIRD: begin
          state <= LOAD;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REPORT REGISTER
  // The report register is also REPORT0 to REPORT3, which reset to 0.
  logic report_enable;
  logic report_gate_enable;
  logic report_clock;

  assign report_enable = (state == LOAD) & ~clear;
  assign report_gate_enable = report_enable | rst;

  rim_cg u_report_gate (
    .clk     (clk),
    .en      (report_gate_enable),
    .test_en (scan_en),
    .gclk    (report_clock)
  );

  always_ff @(posedge report_clock) begin
    if (rst) begin
      m_rpt_tdata <= '0;
    end else begin
      m_rpt_tdata <= report;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_load <= 1'b0;
    end else begin
      report_load <= report_enable;
    end
  end

  // REPORT HANDSHAKE
  // The reset is folded into the load and hold terms to keep m_rpt_tready
  // one gate from the valid register.
  logic report_hold;

  assign report_hold = m_rpt_tvalid & ~rst;

  always_ff @(posedge clk) begin
    m_rpt_tvalid <= report_enable | (report_hold & ~m_rpt_tready);
  end

  assign m_rpt_tlast = m_rpt_tvalid;
  assign report_taken = m_rpt_tvalid & m_rpt_tready;

  // PORT CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!bin_arrive || bin_rd_valid);
      assert (!ramp_arrive || ramp_rd_valid);
      assert (!(eval_start && busy));
      assert (!(divide_active && divide_phase && quotient_bit && trial_high[20]));
    end
  end

endmodule
