// Stream handshakes, framing checks, window and symbol counts and the run state.
module rim_seq
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        s_smp_tvalid,
  input  logic [1:0]  s_smp_tuser,
  input  logic        s_smp_tlast,
  output logic        s_smp_tready,
  output logic        smp_take,
  output logic        smp_beat0,
  output logic        smp_beat7,
  output smp_tag_t    smp_tag,
  input  logic        s_prb_tvalid,
  input  logic [3:0]  s_prb_tuser,
  input  logic        s_prb_tlast,
  output logic        s_prb_tready,
  output logic        prb_take,
  output logic [7:0]  prb_beat,
  output logic [2:0]  prb_symbol,
  output logic        prb_first,
  output logic        prb_phase,
  input  logic        corr_busy,
  input  logic        rsum_busy,
  input  logic        bins_busy,
  input  logic        ramp_busy,
  input  logic        bins_saturated,
  input  logic        ramp_saturated,
  input  logic        window_written,
  output logic        eval_start,
  output logic        eval_abort,
  output logic        eval_saturated,
  output logic        eval_protocol_error,
  output logic [7:0]  eval_run,
  output logic [31:0] run_metric_threshold,
  output logic [31:0] run_power_threshold,
  input  logic        report_load,
  input  logic        report_taken,
  input  logic        report_pending,
  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic [7:0]  cfg_acc_slots_m1,
  input  logic [31:0] cfg_metric_threshold,
  input  logic [31:0] cfg_power_threshold,
  output logic        running,
  output logic        idle,
  output logic        smp_frame_error,
  output logic        prb_frame_error,
  output logic [15:0] run_count,
  output logic [16:0] window_cycles
);

  localparam int WINDOW_BEATS = WINDOW_SAMPLES * BEATS_PER_SAMPLE;
  localparam int LONG_WINDOW_BEATS = (WINDOW_SAMPLES + LONG_EXTRA) * BEATS_PER_SAMPLE;
  localparam int LAST_BIN_ROW = (SYMBOL_LEN - 1) / BANKS;
  localparam int LAST_BIN_BANK = (SYMBOL_LEN - 1) % BANKS;
  localparam int LAST_PRB_BEAT = PRB_BEATS - 1;

  localparam logic [15:0] WINDOW_REST = 16'(WINDOW_BEATS - 1);
  localparam logic [15:0] LONG_WINDOW_REST = 16'(LONG_WINDOW_BEATS - 1);
  localparam logic [4:0]  PREFIX_SAMPLES = 5'(LONG_EXTRA);
  localparam logic [16:0] CYCLES_MAX = '1;

  typedef enum logic [2:0] {
    RUN_STOPPED,
    RUN_OPEN_WAIT,
    RUN_ACCUMULATE,
    RUN_EVALUATE,
    RUN_REPORT_WAIT
  } run_state_t;

  typedef enum logic [1:0] {
    SMP_WAIT_FIRST,
    SMP_ACTIVE,
    SMP_DONE
  } smp_state_t;

  typedef enum logic [1:0] {
    PRB_WAIT_BOUNDARY,
    PRB_WAIT_ZERO,
    PRB_ACTIVE,
    PRB_DONE
  } prb_state_t;

  // PIN REGISTERS
  logic       smp_valid_in;
  logic [1:0] smp_user_in;
  logic       smp_last_in;
  logic       smp_ready;
  logic       smp_ready_delayed;
  logic       prb_valid_in;
  logic [3:0] prb_user_in;
  logic       prb_last_in;
  logic       prb_ready;
  logic       prb_ready_delayed;

  always_ff @(posedge clk) begin
    smp_user_in <= s_smp_tuser;
    smp_last_in <= s_smp_tlast;
    prb_user_in <= s_prb_tuser;
    prb_last_in <= s_prb_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid_in <= 1'b0;
      smp_ready_delayed <= 1'b0;
      prb_valid_in <= 1'b0;
      prb_ready_delayed <= 1'b0;
    end else begin
      smp_valid_in <= s_smp_tvalid;
      smp_ready_delayed <= smp_ready;
      prb_valid_in <= s_prb_tvalid;
      prb_ready_delayed <= prb_ready;
    end
  end

  assign s_smp_tready = smp_ready;
  assign s_prb_tready = prb_ready;

  // STATE REGISTERS
  run_state_t run_state;
  run_state_t run_state_next;
  smp_state_t smp_state;
  smp_state_t smp_state_next;
  prb_state_t prb_state;
  prb_state_t prb_state_next;
  logic       smp_in_window;                     // between the first and last beat of a window
  logic       smp_in_window_next;
  logic       prb_last_seen;                     // last PRB beat taken had tlast
  logic       prb_last_seen_next;
  logic       phase;
  logic       quiet_once;
  logic       quiet_twice;

  // CONFIGURATION LATCH
  logic [7:0] acc_slots_m1;

  // SAMPLE COUNTERS
  logic [2:0]  smp_beat;                         // beat in sample of the next beat
  logic [15:0] smp_left;                         // beats of the window after the counted ones
  logic [4:0]  smp_prefix;                       // long-prefix samples still to skip
  logic        smp_first_sample;
  logic [1:0]  smp_symbol;
  logic [2:0]  smp_bank;
  logic [7:0]  smp_row;
  logic [7:0]  smp_window;                       // window index in the run

  // PRB COUNTERS
  logic [7:0]  prb_count;                        // beat in symbol of the next beat
  logic [3:0]  prb_index;                        // symbol index latched at beat 0
  logic [10:0] prb_counted;                      // counted symbols completed in the run

  // RUN CONTROL
  logic accumulating;
  logic accumulating_next;
  logic report_waiting;
  logic any_busy;
  logic shares_in;
  logic quiet;
  logic open_run;
  logic evaluate_go;
  logic restart;

  assign accumulating = run_state == RUN_ACCUMULATE;
  assign report_waiting = report_pending | report_load;
  assign any_busy = corr_busy | rsum_busy | bins_busy | ramp_busy;
  assign shares_in = accumulating & (smp_state == SMP_DONE) & (prb_state == PRB_DONE);
  assign quiet = shares_in & !any_busy;

  // A busy input may lag its unit's input by a cycle or two, so the shares
  // must be in and every unit quiet for three cycles running.
  assign evaluate_go = quiet & quiet_once & quiet_twice;

  always_comb begin
    run_state_next = run_state;
    open_run = 1'b0;

    case (run_state)
      RUN_STOPPED: begin
        if (cmd_start) begin
          if (report_waiting) begin
            run_state_next = RUN_OPEN_WAIT;
          end else begin
            run_state_next = RUN_ACCUMULATE;
            open_run = 1'b1;
          end
        end
      end
      RUN_OPEN_WAIT: begin
        if (!report_waiting) begin
          run_state_next = RUN_ACCUMULATE;
          open_run = 1'b1;
        end
      end
      RUN_ACCUMULATE: begin
        if (evaluate_go) begin
          run_state_next = RUN_EVALUATE;
        end
      end
      RUN_EVALUATE: begin
        if (report_load) begin
          run_state_next = RUN_REPORT_WAIT;
        end
      end
      // The sink can take the report in its load cycle, before this state is
      // entered, so an empty report register opens the run as well.
      RUN_REPORT_WAIT: begin
        if (report_taken | !report_pending) begin
          run_state_next = RUN_ACCUMULATE;
          open_run = 1'b1;
        end
      end
      default: begin
        run_state_next = RUN_STOPPED;
      end
    endcase

    if (cmd_stop) begin
      run_state_next = RUN_STOPPED;
      open_run = 1'b0;
    end
  end

  assign accumulating_next = run_state_next == RUN_ACCUMULATE;

  // SAMPLE FRAMING
  logic smp_accept;
  logic smp_receiving;
  logic smp_share_beat;
  logic smp_position_last;
  logic smp_error;
  logic smp_window_start;
  logic smp_window_beat;
  logic smp_window_end;
  logic smp_last_window;
  logic smp_long;
  logic smp_hold;
  logic [2:0] smp_beat_now;
  logic [1:0] smp_in_flight;

  assign smp_accept = smp_valid_in & smp_ready_delayed;
  assign smp_receiving = accumulating & (smp_state != SMP_DONE);
  assign smp_share_beat = (smp_state == SMP_ACTIVE) | smp_user_in[0];
  assign smp_position_last = smp_in_window & (smp_left == 16'd1);
  assign smp_last_window = smp_window == acc_slots_m1;
  assign smp_long = smp_user_in[0] & smp_user_in[1];

  // Out of frame: tuser[0] inside a window, or tlast not on the last beat by count.
  assign smp_error = smp_accept & smp_receiving & smp_share_beat & ((smp_user_in[0] & smp_in_window) | (smp_last_in != smp_position_last));

  // A beat with tuser[0] starts a window, also in the cycle of a restart. At
  // the first position by count a beat without tuser[0] starts a normal window.
  assign smp_window_start = smp_accept & smp_receiving & !smp_last_in & (smp_user_in[0] | (!restart & (smp_state == SMP_ACTIVE) & !smp_in_window));
  assign smp_window_beat = smp_accept & smp_receiving & smp_in_window & !restart;
  assign smp_window_end = smp_window_beat & smp_position_last;

  assign smp_beat_now = smp_window_start ? 3'd0 : smp_beat;
  assign smp_take = smp_window_start | smp_window_beat;
  assign smp_beat0 = smp_take & (smp_beat_now == 3'd0);
  assign smp_beat7 = smp_take & (smp_beat_now == 3'd7);

  // PRB FRAMING
  logic prb_accept;
  logic prb_receiving;
  logic prb_zero_start;
  logic prb_share_beat;
  logic prb_position_last;
  logic prb_error;
  logic prb_restart_start;
  logic prb_symbol_beat;
  logic prb_first_start;
  logic prb_counted_symbol;
  logic prb_last_symbol;
  logic prb_symbol_end;
  logic [7:0] prb_beat_now;

  assign prb_accept = prb_valid_in & prb_ready_delayed;
  assign prb_receiving = accumulating & (prb_state != PRB_DONE);
  assign prb_zero_start = prb_last_seen & (prb_user_in == 4'd0);
  assign prb_share_beat = (prb_state == PRB_ACTIVE) | ((prb_state == PRB_WAIT_ZERO) & prb_zero_start);
  assign prb_beat_now = (prb_state == PRB_ACTIVE) ? prb_count : 8'd0;
  assign prb_position_last = prb_beat_now == 8'(LAST_PRB_BEAT);
  assign prb_error = prb_accept & prb_receiving & prb_share_beat & (prb_last_in != prb_position_last);

  // In the cycle of a restart a first beat of symbol 0 starts the restarted run.
  assign prb_restart_start = restart & prb_accept & prb_receiving & prb_zero_start & !prb_last_in;
  assign prb_symbol_beat = prb_accept & prb_receiving & prb_share_beat & !restart;
  assign prb_first_start = prb_restart_start | (prb_symbol_beat & (prb_state == PRB_WAIT_ZERO));
  assign prb_counted_symbol = (prb_beat_now == 8'd0) ? (prb_user_in < 4'(COUNTED_SYMBOLS)) : (prb_index < 4'(COUNTED_SYMBOLS));
  assign prb_last_symbol = prb_counted == {acc_slots_m1, 3'b111};
  assign prb_symbol_end = prb_symbol_beat & prb_position_last;

  assign prb_take = prb_restart_start | (prb_symbol_beat & prb_counted_symbol);
  assign prb_beat = prb_beat_now;
  assign prb_symbol = (prb_beat_now == 8'd0) ? prb_user_in[2:0] : prb_index[2:0];
  assign prb_first = restart | (prb_state == PRB_WAIT_ZERO) | (prb_counted == 11'd0);
  assign prb_phase = phase;

  assign restart = smp_error | prb_error;

  // SAMPLE STREAM STATE
  always_comb begin
    smp_state_next = smp_state;
    smp_in_window_next = smp_in_window;

    if (open_run) begin
      smp_state_next = SMP_WAIT_FIRST;
      smp_in_window_next = 1'b0;
    end else if (accumulating & restart) begin
      if (smp_window_start) begin
        smp_state_next = SMP_ACTIVE;
        smp_in_window_next = 1'b1;
      end else begin
        smp_state_next = SMP_WAIT_FIRST;
        smp_in_window_next = 1'b0;
      end
    end else if (smp_window_start) begin
      smp_state_next = SMP_ACTIVE;
      smp_in_window_next = 1'b1;
    end else if (smp_window_end) begin
      smp_in_window_next = 1'b0;
      if (smp_last_window) begin
        smp_state_next = SMP_DONE;
      end
    end
  end

  // PRB STREAM STATE
  assign prb_last_seen_next = prb_accept ? prb_last_in : prb_last_seen;

  always_comb begin
    prb_state_next = prb_state;

    if (open_run) begin
      prb_state_next = prb_last_seen_next ? PRB_WAIT_ZERO : PRB_WAIT_BOUNDARY;
    end else if (accumulating & restart) begin
      if (prb_restart_start) begin
        prb_state_next = PRB_ACTIVE;
      end else begin
        prb_state_next = prb_last_seen_next ? PRB_WAIT_ZERO : PRB_WAIT_BOUNDARY;
      end
    end else if (prb_accept & prb_receiving) begin
      case (prb_state)
        PRB_WAIT_BOUNDARY: begin
          if (prb_last_in) begin
            prb_state_next = PRB_WAIT_ZERO;
          end
        end
        PRB_WAIT_ZERO: begin
          if (prb_symbol_beat) begin
            prb_state_next = PRB_ACTIVE;
          end
        end
        PRB_ACTIVE: begin
          if (prb_symbol_end & prb_counted_symbol & prb_last_symbol) begin
            prb_state_next = PRB_DONE;
          end
        end
        default: begin
          prb_state_next = PRB_DONE;
        end
      endcase
    end
  end

  // READIES
  // The sample ready for the next cycle stays high while the share needs at
  // least one beat more than the beat in the input register and the beat
  // that the pin may take in this cycle.
  logic smp_pace;
  logic smp_ready_next;
  logic prb_ready_next;

  assign smp_in_flight = {1'b0, smp_window_beat} + {1'b0, smp_ready};
  assign smp_hold = accumulating & !restart & smp_in_window & smp_last_window & (smp_left <= {14'd0, smp_in_flight});
  assign smp_pace = (BEAT_CYCLES == 1) | !smp_ready;
  assign smp_ready_next = accumulating_next & (smp_state_next != SMP_DONE) & !smp_hold & smp_pace;

  // A PRB beat taken at the pin sits in the input register in the next
  // cycle, which must be a read cycle (phase high).
  assign prb_ready_next = phase & accumulating_next & (prb_state_next != PRB_DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      run_state <= RUN_STOPPED;
      smp_state <= SMP_WAIT_FIRST;
      smp_in_window <= 1'b0;
      prb_state <= PRB_WAIT_BOUNDARY;
      prb_last_seen <= 1'b0;
      phase <= 1'b0;
      smp_ready <= 1'b0;
      prb_ready <= 1'b0;
      quiet_once <= 1'b0;
      quiet_twice <= 1'b0;
    end else begin
      run_state <= run_state_next;
      smp_state <= smp_state_next;
      smp_in_window <= smp_in_window_next;
      prb_state <= prb_state_next;
      prb_last_seen <= prb_last_seen_next;
      phase <= !phase;
      smp_ready <= smp_ready_next;
      prb_ready <= prb_ready_next;
      quiet_once <= quiet;
      quiet_twice <= quiet & quiet_once;
    end
  end

  // CONFIGURATION LATCH
  logic config_enable;
  logic config_clk;

  assign config_enable = open_run | rst;

  rim_cg u_config_gate (
    .clk     (clk),
    .en      (config_enable),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      acc_slots_m1 <= 8'd0;
      run_metric_threshold <= 32'd0;
      run_power_threshold <= 32'd0;
    end else begin
      acc_slots_m1 <= cfg_acc_slots_m1;
      run_metric_threshold <= cfg_metric_threshold;
      run_power_threshold <= cfg_power_threshold;
    end
  end

  // SAMPLE COUNTERS
  logic smp_count_enable;
  logic smp_count_clk;
  logic smp_bin_wrap;

  assign smp_count_enable = smp_take | rst;
  assign smp_bin_wrap = (smp_row == 8'(LAST_BIN_ROW)) & (smp_bank == 3'(LAST_BIN_BANK));

  rim_cg u_smp_count_gate (
    .clk     (clk),
    .en      (smp_count_enable),
    .test_en (scan_en),
    .gclk    (smp_count_clk)
  );

  always_ff @(posedge smp_count_clk) begin
    if (rst) begin
      smp_beat <= 3'd0;
      smp_left <= 16'd0;
      smp_prefix <= 5'd0;
      smp_first_sample <= 1'b0;
      smp_symbol <= 2'd0;
      smp_bank <= 3'd0;
      smp_row <= 8'd0;
      smp_window <= 8'd0;
    end else if (smp_window_start) begin
      smp_beat <= 3'd1;
      smp_left <= smp_long ? LONG_WINDOW_REST : WINDOW_REST;
      smp_prefix <= smp_long ? PREFIX_SAMPLES : 5'd0;
      smp_first_sample <= 1'b1;
      smp_symbol <= 2'd0;
      smp_bank <= 3'd0;
      smp_row <= 8'd0;
      if (restart | (smp_state == SMP_WAIT_FIRST)) begin
        smp_window <= 8'd0;
      end
    end else begin
      smp_beat <= smp_beat + 3'd1;
      smp_left <= smp_left - 16'd1;

      if (smp_beat == 3'd7) begin
        smp_first_sample <= 1'b0;

        if (smp_prefix != 5'd0) begin
          smp_prefix <= smp_prefix - 5'd1;
        end else if (smp_bin_wrap) begin
          smp_bank <= 3'd0;
          smp_row <= 8'd0;
          smp_symbol <= smp_symbol + 2'd1;
        end else if (smp_bank == 3'(BANKS - 1)) begin
          smp_bank <= 3'd0;
          smp_row <= smp_row + 8'd1;
        end else begin
          smp_bank <= smp_bank + 3'd1;
        end
      end

      if (smp_window_end & !smp_last_window) begin
        smp_window <= smp_window + 8'd1;
      end
    end
  end

  // SAMPLE TAG
  assign smp_tag.window_first = smp_first_sample;
  assign smp_tag.window_last = smp_position_last;
  assign smp_tag.bin_en = smp_prefix == 5'd0;
  assign smp_tag.bin_first = (smp_window == 8'd0) & (smp_symbol == 2'd0);
  assign smp_tag.bank = smp_bank;
  assign smp_tag.row = smp_row;

  // PRB COUNTERS
  logic prb_count_enable;
  logic prb_count_clk;

  assign prb_count_enable = prb_accept | rst;

  rim_cg u_prb_count_gate (
    .clk     (clk),
    .en      (prb_count_enable),
    .test_en (scan_en),
    .gclk    (prb_count_clk)
  );

  always_ff @(posedge prb_count_clk) begin
    if (rst) begin
      prb_count <= 8'd0;
      prb_index <= 4'd0;
      prb_counted <= 11'd0;
    end else if (prb_first_start) begin
      prb_count <= 8'd1;
      prb_index <= 4'd0;
      prb_counted <= 11'd0;
    end else if (prb_symbol_beat) begin
      if (prb_position_last) begin
        prb_count <= 8'd0;
      end else begin
        prb_count <= prb_count + 8'd1;
      end

      if (prb_beat_now == 8'd0) begin
        prb_index <= prb_user_in;
      end

      if (prb_symbol_end & prb_counted_symbol) begin
        prb_counted <= prb_counted + 11'd1;
      end
    end
  end

  // EVALUATION AND FLAGS
  logic saturated;
  logic protocol_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      eval_start <= 1'b0;
      eval_abort <= 1'b0;
      smp_frame_error <= 1'b0;
      prb_frame_error <= 1'b0;
      saturated <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      eval_start <= evaluate_go & !cmd_stop;
      eval_abort <= cmd_stop & (run_state == RUN_EVALUATE);
      smp_frame_error <= smp_error;
      prb_frame_error <= prb_error;

      // A saturation pulse in the cycle of an opening or restart belongs to the dropped run.
      if (open_run | (accumulating & restart)) begin
        saturated <= 1'b0;
      end else if (bins_saturated | ramp_saturated) begin
        saturated <= 1'b1;
      end

      if (restart) begin
        protocol_error <= 1'b1;
      end else if (report_load) begin
        protocol_error <= 1'b0;
      end
    end
  end

  assign eval_saturated = saturated;
  assign eval_protocol_error = protocol_error;
  assign eval_run = run_count[7:0] + 8'd1;

  // RUN COUNT
  logic run_count_enable;
  logic run_count_clk;

  assign run_count_enable = report_load | rst;

  rim_cg u_run_count_gate (
    .clk     (clk),
    .en      (run_count_enable),
    .test_en (scan_en),
    .gclk    (run_count_clk)
  );

  always_ff @(posedge run_count_clk) begin
    if (rst) begin
      run_count <= 16'd0;
    end else begin
      run_count <= run_count + 16'd1;
    end
  end

  // WINDOW CYCLES
  // One count runs from the acceptance of a window's first beat, which was
  // one cycle before it reached the input register. At the window's last beat
  // it moves to the second count, which waits for the window's last bin write
  // while the next window is counted.
  logic [16:0] cycles_window;
  logic [16:0] cycles_pending;
  logic        window_cycles_enable;
  logic        window_cycles_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycles_window <= 17'd0;
      cycles_pending <= 17'd0;
    end else begin
      if (smp_window_start) begin
        cycles_window <= 17'd2;
      end else if (cycles_window != CYCLES_MAX) begin
        cycles_window <= cycles_window + 17'd1;
      end

      if (smp_window_end) begin
        cycles_pending <= (cycles_window != CYCLES_MAX) ? cycles_window + 17'd1 : CYCLES_MAX;
      end else if (cycles_pending != CYCLES_MAX) begin
        cycles_pending <= cycles_pending + 17'd1;
      end
    end
  end

  assign window_cycles_enable = window_written | rst;

  rim_cg u_window_cycles_gate (
    .clk     (clk),
    .en      (window_cycles_enable),
    .test_en (scan_en),
    .gclk    (window_cycles_clk)
  );

  always_ff @(posedge window_cycles_clk) begin
    if (rst) begin
      window_cycles <= 17'd0;
    end else begin
      window_cycles <= cycles_pending;
    end
  end

  // STATUS
  assign running = run_state != RUN_STOPPED;
  assign idle = (run_state == RUN_STOPPED) & !any_busy;

endmodule
