`timescale 1ns/1ps
// Self-checking top-level testbench of the delay estimator, driven by the scenario files of the model.
module rim_tb;
  import rim_pkg::*;

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_ACC_SLOTS = 16'h0008;
  localparam logic [15:0] ADDR_METRIC_THRESHOLD = 16'h000C;
  localparam logic [15:0] ADDR_POWER_THRESHOLD = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0018;
  localparam logic [15:0] ADDR_RUN_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_WINDOW_CYCLES = 16'h0020;
  localparam logic [15:0] ADDR_REPORT0 = 16'h0030;
  localparam logic [15:0] ADDR_BIN = 16'h4000;
  localparam logic [15:0] ADDR_RAMP = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h5249_4D00 | 32'(LANES);
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // BENCH TIMING
  localparam longint RESET_CYCLES = 16;          // minimum reset length of the interface
  localparam longint RESET_SETTLE = 8;           // cycles for reset to reach the outputs of both domains
  localparam longint RESET_QUIET = 4;            // cycles after reset with every ready and valid low
  localparam longint IRQ_DELAY = 5;              // 3 cycles of the interface plus the register crossing
  localparam longint STOP_DELAY = 2;             // readies low after the response to CTRL.RUN = 0
  localparam int STALL_CYCLES = 4000;            // report sink stall before random ready
  localparam longint IDLE_CYCLES = 2000;         // a stream this long without a transfer lets the other one go
  localparam longint PROGRESS_CYCLES = 100000;   // watchdog: no transfer on any port
  localparam longint QUIET_CYCLES = 4000;        // end of run: longer than one evaluation
  localparam longint WINDOW_BEATS = 35072;
  localparam longint LONG_WINDOW_BEATS = 35200;
  localparam longint SLOT_BEATS = 1918;
  localparam longint THROUGHPUT_GOAL = 35136;
  localparam longint EVAL_CYCLES = 2420;         // evaluation start to report load
  // From the bench's count of the last beat of a share to the evaluation
  // start: the accumulation pipelines drain, then stay empty for three cycles.
  // With 4 lanes the upper half of the last beat enters the lanes a cycle later.
  localparam longint SMP_DRAIN_CYCLES = 20 + BEAT_CYCLES;
  localparam longint PRB_DRAIN_CYCLES = 9;
  localparam longint STRETCH_CYCLES = 50000;     // two sample stalls stretch a window past the WINDOW_CYCLES range
  localparam logic [31:0] WINDOW_CYCLES_LIMIT = 32'h0001_FFFF;
  localparam int WINDOW_LINE_BYTES = 66;         // 65 hex digits and a newline
  localparam int MEET_WAIT_CYCLES = 1000;        // a held stray sample beat waits at most this long for its PRB beat
  localparam int MAX_ERRORS = 20;
  localparam longint FOREVER = 64'h0100_0000_0000_0000;

  bit write_done;                                // ends of two transfers started together
  bit read_done;

  // SCENARIO EVENTS
  localparam int EVENT_CFG = 0;
  localparam int EVENT_RESET = 1;
  localparam int EVENT_STOP = 2;
  localparam int EVENT_BINS = 3;
  localparam int EVENT_RAMP = 4;
  localparam int EVENT_EVALSTOP = 5;
  localparam int EVENT_SWEEP = 6;

  // REPORT SINK MODES
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STALL = 2;

  // RUN STATE AS WRITTEN
  localparam int CTRL_STOPPED = 0;
  localparam int CTRL_RUNNING = 1;
  localparam int CTRL_CHANGING = 2;

  // DUT PORTS
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic [255:0] s_smp_tdata;
  logic [1:0] s_smp_tuser;
  logic s_smp_tlast;
  logic s_smp_tvalid;
  logic s_smp_tready;

  logic [63:0] s_prb_tdata;
  logic [3:0] s_prb_tuser;
  logic s_prb_tlast;
  logic s_prb_tvalid;
  logic s_prb_tready;

  logic [127:0] m_rpt_tdata;
  logic m_rpt_tlast;
  logic m_rpt_tvalid;
  logic m_rpt_tready;

  logic irq;

  logic [15:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [15:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  rim dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_smp_tdata(s_smp_tdata),
    .s_smp_tuser(s_smp_tuser),
    .s_smp_tlast(s_smp_tlast),
    .s_smp_tvalid(s_smp_tvalid),
    .s_smp_tready(s_smp_tready),
    .s_prb_tdata(s_prb_tdata),
    .s_prb_tuser(s_prb_tuser),
    .s_prb_tlast(s_prb_tlast),
    .s_prb_tvalid(s_prb_tvalid),
    .s_prb_tready(s_prb_tready),
    .m_rpt_tdata(m_rpt_tdata),
    .m_rpt_tlast(m_rpt_tlast),
    .m_rpt_tvalid(m_rpt_tvalid),
    .m_rpt_tready(m_rpt_tready),
    .irq(irq),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  // RUN OPTIONS
  string test_name;
  int unsigned seed;
  real period_ns;
  bit smp_gaps;                                  // random gaps in the sample stream
  bit prb_gaps;                                  // random gaps of 0 to 3 cycles in the PRB stream
  bit prb_ahead;                                 // samples of a run wait for the PRB share
  bit prb_behind;                                // PRB symbols of a run wait for the sample share
  int sink_mode;
  bit sink_hold;                                 // sink ready held low by the control process
  bit axil_random_ready;                         // bready and rready random, else held high
  bit axil_apart;                                // AW and W offered at independent delays
  bit frame_possible;                            // framing errors expected in this run
  logic [2:0] irq_enable_value;

  // ERRORS
  int errors;
  bit finished;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("[%0t] %0d of %0d reports checked, %0d sample beats and %0d PRB beats taken, %0d loads, %0d cycles",
             $time, rpt_checked, rpt_total, smp_taken, prb_taken, loads_total, tick);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%0t] BENCH FAIL: %0d errors", $time, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("[%0t] too many errors, run stopped", $time);
      finish_run();
    end
  endfunction

  // RANDOM NUMBERS
  int unsigned random_smp;
  int unsigned random_prb;
  int unsigned random_sink;
  int unsigned random_axil;
  int unsigned random_control;

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [255:0] random_wide(ref int unsigned state);
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = next_random(state);
    return value;
  endfunction

  // CLOCKS
  int period_ps;
  realtime high_time;
  realtime low_first;
  realtime low_second;
  logic sample_point;                            // rises between the falling and the rising edge of clk

  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    sample_point = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_first = ((period_ps - period_ps / 2) / 2) / 1000.0;
    low_second = (period_ps - period_ps / 2 - (period_ps - period_ps / 2) / 2) / 1000.0;
    forever begin
      #(low_first);
      sample_point = 1'b1;
      #(low_second);
      clk = 1'b1;
      axil_clk = !axil_clk;
      sample_point = 1'b0;
      #(high_time);
      clk = 1'b0;
    end
  end

  // RTL ASSERTIONS
  // The assertions are off until the first reset has reached both clock domains. They are
  // disabled while the domain's reset register is not 0, but a random start can leave that
  // register at 0 before the reset pin is seen.
  initial begin
    $assertoff;
    repeat (RESET_SETTLE)
      @(negedge clk);
    $asserton;
  end

  // AXI4-Lite drive points are the falling edges of clk before a rising edge of axil_clk
  task automatic axil_step();
    do
      @(negedge clk);
    while (axil_clk !== 1'b0);
  endtask

  // SCENARIO
  string scenario_path;
  string smp_files[$];
  string prb_files[$];
  logic [127:0] rpt_expected[$];
  int event_kind[$];
  longint event_a[$];
  longint event_b[$];
  longint event_c[$];
  longint event_d[$];
  logic [63:0] event_word[$];
  string event_name[$];
  int event_reports_before[$];
  int rpt_total;
  logic [7:0] cfg_slots;
  logic [31:0] cfg_metric;
  logic [31:0] cfg_power;

  function automatic bit is_space(byte c);
    return c == " " || c == "\t" || c == "\n" || c == "\r";
  endfunction

  function automatic string trim(string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && is_space(text.getc(first)))
      first++;
    while (last >= first && is_space(text.getc(last)))
      last--;
    if (first > last)
      return "";
    return text.substr(first, last);
  endfunction

  function automatic bit has_slash(string text);
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) == "/")
        return 1'b1;
    return 1'b0;
  endfunction

  // Case file names resolve as a path, then under tests/cases/ and tests/cases/KIND/, with or without .hex
  function automatic int open_case(string kind, string name, output string path);
    string candidates[$];
    int fd;
    candidates.push_back(name);
    candidates.push_back({"tests/cases/", name});
    candidates.push_back({"tests/cases/", kind, "/", name, ".hex"});
    candidates.push_back({"tests/cases/", kind, "/", name});
    candidates.push_back({"tests/cases/", name, ".hex"});
    foreach (candidates[i]) begin
      if (i > 0 && has_slash(name) && i != 1)
        continue;
      fd = $fopen(candidates[i], "r");
      if (fd != 0) begin
        path = candidates[i];
        return fd;
      end
    end
    path = name;
    return 0;
  endfunction

  task automatic read_scenario();
    int fd;
    int count;
    int line_number;
    string line;
    string text;
    string keyword;
    string name;
    logic [127:0] value;
    longint a;
    longint b;
    longint c;
    longint d;
    logic [63:0] word;
    logic [31:0] ha;
    logic [31:0] hb;
    logic [31:0] hc;
    scenario_path = {"tests/cases/", test_name, ".txt"};
    fd = $fopen(scenario_path, "r");
    if (fd == 0) begin
      fail($sformatf("scenario file %s cannot be opened", scenario_path));
      finish_run();
    end
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0)
        break;
      line_number++;
      text = trim(line);
      if (text.len() > 0 && text.getc(0) == "#") begin
        keyword = "";
        name = "";
        count = $sscanf(text, "# %s %s holds %d beats", keyword, name, a);
        if (count == 3 && (keyword == "win" || keyword == "prb"))
          stated_beats[{keyword, " ", name}] = int'(a);
        continue;
      end
      if (text.len() == 0)
        continue;
      keyword = "";
      count = $sscanf(text, "%s", keyword);
      if (keyword == "cfg") begin
        count = $sscanf(text, "%s %h %h %h", keyword, ha, hb, hc);
        if (count != 4)
          fail($sformatf("%s:%0d: cfg needs three hex values", scenario_path, line_number));
        event_kind.push_back(EVENT_CFG);
        event_a.push_back(longint'(ha));
        event_b.push_back(longint'(hb));
        event_c.push_back(longint'(hc));
        event_d.push_back(0);
        event_word.push_back('0);
        event_name.push_back("");
        event_reports_before.push_back(rpt_expected.size());
      end else if (keyword == "win" || keyword == "prb" || keyword == "bins" || keyword == "ramp") begin
        name = "";
        count = $sscanf(text, "%s %s", keyword, name);
        if (count != 2)
          fail($sformatf("%s:%0d: %s needs a name", scenario_path, line_number, keyword));
        if (keyword == "win") begin
          smp_files.push_back(name);
        end else if (keyword == "prb") begin
          prb_files.push_back(name);
        end else begin
          event_kind.push_back(keyword == "bins" ? EVENT_BINS : EVENT_RAMP);
          event_a.push_back(0);
          event_b.push_back(0);
          event_c.push_back(0);
          event_d.push_back(0);
          event_word.push_back('0);
          event_name.push_back(name);
          event_reports_before.push_back(rpt_expected.size());
        end
      end else if (keyword == "rpt") begin
        count = $sscanf(text, "%s %h", keyword, value);
        if (count != 2)
          fail($sformatf("%s:%0d: rpt needs a 128-bit hex value", scenario_path, line_number));
        rpt_expected.push_back(value);
      end else if (keyword == "reset" || keyword == "stop") begin
        count = $sscanf(text, "%s %d %d", keyword, a, b);
        if (count != 3)
          fail($sformatf("%s:%0d: %s needs two beat counts", scenario_path, line_number, keyword));
        event_kind.push_back(keyword == "reset" ? EVENT_RESET : EVENT_STOP);
        event_a.push_back(a);
        event_b.push_back(b);
        event_c.push_back(0);
        event_d.push_back(0);
        event_word.push_back('0);
        event_name.push_back("");
        event_reports_before.push_back(rpt_expected.size());
      end else if (keyword == "evalstop" || keyword == "sweep") begin
        word = '0;
        if (keyword == "evalstop")
          count = $sscanf(text, "%s %d %d %d %d %h", keyword, a, b, c, d, word);
        else
          count = $sscanf(text, "%s %d %d %d %d", keyword, a, b, c, d) + 1;
        if (count != 6)
          fail($sformatf("%s:%0d: %s needs four counts%s", scenario_path, line_number, keyword,
                         keyword == "evalstop" ? " and a bin word" : ""));
        event_kind.push_back(keyword == "evalstop" ? EVENT_EVALSTOP : EVENT_SWEEP);
        event_a.push_back(a);
        event_b.push_back(b);
        event_c.push_back(c);
        event_d.push_back(d);
        event_word.push_back(word);
        event_name.push_back("");
        event_reports_before.push_back(rpt_expected.size());
      end else begin
        fail($sformatf("%s:%0d: unknown line '%s'", scenario_path, line_number, text));
      end
    end
    $fclose(fd);
    rpt_total = rpt_expected.size();
    $display("[%0t] scenario %s: %0d windows, %0d PRB slots, %0d reports, %0d control lines", $time,
             scenario_path, smp_files.size(), prb_files.size(), rpt_total, event_kind.size());
    if (event_kind.size() == 0 || event_kind[0] != EVENT_CFG)
      fail($sformatf("%s: the first control line must be cfg", scenario_path));
  endtask

  // SHARED STATE
  longint tick;                                  // clk cycles, counted at the sample points
  longint tick_limit;
  longint last_progress_tick;
  bit in_reset;
  bit reset_seen;
  longint reset_tick;
  longint quiet_latency;                         // most reset cycles seen with a ready or valid output high
  longint reset_low_ticks;
  longint release_ticks;
  bit sources_on;
  int ctrl_state;
  longint ctrl_stopped_tick;
  logic [2:0] ie_shadow;
  bit rd_pending;                                // a report was loaded and REPORT_DONE not yet cleared
  longint irq_unsure_until;
  logic [3:0] irq_history;                       // irq of the last four cycles
  longint load_tick;
  longint eval_expected_tick;                    // report load due a fixed time after the last share beat
  int loads_total;
  int loads_since_reset;
  logic [127:0] last_loaded_report;
  int rpt_taken;
  int rpt_checked;
  bit service_on;
  bit service_busy;
  bit snapshot_armed;
  bit snapshot_checked;
  logic [127:0] snapshot_report;
  bit figure_done;
  logic [1:0] frame_bits_seen;                   // STATUS framing bits seen since the last report
  logic [3:0] lanes_read;

  // CASE FILE SIZES
  // The scenario states every stream file's beat count. A file that gives another count was
  // changed or cut after the scenario was written, and its run would fail for no fault of the block.
  int stated_beats[string];

  function automatic void check_file_beats(string kind, string name, int beats);
    string key;
    key = {kind, " ", name};
    if (!stated_beats.exists(key))
      fail($sformatf("%s: no beat count stated for %s file %s", scenario_path, kind, name));
    else if (stated_beats[key] != beats)
      fail($sformatf("%s file %s gave %0d beats, the scenario states %0d: the file changed or was cut",
                     kind, name, beats, stated_beats[key]));
  endfunction

  // SAMPLE SOURCE
  int smp_fd;
  int smp_file_index;
  int smp_file_beats;
  logic [259:0] smp_beat;                        // {0, tlast, tuser[1], tuser[0], tdata}
  bit smp_have;
  int smp_gap;
  bit smp_xfer;
  bit smp_exhausted;
  longint smp_taken;
  longint smp_pause_at;
  longint smp_last_xfer_tick;
  longint stretch_at;                            // sample count at which the source stalls twice
  bit meet_mode;                                 // a stray first beat is offered with the first beat of a PRB slot
  bit window_cut;                                // the window file in reading ends early without tlast
  bit smp_stray;                                 // the fetched beat is the stray first beat after a cut window
  int stray_wait;
  bit window_open;
  bit window_long;
  bit window_steady;
  longint window_beats;
  longint window_start_tick;
  int windows_done;
  bit last_window_long;
  bit last_window_steady;
  longint last_window_span;

  // A window file shorter than a window whose last line has no tlast
  function automatic bit cut_without_last(int fd);
    int status;
    int size;
    int count;
    logic [259:0] beat;
    status = $fseek(fd, 0, 2);
    size = $ftell(fd);
    if (size >= int'(WINDOW_BEATS) * WINDOW_LINE_BYTES || size < WINDOW_LINE_BYTES) begin
      status = $fseek(fd, 0, 0);
      return 1'b0;
    end
    status = $fseek(fd, size - WINDOW_LINE_BYTES, 0);
    count = $fscanf(fd, "%h", beat);
    status = $fseek(fd, 0, 0);
    return count == 1 && !beat[258];
  endfunction

  function automatic bit smp_fetch();
    string path;
    forever begin
      if (smp_fd == 0) begin
        if (smp_file_index >= smp_files.size())
          return 1'b0;
        smp_fd = open_case("win", smp_files[smp_file_index], path);
        if (smp_fd == 0) begin
          fail($sformatf("window file %s cannot be opened", smp_files[smp_file_index]));
          finish_run();
          return 1'b0;
        end
        smp_file_index++;
        smp_file_beats = 0;
        if (meet_mode) begin
          smp_stray = window_cut;
          window_cut = cut_without_last(smp_fd);
          if (window_cut)
            prb_meet_armed = 1'b1;
        end
      end
      if ($fscanf(smp_fd, "%h", smp_beat) == 1) begin
        smp_file_beats++;
        return 1'b1;
      end
      $fclose(smp_fd);
      smp_fd = 0;
      check_file_beats("win", smp_files[smp_file_index - 1], smp_file_beats);
    end
  endfunction

  // With the PRB stream ahead, a sample beat is offered only while the PRB stream stands still
  function automatic bit smp_gate_open();
    return !prb_ahead || tick - prb_last_xfer_tick >= IDLE_CYCLES || prb_exhausted;
  endfunction

  function automatic void smp_taken_beat();
    bit first;
    bit last;
    first = smp_beat[256];
    last = smp_beat[258];
    if (first) begin
      window_open = 1'b1;
      window_long = smp_beat[257];
      window_steady = 1'b1;
      window_beats = 0;
      window_start_tick = tick;
    end
    if (window_open) begin
      if (window_beats > 0 && tick - smp_last_xfer_tick != longint'(BEAT_CYCLES))
        window_steady = 1'b0;
      window_beats++;
    end
    if (last && window_open) begin
      window_open = 1'b0;
      windows_done++;
      last_window_long = window_long;
      last_window_span = tick - window_start_tick;
      last_window_steady = window_steady && window_beats == (window_long ? LONG_WINDOW_BEATS : WINDOW_BEATS);
      if (test_name == "workload" && !last_window_steady)
        fail($sformatf("window %0d: %0d beats taken in %0d cycles, not one beat every %0d cycles",
                       windows_done, window_beats, last_window_span + 1, BEAT_CYCLES));
    end
    smp_taken++;
    smp_last_xfer_tick = tick;
    last_progress_tick = tick;
    smp_have = 1'b0;
  endfunction

  always @(negedge clk) begin
    if (smp_xfer) begin
      smp_taken_beat();
      s_smp_tvalid = 1'b0;
    end
    smp_xfer = 1'b0;
    if (in_reset) begin
      s_smp_tvalid = 1'b0;
    end else if (!s_smp_tvalid) begin
      if (!smp_have && sources_on) begin
        smp_have = smp_fetch();
        smp_exhausted = !smp_have;
        if (smp_have) begin
          smp_gap = 0;
          if (smp_gaps && next_random(random_smp) % 4 == 0)
            smp_gap = 1 + next_random(random_smp) % 3;
          if (smp_taken == stretch_at || smp_taken == stretch_at + 1)
            smp_gap = int'(STRETCH_CYCLES);
        end
      end
      if (smp_have && smp_stray) begin
        // the stray beat and the held PRB beat are offered together when both readies are high
        if (prb_meet_waiting && s_smp_tready === 1'b1 && s_prb_tready === 1'b1) begin
          s_smp_tdata = smp_beat[255:0];
          s_smp_tuser = smp_beat[257:256];
          s_smp_tlast = smp_beat[258];
          s_smp_tvalid = 1'b1;
          s_prb_tdata = prb_beat[63:0];
          s_prb_tuser = prb_beat[67:64];
          s_prb_tlast = prb_beat[68];
          s_prb_tvalid = 1'b1;
          prb_xfer = 1'b1;
          prb_meet_waiting = 1'b0;
          prb_meet_armed = 1'b0;
          smp_stray = 1'b0;
          meets++;
          $display("[%0t] stray sample beat offered with the first beat of a PRB slot", $time);
        end else if (stray_wait++ == MEET_WAIT_CYCLES) begin
          // both readies never high together: the two beats go separately, with the same report
          $display("[%0t] stray sample beat offered alone: the readies were never high together", $time);
          prb_meet_waiting = 1'b0;
          prb_meet_armed = 1'b0;
          smp_stray = 1'b0;
        end
      end else if (smp_have && smp_taken != smp_pause_at && smp_gap == 0 && smp_gate_open()) begin
        s_smp_tdata = smp_beat[255:0];
        s_smp_tuser = smp_beat[257:256];
        s_smp_tlast = smp_beat[258];
        s_smp_tvalid = 1'b1;
      end else begin
        if (smp_gap > 0)
          smp_gap--;
        if (smp_gaps) begin
          s_smp_tdata = random_wide(random_smp);
          s_smp_tuser = 2'(next_random(random_smp));
          s_smp_tlast = 1'(next_random(random_smp));
        end
      end
    end
    smp_xfer = s_smp_tvalid && s_smp_tready;
  end

  // PRB SOURCE
  int prb_fd;
  int prb_file_beats;
  int prb_file_index;
  logic [71:0] prb_beat;                         // {000, tlast, tuser[3:0], tdata}
  bit prb_have;
  int prb_gap;
  bit prb_xfer;
  bit prb_exhausted;
  longint prb_taken;
  longint prb_pause_at;
  longint prb_last_xfer_tick;
  bit prb_after_last;                            // the last PRB beat taken had tlast
  bit prb_meet_armed;                            // the next first beat of a symbol 0 waits for a stray sample beat
  bit prb_meet_waiting;
  int meets;

  function automatic bit prb_fetch();
    string path;
    forever begin
      if (prb_fd == 0) begin
        if (prb_file_index >= prb_files.size())
          return 1'b0;
        prb_fd = open_case("prb", prb_files[prb_file_index], path);
        if (prb_fd == 0) begin
          fail($sformatf("PRB file %s cannot be opened", prb_files[prb_file_index]));
          finish_run();
          return 1'b0;
        end
        prb_file_index++;
        prb_file_beats = 0;
      end
      if ($fscanf(prb_fd, "%h", prb_beat) == 1) begin
        prb_file_beats++;
        return 1'b1;
      end
      $fclose(prb_fd);
      prb_fd = 0;
      check_file_beats("prb", prb_files[prb_file_index - 1], prb_file_beats);
    end
  endfunction

  // With the PRB stream behind, a PRB beat is offered only while the sample stream stands still
  function automatic bit prb_gate_open();
    return !prb_behind || tick - smp_last_xfer_tick >= IDLE_CYCLES || smp_exhausted;
  endfunction

  always @(negedge clk) begin
    if (prb_xfer) begin
      prb_taken++;
      prb_after_last = prb_beat[68];
      prb_last_xfer_tick = tick;
      last_progress_tick = tick;
      prb_have = 1'b0;
      s_prb_tvalid = 1'b0;
      if (prb_gaps)
        prb_gap = next_random(random_prb) % 4;
    end
    prb_xfer = 1'b0;
    if (in_reset) begin
      s_prb_tvalid = 1'b0;
    end else if (!s_prb_tvalid) begin
      if (!prb_have && sources_on) begin
        prb_have = prb_fetch();
        prb_exhausted = !prb_have;
        if (prb_have) begin
        end
      end
      if (prb_have && prb_meet_armed && prb_after_last && prb_beat[67:64] == 4'd0) begin
        prb_meet_waiting = 1'b1;
      end else if (prb_have && prb_taken != prb_pause_at && prb_gap == 0 && prb_gate_open()) begin
        s_prb_tdata = prb_beat[63:0];
        s_prb_tuser = prb_beat[67:64];
        s_prb_tlast = prb_beat[68];
        s_prb_tvalid = 1'b1;
      end else begin
        if (prb_gap > 0)
          prb_gap--;
        if (prb_gaps) begin
          s_prb_tdata = {next_random(random_prb), next_random(random_prb)};
          s_prb_tuser = 4'(next_random(random_prb));
          s_prb_tlast = 1'(next_random(random_prb));
        end
      end
    end
    prb_xfer = s_prb_tvalid && s_prb_tready;
  end

  // REPORT SINK AND REPORT CHECK
  bit rpt_xfer;
  logic [127:0] rpt_data;
  int sink_stall;                                // cycles the waiting report has been refused

  function automatic void show_field(string name, logic [127:0] expected, logic [127:0] seen, int lsb, int width);
    logic [127:0] mask;
    logic [127:0] e;
    logic [127:0] s;
    mask = (128'd1 << width) - 128'd1;
    e = (expected >> lsb) & mask;
    s = (seen >> lsb) & mask;
    if (e != s)
      $display("    %s: expected %0d (0x%0h), seen %0d (0x%0h)", name, e, e, s, s);
  endfunction

  function automatic void check_report(logic [127:0] seen);
    logic [127:0] expected;
    rpt_taken++;
    last_progress_tick = tick;
    if (rpt_expected.size() == 0) begin
      fail($sformatf("report %0d not expected: %h", rpt_taken, seen));
      return;
    end
    expected = rpt_expected.pop_front();
    rpt_checked++;
    if (seen !== expected) begin
      fail($sformatf("report %0d: expected %h, seen %h", rpt_taken, expected, seen));
      show_field("samples", expected, seen, RPT_SAMPLES_LSB, 11);
      show_field("symbols", expected, seen, RPT_SYMBOLS_LSB, 4);
      show_field("delay", expected, seen, RPT_DELAY_LSB, 14);
      show_field("detected", expected, seen, RPT_DETECTED, 1);
      show_field("saturated", expected, seen, RPT_SATURATED, 1);
      show_field("protocol_error", expected, seen, RPT_PROTOCOL_ERROR, 1);
      show_field("distance", expected, seen, RPT_DISTANCE_LSB, 17);
      show_field("fit", expected, seen, RPT_FIT_LSB, 15);
      show_field("peak_energy", expected, seen, RPT_ENERGY_LSB, 24);
      show_field("run", expected, seen, RPT_RUN_LSB, 8);
      show_field("peak_metric", expected, seen, RPT_METRIC_LSB, 32);
    end else begin
      $display("[%0t] report %0d matches: delay %0d, distance %0d, detected %0d, run %0d", $time, rpt_taken,
               seen[RPT_DELAY_LSB +: 14], seen[RPT_DISTANCE_LSB +: 17], seen[RPT_DETECTED], seen[RPT_RUN_LSB +: 8]);
    end
  endfunction

  always @(negedge clk) begin
    if (rpt_xfer)
      check_report(rpt_data);
    rpt_xfer = 1'b0;
    if (in_reset || sink_hold) begin
      m_rpt_tready = 1'b0;
    end else if (sink_mode == SINK_READY) begin
      m_rpt_tready = 1'b1;
    end else if (sink_mode == SINK_STALL && m_rpt_tvalid === 1'b1 && sink_stall < STALL_CYCLES) begin
      m_rpt_tready = 1'b0;
    end else begin
      m_rpt_tready = 1'(next_random(random_sink));
    end
    rpt_xfer = m_rpt_tvalid === 1'b1 && m_rpt_tready;
    rpt_data = m_rpt_tdata;
    if (m_rpt_tvalid === 1'b1 && !rpt_xfer)
      sink_stall++;
    else
      sink_stall = 0;
  end

  // AXI4-LITE MASTER
  bit axil_write_busy;
  bit axil_read_busy;

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int aw_delay, input int w_delay, input bit start_now,
                            output logic [1:0] resp, output bit ok);
    bit aw_done;
    bit w_done;
    bit aw_x;
    bit w_x;
    bit b_x;
    resp = 2'b11;
    ok = 1'b0;
    while (axil_write_busy)
      axil_step();
    axil_write_busy = 1'b1;
    if (!(start_now && axil_clk === 1'b0))
      axil_step();
    aw_done = 1'b0;
    w_done = 1'b0;
    forever begin
      if (!rst_n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        axil_write_busy = 1'b0;
        return;
      end
      s_axil_awvalid = !aw_done && aw_delay == 0;
      if (s_axil_awvalid)
        s_axil_awaddr = addr;
      s_axil_wvalid = !w_done && w_delay == 0;
      if (s_axil_wvalid) begin
        s_axil_wdata = data;
        s_axil_wstrb = strb;
      end
      s_axil_bready = axil_random_ready ? 1'(next_random(random_axil)) : 1'b1;
      aw_x = s_axil_awvalid && s_axil_awready;
      w_x = s_axil_wvalid && s_axil_wready;
      b_x = aw_done && w_done && s_axil_bvalid && s_axil_bready;
      if (b_x)
        resp = s_axil_bresp;
      axil_step();
      if (aw_x)
        aw_done = 1'b1;
      else if (!aw_done && aw_delay > 0)
        aw_delay--;
      if (w_x)
        w_done = 1'b1;
      else if (!w_done && w_delay > 0)
        w_delay--;
      if (b_x)
        break;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = axil_random_ready ? 1'(next_random(random_axil)) : 1'b1;
    axil_write_busy = 1'b0;
    ok = 1'b1;
  endtask

  task automatic axil_read(input logic [15:0] addr, input int ar_delay, input bit start_now,
                           output logic [31:0] data, output logic [1:0] resp, output bit ok);
    bit ar_done;
    bit ar_x;
    bit r_x;
    data = 32'h0;
    resp = 2'b11;
    ok = 1'b0;
    while (axil_read_busy)
      axil_step();
    axil_read_busy = 1'b1;
    if (!(start_now && axil_clk === 1'b0))
      axil_step();
    ar_done = 1'b0;
    forever begin
      if (!rst_n) begin
        s_axil_arvalid = 1'b0;
        axil_read_busy = 1'b0;
        return;
      end
      s_axil_arvalid = !ar_done && ar_delay == 0;
      if (s_axil_arvalid)
        s_axil_araddr = addr;
      s_axil_rready = axil_random_ready ? 1'(next_random(random_axil)) : 1'b1;
      ar_x = s_axil_arvalid && s_axil_arready;
      r_x = ar_done && s_axil_rvalid && s_axil_rready;
      if (r_x) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
      end
      axil_step();
      if (ar_x)
        ar_done = 1'b1;
      else if (!ar_done && ar_delay > 0)
        ar_delay--;
      if (r_x)
        break;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = axil_random_ready ? 1'(next_random(random_axil)) : 1'b1;
    axil_read_busy = 1'b0;
    ok = 1'b1;
  endtask

  // Two reads, the second offered from the cycle after the first is accepted, so it waits
  // while the first one's response is outstanding
  task automatic read_back_to_back(input logic [15:0] first_addr, input logic [31:0] first_value,
                                   input logic [15:0] second_addr, input logic [31:0] second_value);
    int accepted;
    int answered;
    bit ar_x;
    bit r_x;
    logic [31:0] data[2];
    logic [1:0] resp[2];
    while (axil_read_busy)
      axil_step();
    axil_read_busy = 1'b1;
    axil_step();
    accepted = 0;
    answered = 0;
    while (answered < 2) begin
      s_axil_arvalid = accepted < 2;
      if (accepted < 2)
        s_axil_araddr = (accepted == 0) ? first_addr : second_addr;
      s_axil_rready = 1'b1;
      ar_x = s_axil_arvalid && s_axil_arready;
      r_x = s_axil_rvalid && s_axil_rready;
      if (r_x) begin
        data[answered] = s_axil_rdata;
        resp[answered] = s_axil_rresp;
      end
      axil_step();
      if (ar_x)
        accepted++;
      if (r_x)
        answered++;
    end
    s_axil_arvalid = 1'b0;
    axil_read_busy = 1'b0;
    if (data[0] !== first_value || resp[0] !== RESP_OKAY || data[1] !== second_value || resp[1] !== RESP_OKAY)
      fail($sformatf("back-to-back reads of 0x%04h and 0x%04h gave 0x%08h (%b) and 0x%08h (%b), expected 0x%08h and 0x%08h",
                     first_addr, second_addr, data[0], resp[0], data[1], resp[1], first_value, second_value));
  endtask

  // REGISTER ACCESS WITH SHADOW STATE
  task automatic reg_write_timed(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input int aw_delay, input int w_delay, input bit start_now, output bit ok);
    logic [1:0] resp;
    logic [15:0] word;
    word = addr & 16'hFFFC;
    if (word == ADDR_CTRL && strb[0])
      ctrl_state = CTRL_CHANGING;
    if ((word == ADDR_IRQ_ENABLE || word == ADDR_STATUS) && strb[0])
      irq_unsure_until = FOREVER;
    axil_write(addr, data, strb, aw_delay, w_delay, start_now, resp, ok);
    if (!ok)
      return;
    if (resp !== RESP_OKAY)
      fail($sformatf("write 0x%04h = 0x%08h (strobes %b): response %b, expected OKAY", addr, data, strb, resp));
    if (word == ADDR_CTRL && strb[0]) begin
      ctrl_state = data[0] ? CTRL_RUNNING : CTRL_STOPPED;
      ctrl_stopped_tick = tick;
    end
    if (word == ADDR_IRQ_ENABLE && strb[0]) begin
      ie_shadow = data[2:0];
      irq_unsure_until = tick + IRQ_DELAY;
    end
    if (word == ADDR_STATUS && strb[0]) begin
      if (data[0])
        rd_pending = 1'b0;
      irq_unsure_until = tick + IRQ_DELAY;
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, output bit ok);
    int aw_delay;
    int w_delay;
    aw_delay = 0;
    w_delay = 0;
    if (axil_apart) begin
      aw_delay = int'(next_random(random_axil) % 4);
      w_delay = int'(next_random(random_axil) % 4);
    end
    reg_write_timed(addr, data, strb, aw_delay, w_delay, 1'b0, ok);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit ok);
    int ar_delay;
    ar_delay = axil_apart ? int'(next_random(random_axil) % 3) : 0;
    axil_read(addr, ar_delay, 1'b0, data, resp, ok);
  endtask

  // Read with an expected value and response; returns 0 when a reset cut the read off
  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp,
                             input string what, output bit ok);
    logic [31:0] data;
    logic [1:0] resp;
    reg_read(addr, data, resp, ok);
    if (!ok)
      return;
    if (resp !== expected_resp || data !== expected)
      fail($sformatf("%s: read 0x%04h gave 0x%08h response %b, expected 0x%08h response %b",
                     what, addr, data, resp, expected, expected_resp));
  endtask

  task automatic write_okay(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb);
    bit ok;
    reg_write(addr, data, strb, ok);
  endtask

  task automatic read_okay(input logic [15:0] addr, input logic [31:0] expected, input string what);
    bit ok;
    expect_read(addr, expected, RESP_OKAY, what, ok);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count)
      @(negedge clk);
  endtask

  // MONITOR: RESET, STREAMS, REPORT LOADS, IRQ, WATCHDOG
  logic p_rst_n;
  logic p_rpt_valid;
  logic p_rpt_ready;
  logic [127:0] p_rpt_data;
  logic p_smp_valid;
  logic p_smp_ready;
  logic [259:0] p_smp_data;
  logic p_prb_valid;
  logic p_prb_ready;
  logic [68:0] p_prb_data;
  longint smp_ready_tick;
  longint prb_ready_tick;

  function automatic bit outputs_quiet();
    return s_smp_tready === 1'b0 && s_prb_tready === 1'b0 && m_rpt_tvalid === 1'b0 && irq === 1'b0 &&
           s_axil_awready === 1'b0 && s_axil_wready === 1'b0 && s_axil_bvalid === 1'b0 &&
           s_axil_arready === 1'b0 && s_axil_rvalid === 1'b0;
  endfunction

  function automatic void check_quiet(string when);
    if (s_smp_tready !== 1'b0 || s_prb_tready !== 1'b0 || m_rpt_tvalid !== 1'b0 || irq !== 1'b0 ||
        s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
        s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
      fail($sformatf("%s: ready or valid output high (smp %b prb %b rpt %b irq %b aw %b w %b b %b ar %b r %b)",
                     when, s_smp_tready, s_prb_tready, m_rpt_tvalid, irq, s_axil_awready, s_axil_wready,
                     s_axil_bvalid, s_axil_arready, s_axil_rvalid));
  endfunction

  always @(posedge sample_point) begin
    tick++;

    // RESET
    if (!rst_n) begin
      reset_low_ticks++;
      release_ticks = 0;
      if (!outputs_quiet() && reset_low_ticks > quiet_latency)
        quiet_latency = reset_low_ticks;
      if (reset_low_ticks > RESET_SETTLE)
        check_quiet($sformatf("reset cycle %0d", reset_low_ticks));
    end else if (reset_seen) begin
      release_ticks++;
      reset_low_ticks = 0;
      if (release_ticks <= RESET_QUIET)
        check_quiet($sformatf("cycle %0d after reset", release_ticks));
    end

    // UNKNOWN CONTROL OUTPUTS
    if (rst_n && reset_seen && release_ticks > RESET_QUIET) begin
      if ($isunknown({s_smp_tready, s_prb_tready, m_rpt_tvalid, irq}))
        fail($sformatf("unknown control output: smp ready %b prb ready %b rpt valid %b irq %b",
                       s_smp_tready, s_prb_tready, m_rpt_tvalid, irq));
      if (m_rpt_tvalid === 1'b1 && $isunknown({m_rpt_tlast, m_rpt_tdata}))
        fail("unknown report data while m_rpt_tvalid is high");
    end

    // STREAM HANDSHAKES
    if (rst_n && p_rst_n) begin
      if (p_rpt_valid && !p_rpt_ready && (m_rpt_tvalid !== 1'b1 || m_rpt_tdata !== p_rpt_data))
        fail("m_rpt_tvalid dropped or m_rpt_tdata changed before m_rpt_tready");
      if (p_smp_valid && !p_smp_ready &&
          (!s_smp_tvalid || {s_smp_tlast, s_smp_tuser, s_smp_tdata} !== p_smp_data[258:0]))
        fail("sample source dropped valid or changed data before ready");
      if (p_prb_valid && !p_prb_ready && (!s_prb_tvalid || {s_prb_tlast, s_prb_tuser, s_prb_tdata} !== p_prb_data))
        fail("PRB source dropped valid or changed data before ready");
    end
    if (m_rpt_tvalid === 1'b1 && m_rpt_tlast !== 1'b1)
      fail("m_rpt_tlast low while m_rpt_tvalid is high");
    if (s_prb_tready === 1'b1 && p_prb_ready === 1'b1)
      fail("s_prb_tready high in two consecutive cycles");
    if (s_prb_tready === 1'b1)
      prb_ready_tick = tick;
    if (s_smp_tready === 1'b1) begin
      if (BEAT_CYCLES > 1 && tick - smp_ready_tick < longint'(BEAT_CYCLES))
        fail($sformatf("s_smp_tready high twice within %0d cycles", BEAT_CYCLES));
      smp_ready_tick = tick;
    end
    if (rst_n && p_rst_n && m_rpt_tvalid === 1'b1 && (s_smp_tready === 1'b1 || s_prb_tready === 1'b1))
      fail($sformatf("stream ready high while a report waits (smp %b prb %b)", s_smp_tready, s_prb_tready));
    if (rst_n && reset_seen && ctrl_state == CTRL_STOPPED && tick - ctrl_stopped_tick > STOP_DELAY &&
        (s_smp_tready === 1'b1 || s_prb_tready === 1'b1))
      fail($sformatf("stream ready high while stopped (smp %b prb %b)", s_smp_tready, s_prb_tready));

    // REPORT LOADS
    if (rst_n && p_rst_n && m_rpt_tvalid === 1'b1 && (!p_rpt_valid || p_rpt_ready)) begin
      loads_total++;
      loads_since_reset++;
      last_loaded_report = m_rpt_tdata;
      rd_pending = 1'b1;
      load_tick = tick;
      eval_expected_tick = smp_last_xfer_tick + SMP_DRAIN_CYCLES + EVAL_CYCLES;
      if (prb_last_xfer_tick + PRB_DRAIN_CYCLES + EVAL_CYCLES > eval_expected_tick)
        eval_expected_tick = prb_last_xfer_tick + PRB_DRAIN_CYCLES + EVAL_CYCLES;
      if (tick != eval_expected_tick)
        fail($sformatf("report %0d loaded %0d cycles after the last sample beat and %0d after the last PRB beat, expected %0d and %0d",
                       loads_total, tick - smp_last_xfer_tick, tick - prb_last_xfer_tick,
                       eval_expected_tick - smp_last_xfer_tick, eval_expected_tick - prb_last_xfer_tick));
    end

    // IRQ AGAINST STATUS AND IRQ_ENABLE
    if (!rst_n || !reset_seen) begin
      irq_history = '0;
    end else begin
      irq_history = {irq_history[2:0], irq === 1'b1};
      if (release_ticks > RESET_QUIET + IRQ_DELAY && tick >= irq_unsure_until) begin
        if (ie_shadow[0] && rd_pending && tick - load_tick >= IRQ_DELAY && irq !== 1'b1)
          fail($sformatf("irq low with REPORT_DONE set and enabled (IRQ_ENABLE %b)", ie_shadow));
      end
      // irq may come before the report at the port by a cycle or two, so it is judged three cycles late
      if (release_ticks > RESET_QUIET + IRQ_DELAY + 3 && tick >= irq_unsure_until + 3 && irq_history[3] &&
          !(ie_shadow[0] && rd_pending) && !(frame_possible && ie_shadow[2:1] != 0))
        fail($sformatf("irq high with no enabled STATUS bit set (IRQ_ENABLE %b)", ie_shadow));
    end

    // WATCHDOG
    if (!watchdog_fired && tick - last_progress_tick > PROGRESS_CYCLES) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", PROGRESS_CYCLES));
      watchdog_fired = 1'b1;
      watchdog_tick = tick;
    end
    if (!watchdog_fired && tick > tick_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", tick_limit));
      watchdog_fired = 1'b1;
      watchdog_tick = tick;
    end
    if (watchdog_fired && tick > watchdog_tick + 2000)
      finish_run();

    p_rst_n = rst_n;
    p_rpt_valid = m_rpt_tvalid === 1'b1;
    p_rpt_ready = m_rpt_tready;
    p_rpt_data = m_rpt_tdata;
    p_smp_valid = s_smp_tvalid;
    p_smp_ready = s_smp_tready === 1'b1;
    p_smp_data = {1'b0, s_smp_tlast, s_smp_tuser, s_smp_tdata};
    p_prb_valid = s_prb_tvalid;
    p_prb_ready = s_prb_tready === 1'b1;
    p_prb_data = {s_prb_tlast, s_prb_tuser, s_prb_tdata};
  end

  // MONITOR: AXI4-LITE CHANNELS
  logic a_rst_n;
  logic a_awvalid;
  logic a_awready;
  logic [15:0] a_awaddr;
  logic a_wvalid;
  logic a_wready;
  logic [35:0] a_wpayload;
  logic a_bvalid;
  logic a_bready;
  logic [1:0] a_bresp;
  logic a_arvalid;
  logic a_arready;
  logic [15:0] a_araddr;
  logic a_rvalid;
  logic a_rready;
  logic [33:0] a_rpayload;
  longint aw_count;
  longint w_count;
  longint b_count;
  longint ar_count;
  longint r_count;

  always @(posedge sample_point) begin
    if (axil_clk === 1'b0) begin
      if (rst_n && reset_seen && release_ticks > RESET_QUIET) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
          fail("unknown AXI4-Lite ready or valid output");
        if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp))
          fail("unknown bresp while bvalid is high");
        if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata}))
          fail("unknown rdata or rresp while rvalid is high");
      end
      if (rst_n && a_rst_n) begin
        if (a_awvalid && !a_awready && (!s_axil_awvalid || s_axil_awaddr !== a_awaddr))
          fail("AW: valid dropped or address changed before awready");
        if (a_wvalid && !a_wready && (!s_axil_wvalid || {s_axil_wstrb, s_axil_wdata} !== a_wpayload))
          fail("W: valid dropped or data changed before wready");
        if (a_arvalid && !a_arready && (!s_axil_arvalid || s_axil_araddr !== a_araddr))
          fail("AR: valid dropped or address changed before arready");
        if (a_bvalid && !a_bready && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== a_bresp))
          fail("B: bvalid dropped or bresp changed before bready");
        if (a_rvalid && !a_rready && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== a_rpayload))
          fail("R: rvalid dropped or rdata changed before rready");
        if (s_axil_bvalid === 1'b1 && (aw_count <= b_count || w_count <= b_count))
          fail($sformatf("B: response without a request (AW %0d, W %0d, B %0d)", aw_count, w_count, b_count));
        if (s_axil_rvalid === 1'b1 && ar_count <= r_count)
          fail($sformatf("R: response without a request (AR %0d, R %0d)", ar_count, r_count));
      end
      if (rst_n) begin
        if (s_axil_awvalid && s_axil_awready === 1'b1)
          aw_count++;
        if (s_axil_wvalid && s_axil_wready === 1'b1)
          w_count++;
        if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
          b_count++;
          last_progress_tick = tick;
        end
        if (s_axil_arvalid && s_axil_arready === 1'b1)
          ar_count++;
        if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
          r_count++;
          last_progress_tick = tick;
        end
      end else begin
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
      end
      a_rst_n = rst_n;
      a_awvalid = s_axil_awvalid;
      a_awready = s_axil_awready === 1'b1;
      a_awaddr = s_axil_awaddr;
      a_wvalid = s_axil_wvalid;
      a_wready = s_axil_wready === 1'b1;
      a_wpayload = {s_axil_wstrb, s_axil_wdata};
      a_bvalid = s_axil_bvalid === 1'b1;
      a_bready = s_axil_bready;
      a_bresp = s_axil_bresp;
      a_arvalid = s_axil_arvalid;
      a_arready = s_axil_arready === 1'b1;
      a_araddr = s_axil_araddr;
      a_rvalid = s_axil_rvalid === 1'b1;
      a_rready = s_axil_rready;
      a_rpayload = {s_axil_rresp, s_axil_rdata};
    end
  end

  // WATCHDOG REGISTER DUMP
  bit watchdog_fired;
  longint watchdog_tick;

  initial begin
    logic [31:0] value;
    logic [1:0] resp;
    bit ok;
    watchdog_fired = 1'b0;
    watchdog_tick = 0;
    while (!(watchdog_fired))
      @(negedge clk);
    $display("    ports: smp ready %b valid %b, prb ready %b valid %b, rpt valid %b ready %b, irq %b",
             s_smp_tready, s_smp_tvalid, s_prb_tready, s_prb_tvalid, m_rpt_tvalid, m_rpt_tready, irq);
    axil_write_busy = 1'b0;
    axil_read_busy = 1'b0;
    foreach (dump_addresses[i]) begin
      axil_read(dump_addresses[i], 0, 1'b0, value, resp, ok);
      $display("    register 0x%04h = 0x%08h (response %b)", dump_addresses[i], value, resp);
    end
    finish_run();
  end

  localparam logic [15:0] dump_addresses[6] = '{ADDR_CTRL, ADDR_ACC_SLOTS, ADDR_STATUS, ADDR_IRQ_ENABLE,
                                                 ADDR_RUN_COUNT, ADDR_WINDOW_CYCLES};

  // INTERRUPT SERVICE

  // REPORT0 was read at the previous service, so REPORT1 to REPORT3 still hold words of that report
  task automatic check_snapshot_words(output bit ok);
    logic [31:0] word;
    logic [1:0] resp;
    for (int i = 1; i < 4; i++) begin
      reg_read(ADDR_REPORT0 + 16'(4 * i), word, resp, ok);
      if (!ok)
        return;
      if (word !== snapshot_report[32 * i +: 32] || resp !== RESP_OKAY)
        fail($sformatf("REPORT%0d after a new report: 0x%08h, expected 0x%08h of the report held by REPORT0",
                       i, word, snapshot_report[32 * i +: 32]));
    end
    snapshot_armed = 1'b0;
    snapshot_checked = 1'b1;
  endtask
  task automatic service_interrupt();
    logic [31:0] status;
    logic [31:0] again;
    logic [31:0] word;
    logic [31:0] count;
    logic [1:0] resp;
    logic [127:0] expected;
    logic [127:0] seen;
    bit ok;
    service_busy = 1'b1;
    if (test_name == "axil" && loads_total == rpt_total && rpt_total > 0) begin
      // the last report of the register run stays pending for the interrupt checks at its end
      if (snapshot_armed)
        check_snapshot_words(ok);
      service_on = 1'b0;
      service_busy = 1'b0;
      return;
    end
    reg_read(ADDR_STATUS, status, resp, ok);
    if (!ok) begin
      service_busy = 1'b0;
      return;
    end
    if (resp !== RESP_OKAY)
      fail($sformatf("STATUS read response %b", resp));
    if ((status[2:0] & ie_shadow) == 3'b000 && tick >= irq_unsure_until)
      fail($sformatf("irq high but STATUS 0x%08h has no bit enabled in IRQ_ENABLE %b", status, ie_shadow));
    if (status[31:10] != 0 || status[7:3] != 0)
      fail($sformatf("STATUS 0x%08h has unnamed bits set", status));
    frame_bits_seen = frame_bits_seen | status[2:1];
    if (status[0] && frame_possible) begin
      // protocol_error reports a framing error since the previous report
      if (last_loaded_report[RPT_PROTOCOL_ERROR] !== (frame_bits_seen != 2'b00))
        fail($sformatf("report %0d has protocol_error %b, but the framing bits seen in STATUS since the previous report are %b",
                       loads_total, last_loaded_report[RPT_PROTOCOL_ERROR], frame_bits_seen));
      frame_bits_seen = 2'b00;
    end
    if (status[0]) begin
      if (snapshot_armed) begin
        check_snapshot_words(ok);
        if (!ok) begin
          service_busy = 1'b0;
          return;
        end
      end
      expected = last_loaded_report;
      for (int i = 0; i < 4; i++) begin
        reg_read(ADDR_REPORT0 + 16'(4 * i), word, resp, ok);
        if (!ok) begin
          service_busy = 1'b0;
          return;
        end
        seen[32 * i +: 32] = word;
      end
      if (seen !== expected)
        fail($sformatf("REPORT0..3 read 0x%h, report stream carried 0x%h", seen, expected));
      if (test_name == "axil" && !snapshot_checked) begin
        snapshot_armed = 1'b1;
        snapshot_report = expected;
      end
      reg_read(ADDR_RUN_COUNT, count, resp, ok);
      if (!ok) begin
        service_busy = 1'b0;
        return;
      end
      if (count !== 32'(loads_since_reset & 16'hFFFF))
        fail($sformatf("RUN_COUNT 0x%08h, expected %0d reports since reset", count, loads_since_reset));
      if (test_name == "workload" && !figure_done)
        read_window_cycles();
    end
    reg_write(ADDR_STATUS, {29'h0, status[2:0]}, 4'b0001, ok);
    if (!ok) begin
      service_busy = 1'b0;
      return;
    end
    wait_cycles(IRQ_DELAY + 1);
    if (irq === 1'b1 && rst_n) begin
      reg_read(ADDR_STATUS, again, resp, ok);
      if (ok && (again[2:0] & ie_shadow) == 3'b000)
        fail($sformatf("irq still high after STATUS 0x%08h was cleared, STATUS now 0x%08h", status, again));
    end
    service_busy = 1'b0;
  endtask

  task automatic read_window_cycles();
    logic [31:0] value;
    logic [1:0] resp;
    bit ok;
    longint cycles;
    if (windows_done == 0 || last_window_long || !last_window_steady)
      return;
    reg_read(ADDR_WINDOW_CYCLES, value, resp, ok);
    if (!ok)
      return;
    if (resp !== RESP_OKAY || value[31:17] != 0)
      fail($sformatf("WINDOW_CYCLES read 0x%08h response %b", value, resp));
    cycles = longint'(value[16:0]);
    $display("FIGURE window_cycles %0d", cycles);
    figure_done = 1'b1;
    if (cycles < last_window_span)
      fail($sformatf("WINDOW_CYCLES %0d is shorter than the %0d cycles in which the window was taken",
                     cycles, last_window_span + 1));
    if (cycles * longint'(lanes_read) > longint'(THROUGHPUT_GOAL) * 8)
      fail($sformatf("throughput: window_cycles %0d x lanes %0d / 8 exceeds %0d", cycles, lanes_read, THROUGHPUT_GOAL));
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (service_on && rst_n && irq === 1'b1 && !service_busy)
        service_interrupt();
    end
  end

  // CONTROL SEQUENCES
  task automatic start_run(input bit first_access_done);
    bit ok;
    logic [31:0] value;
    logic [1:0] resp;
    if (!first_access_done)
      write_okay(ADDR_ACC_SLOTS, {24'h0, cfg_slots}, 4'hF);
    write_okay(ADDR_METRIC_THRESHOLD, cfg_metric, 4'hF);
    write_okay(ADDR_POWER_THRESHOLD, cfg_power, 4'hF);
    write_okay(ADDR_IRQ_ENABLE, {29'h0, irq_enable_value}, 4'hF);
    write_okay(ADDR_CTRL, 32'h1, 4'hF);
    reg_read(ADDR_CTRL, value, resp, ok);
    if (ok && (value !== 32'h1 || resp !== RESP_OKAY))
      fail($sformatf("CTRL after start: 0x%08h response %b, expected 1", value, resp));
  endtask

  // The master drops every AXI4-Lite request when reset is asserted, and the shadow state
  // takes the reset values.
  function automatic void enter_reset();
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_seen = 1'b1;
    reset_tick = tick;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    ctrl_state = CTRL_STOPPED;
    ctrl_stopped_tick = tick;
    ie_shadow = 3'b000;
    rd_pending = 1'b0;
    irq_unsure_until = 0;
    loads_since_reset = 0;
    last_loaded_report = '0;
    snapshot_armed = 1'b0;
    frame_bits_seen = 2'b00;
  endfunction

  // Reset for exactly RESET_CYCLES cycles; the first accesses are offered in the first cycle after it
  task automatic apply_reset(input bit mid_run, input longint length);
    bit write_ok;
    bit read_ok;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] id;
    logic [31:0] junk;
    logic [1:0] junk_resp;
    bit junk_ok;
    int kind;
    @(negedge clk);
    if (mid_run && test_name == "reset") begin
      // reset lands in a random cycle of a transfer that crosses between the clocks
      kind = int'(next_random(random_control) % 3);
      if (kind == 1 && !axil_read_busy) begin
        fork
          axil_read(ADDR_STATUS, 0, 1'b0, junk, junk_resp, junk_ok);
        join_none
      end
      if (kind == 2 && !axil_write_busy) begin
        fork
          axil_write(ADDR_CTRL, 32'h1, 4'hF, 0, 0, 1'b0, junk_resp, junk_ok);
        join_none
      end
      repeat (next_random(random_control) % 8)
        @(negedge clk);
    end
    enter_reset();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    $display("[%0t] reset asserted for %0d cycles (%0d sample beats and %0d PRB beats taken)", $time, length,
             smp_taken, prb_taken);
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    write_ok = 1'b1;
    // Both transfers start in the first cycle after reset. Each branch flags
    // its end and the caller polls the flags, because the simulator's split
    // of long processes loses the join of a fork and the trigger of a wait.
    write_done = !mid_run;
    read_done = 1'b0;
    fork
      begin
        if (mid_run)
          axil_write(ADDR_ACC_SLOTS, {24'h0, cfg_slots}, 4'hF, 0, 0, 1'b1, write_resp, write_ok);
        write_done = 1'b1;
      end
      begin
        axil_read(ADDR_ID, 0, 1'b1, id, read_resp, read_ok);
        read_done = 1'b1;
      end
    join_none
    while (!(write_done && read_done))
      @(negedge clk);
    if (mid_run && (!write_ok || write_resp !== RESP_OKAY))
      fail($sformatf("ACC_SLOTS write in the first cycle after reset: response %b", write_resp));
    if (!read_ok || read_resp !== RESP_OKAY || id !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after reset: 0x%08h response %b, expected 0x%08h", id, read_resp, ID_VALUE));
    lanes_read = id[3:0];
    if (mid_run)
      read_okay(ADDR_ACC_SLOTS, {24'h0, cfg_slots}, "ACC_SLOTS written in the first cycle after reset");
    read_okay(ADDR_CTRL, 32'h0, "CTRL after reset");
    read_okay(ADDR_STATUS, 32'h0, "STATUS after reset");
    read_okay(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    read_okay(ADDR_RUN_COUNT, 32'h0, "RUN_COUNT after reset");
    for (int i = 0; i < 4; i++)
      read_okay(ADDR_REPORT0 + 16'(4 * i), 32'h0, $sformatf("REPORT%0d after reset", i));
  endtask

  task automatic wait_for_counts(input longint smp_count, input longint prb_count, input string what);
    smp_pause_at = smp_count;
    prb_pause_at = prb_count;
    while (!(smp_taken >= smp_count && prb_taken >= prb_count))
      @(negedge clk);
    if (smp_taken != smp_count || prb_taken != prb_count)
      fail($sformatf("%s: sources passed the counts (%0d of %0d sample beats, %0d of %0d PRB beats)", what,
                     smp_taken, smp_count, prb_taken, prb_count));
  endtask

  task automatic wait_for_reports(input int count);
    while (!(rpt_taken >= count))
      @(negedge clk);
  endtask

  task automatic stop_block();
    bit ok;
    logic [31:0] value;
    logic [1:0] resp;
    reg_write(ADDR_CTRL, 32'h0, 4'hF, ok);
    reg_read(ADDR_CTRL, value, resp, ok);
    if (ok && (value !== 32'h0 || resp !== RESP_OKAY))
      fail($sformatf("CTRL after stop: 0x%08h response %b, expected 0", value, resp));
    reg_read(ADDR_STATUS, value, resp, ok);
    if (ok && value[8] !== 1'b0)
      fail($sformatf("STATUS.RUNNING set after stop (STATUS 0x%08h)", value));
  endtask

  logic [63:0] first_bin_word;                   // bin 0 as the last readback expected it

  task automatic read_back(input int kind, input string name);
    int fd;
    int words;
    int mismatches;
    int bad_reads;
    string path;
    logic [63:0] expected;
    logic [63:0] seen;
    logic [31:0] value;
    logic [1:0] resp;
    logic [15:0] base;
    bit ok;
    string label;
    fd = open_case(kind == EVENT_BINS ? "bins" : "ramp", name, path);
    if (fd == 0) begin
      fail($sformatf("readback file %s cannot be opened", name));
      return;
    end
    words = kind == EVENT_BINS ? SYMBOL_LEN : PRBS;
    base = kind == EVENT_BINS ? ADDR_BIN : ADDR_RAMP;
    label = kind == EVENT_BINS ? "bin" : "ramp";
    if (ctrl_state != CTRL_STOPPED) begin
      expect_read(base, 32'h0, RESP_SLVERR, $sformatf("%s 0 read while running", label), ok);
      stop_block();
    end
    mismatches = 0;
    bad_reads = 0;
    for (int k = 0; k < words; k++) begin
      if ($fscanf(fd, "%h", expected) != 1) begin
        fail($sformatf("%s: only %0d of %0d words", path, k, words));
        break;
      end
      if (kind == EVENT_BINS && k == 0)
        first_bin_word = expected;
      for (int half = 0; half < 2; half++) begin
        reg_read(base + 16'(8 * k + 4 * half), value, resp, ok);
        if (resp !== RESP_OKAY)
          bad_reads++;
        seen[32 * half +: 32] = value;
      end
      if (seen !== expected) begin
        mismatches++;
        if (mismatches <= 8) begin
          if (kind == EVENT_BINS)
            $display("    bin %0d: expected E_acc 0x%06h M_acc 0x%010h, seen E_acc 0x%06h M_acc 0x%010h", k,
                     expected[63:40], expected[39:0], seen[63:40], seen[39:0]);
          else
            $display("    ramp %0d: expected S1 0x%08h S0 0x%08h, seen S1 0x%08h S0 0x%08h", k,
                     expected[63:32], expected[31:0], seen[63:32], seen[31:0]);
        end
      end
    end
    $fclose(fd);
    if (mismatches != 0 || bad_reads != 0)
      fail($sformatf("%s readback against %s: %0d words differ, %0d reads not OKAY", label, path, mismatches, bad_reads));
    else
      $display("[%0t] %s readback matches %s (%0d words)", $time, label, path, words);
  endtask

  // REGISTER RUN: checks before the first start
  task automatic register_checks();
    logic [1:0] write_resp;
    logic [31:0] value;
    logic [1:0] resp;
    bit write_ok;
    bit read_ok;
    read_okay(ADDR_ID, ID_VALUE, "ID");
    read_okay(16'h0003, ID_VALUE, "ID with address bits 1:0 set");
    read_okay(ADDR_CTRL, 32'h0, "CTRL reset value");
    read_okay(ADDR_ACC_SLOTS, 32'h0, "ACC_SLOTS reset value");
    read_okay(ADDR_METRIC_THRESHOLD, 32'h0, "METRIC_THRESHOLD reset value");
    read_okay(ADDR_POWER_THRESHOLD, 32'h0, "POWER_THRESHOLD reset value");
    read_okay(ADDR_STATUS, 32'h0, "STATUS reset value");
    read_okay(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    read_okay(ADDR_RUN_COUNT, 32'h0, "RUN_COUNT reset value");
    read_okay(ADDR_WINDOW_CYCLES, 32'h0, "WINDOW_CYCLES reset value");

    // widths and byte strobes
    write_okay(ADDR_ACC_SLOTS, 32'hFFFF_FFFF, 4'hF);
    read_okay(ADDR_ACC_SLOTS, 32'h0000_00FF, "ACC_SLOTS width");
    write_okay(ADDR_ACC_SLOTS, 32'h0, 4'b1110);
    read_okay(ADDR_ACC_SLOTS, 32'h0000_00FF, "ACC_SLOTS without strobe 0");
    write_okay(ADDR_ACC_SLOTS, 32'h0000_005A, 4'b0001);
    read_okay(ADDR_ACC_SLOTS, 32'h0000_005A, "ACC_SLOTS with strobe 0");
    write_okay(ADDR_METRIC_THRESHOLD, 32'hFFFF_FFFF, 4'hF);
    read_okay(ADDR_METRIC_THRESHOLD, 32'hFFFF_FFFF, "METRIC_THRESHOLD width");
    write_okay(ADDR_METRIC_THRESHOLD, 32'h0000_0000, 4'b0010);
    read_okay(ADDR_METRIC_THRESHOLD, 32'hFFFF_00FF, "METRIC_THRESHOLD strobe 1");
    write_okay(ADDR_METRIC_THRESHOLD, 32'h1234_5678, 4'b0101);
    read_okay(ADDR_METRIC_THRESHOLD, 32'hFF34_0078, "METRIC_THRESHOLD strobes 0 and 2");
    write_okay(ADDR_POWER_THRESHOLD, 32'hFFFF_FFFF, 4'hF);
    read_okay(ADDR_POWER_THRESHOLD, 32'hFFFF_FFFF, "POWER_THRESHOLD width");
    write_okay(ADDR_POWER_THRESHOLD, 32'h0000_0000, 4'b0101);
    read_okay(ADDR_POWER_THRESHOLD, 32'hFF00_FF00, "POWER_THRESHOLD strobes 0 and 2");
    write_okay(ADDR_POWER_THRESHOLD, 32'h1234_5678, 4'b1000);
    read_okay(ADDR_POWER_THRESHOLD, 32'h1200_FF00, "POWER_THRESHOLD strobe 3");
    write_okay(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
    read_okay(ADDR_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE width");
    write_okay(ADDR_IRQ_ENABLE, 32'h0, 4'b1110);
    read_okay(ADDR_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE without strobe 0");
    wait_cycles(2 * IRQ_DELAY);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE = 7 and STATUS = 0");
    write_okay(ADDR_IRQ_ENABLE, 32'h0, 4'b0001);
    read_okay(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE with strobe 0");

    // read-only and unmapped addresses
    write_okay(ADDR_ID, 32'h0, 4'hF);
    read_okay(ADDR_ID, ID_VALUE, "ID after a write");
    write_okay(ADDR_RUN_COUNT, 32'hFFFF_FFFF, 4'hF);
    read_okay(ADDR_RUN_COUNT, 32'h0, "RUN_COUNT after a write");
    write_okay(ADDR_WINDOW_CYCLES, 32'hFFFF_FFFF, 4'hF);
    read_okay(ADDR_WINDOW_CYCLES, 32'h0, "WINDOW_CYCLES after a write");
    write_okay(ADDR_REPORT0, 32'hFFFF_FFFF, 4'hF);
    read_okay(ADDR_REPORT0, 32'h0, "REPORT0 after a write");
    write_okay(ADDR_STATUS, 32'hFFFF_FFF8, 4'hF);
    read_okay(ADDR_STATUS, 32'h0, "STATUS after writing its read-only bits");
    write_okay(16'h0040, 32'hFFFF_FFFF, 4'hF);
    read_okay(16'h0040, 32'h0, "unmapped 0x0040");
    read_okay(16'h0024, 32'h0, "unmapped 0x0024");
    read_okay(16'h3FFC, 32'h0, "unmapped 0x3FFC");
    read_okay(16'h6240, 32'h0, "bin 1096 (unmapped)");
    read_okay(16'h625C, 32'h0, "bin 1099 high word (unmapped)");
    read_okay(16'h8888, 32'h0, "PRB 273 (unmapped)");
    read_okay(16'hC000, 32'h0, "unmapped 0xC000");

    // CTRL.RUN needs strobe 0, and 0 while stopped does nothing
    write_okay(ADDR_CTRL, 32'h1, 4'b1110);
    read_okay(ADDR_CTRL, 32'h0, "CTRL after RUN = 1 without strobe 0");
    write_okay(ADDR_CTRL, 32'h0, 4'hF);
    read_okay(ADDR_CTRL, 32'h0, "CTRL after RUN = 0 while stopped");

    // AW before W and W before AW
    reg_write_timed(ADDR_METRIC_THRESHOLD, 32'h0000_A5A5, 4'hF, 0, 6, 1'b0, write_ok);
    read_okay(ADDR_METRIC_THRESHOLD, 32'h0000_A5A5, "METRIC_THRESHOLD written with AW before W");
    reg_write_timed(ADDR_METRIC_THRESHOLD, 32'h0000_5A5A, 4'hF, 6, 0, 1'b0, write_ok);
    read_okay(ADDR_METRIC_THRESHOLD, 32'h0000_5A5A, "METRIC_THRESHOLD written with W before AW");

    // a write and a read offered in one cycle
    write_done = 1'b0;
    read_done = 1'b0;
    fork
      begin
        axil_write(ADDR_METRIC_THRESHOLD, 32'h0000_1111, 4'hF, 0, 0, 1'b0, write_resp, write_ok);
        write_done = 1'b1;
      end
      begin
        axil_read(ADDR_METRIC_THRESHOLD, 0, 1'b0, value, resp, read_ok);
        read_done = 1'b1;
      end
    join_none
    while (!(write_done && read_done))
      @(negedge clk);
    if (write_resp !== RESP_OKAY || resp !== RESP_OKAY || (value !== 32'h5A5A && value !== 32'h1111))
      fail($sformatf("write and read in one cycle: write response %b, read 0x%08h response %b", write_resp, value, resp));
    read_okay(ADDR_METRIC_THRESHOLD, 32'h0000_1111, "METRIC_THRESHOLD after a write met a read");
    read_back_to_back(ADDR_ID, ID_VALUE, ADDR_METRIC_THRESHOLD, 32'h0000_1111);

    // memory words while stopped: served with OKAY, contents not defined yet
    axil_read(ADDR_BIN, 0, 1'b0, value, resp, read_ok);
    if (resp !== RESP_OKAY)
      fail($sformatf("bin 0 read while stopped: response %b", resp));
    axil_read(ADDR_RAMP + 16'(8 * 272 + 4), 0, 1'b0, value, resp, read_ok);
    if (resp !== RESP_OKAY)
      fail($sformatf("ramp 272 read while stopped: response %b", resp));
    $display("[%0t] register checks done", $time);
  endtask

  // REGISTER RUN: checks while the first run accumulates
  task automatic running_checks();
    logic [31:0] value;
    logic [1:0] resp;
    bit ok;
    expect_read(ADDR_BIN, 32'h0, RESP_SLVERR, "bin 0 low word while running", ok);
    expect_read(ADDR_BIN + 16'(8 * 1095 + 4), 32'h0, RESP_SLVERR, "bin 1095 high word while running", ok);
    expect_read(ADDR_RAMP, 32'h0, RESP_SLVERR, "ramp 0 low word while running", ok);
    expect_read(ADDR_RAMP + 16'(8 * 272 + 4), 32'h0, RESP_SLVERR, "ramp 272 high word while running", ok);
    read_okay(16'h6240, 32'h0, "bin 1096 (unmapped) while running");
    read_okay(16'h8888, 32'h0, "PRB 273 (unmapped) while running");
    read_okay(ADDR_CTRL, 32'h1, "CTRL while running");
    write_okay(ADDR_CTRL, 32'h1, 4'hF);
    read_okay(ADDR_CTRL, 32'h1, "CTRL after RUN = 1 while running");
    reg_read(ADDR_STATUS, value, resp, ok);
    if (value[8] !== 1'b1)
      fail($sformatf("STATUS.RUNNING clear while running (STATUS 0x%08h)", value));

    // configuration written in a run waits for the next opening
    write_okay(ADDR_ACC_SLOTS, {24'h0, cfg_slots ^ 8'hFF}, 4'hF);
    write_okay(ADDR_METRIC_THRESHOLD, ~cfg_metric, 4'hF);
    write_okay(ADDR_POWER_THRESHOLD, ~cfg_power, 4'hF);
    while (!(loads_total >= 1))
      @(negedge clk);
    wait_cycles(4);
    reg_read(ADDR_STATUS, value, resp, ok);
    if (value[9] !== 1'b1 || value[8] !== 1'b1)
      fail($sformatf("STATUS 0x%08h while a report waits on the stream: expected RUNNING and REPORT_PENDING", value));
    write_okay(ADDR_ACC_SLOTS, {24'h0, cfg_slots}, 4'hF);
    write_okay(ADDR_METRIC_THRESHOLD, cfg_metric, 4'hF);
    write_okay(ADDR_POWER_THRESHOLD, cfg_power, 4'hF);
    sink_hold = 1'b0;
    while (!(rpt_taken >= 1))
      @(negedge clk);
    wait_cycles(8);
    reg_read(ADDR_STATUS, value, resp, ok);
    if (value[9] !== 1'b0)
      fail($sformatf("STATUS.REPORT_PENDING set after the report was taken (STATUS 0x%08h)", value));

    // the last address read stays a ramp word while the counted PRB symbols of the second run arrive
    while (!(!service_busy && !irq))
      @(negedge clk);
    expect_read(ADDR_RAMP + 16'(8 * 136), 32'h0, RESP_SLVERR, "ramp 136 low word while running", ok);
    if (prb_taken >= longint'(2 * SLOT_BEATS + COUNTED_SYMBOLS * 137))
      fail("the ramp word read came after the PRB share of the second run");
    $display("[%0t] checks while running done (%0d PRB beats taken)", $time, prb_taken);
  endtask

  // REGISTER RUN: interrupt checks on the last report, left pending
  task automatic interrupt_checks();
    logic [31:0] value;
    logic [1:0] resp;
    bit ok;
    wait_cycles(2 * IRQ_DELAY);
    reg_read(ADDR_STATUS, value, resp, ok);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS.REPORT_DONE clear after the last report (STATUS 0x%08h)", value));
    if (irq !== 1'b1)
      fail("irq low with REPORT_DONE set and enabled");
    write_okay(ADDR_IRQ_ENABLE, 32'h0, 4'hF);
    wait_cycles(IRQ_DELAY);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE = 0");
    write_okay(ADDR_IRQ_ENABLE, 32'h6, 4'hF);
    wait_cycles(IRQ_DELAY);
    if (irq !== 1'b0)
      fail("irq high with only the framing errors enabled");
    write_okay(ADDR_IRQ_ENABLE, 32'h1, 4'hF);
    wait_cycles(IRQ_DELAY);
    if (irq !== 1'b1)
      fail("irq low after REPORT_DONE was enabled again");
    write_okay(ADDR_STATUS, 32'h1, 4'b1110);
    wait_cycles(IRQ_DELAY);
    read_okay(ADDR_STATUS, {22'h0, value[9:8], 8'h01}, "STATUS after a clear without strobe 0");
    write_okay(ADDR_STATUS, 32'h6, 4'hF);
    wait_cycles(IRQ_DELAY);
    if (irq !== 1'b1)
      fail("irq low after clearing only the framing error bits");
    write_okay(ADDR_STATUS, 32'h1, 4'b0001);
    wait_cycles(IRQ_DELAY);
    if (irq !== 1'b0)
      fail("irq high after REPORT_DONE was cleared");
    read_okay(ADDR_STATUS, {22'h0, value[9:8], 8'h00}, "STATUS after clearing REPORT_DONE");
    read_okay(ADDR_RUN_COUNT, 32'(loads_since_reset), "RUN_COUNT at the end");
    for (int i = 0; i < 4; i++)
      read_okay(ADDR_REPORT0 + 16'(4 * i), last_loaded_report[32 * i +: 32], $sformatf("REPORT%0d at the end", i));
    if (!snapshot_checked)
      fail("REPORT snapshot not checked: the register run needs two reports");
    $display("[%0t] interrupt checks done", $time);
  endtask

  // REPORT STALL RUN: a stop and a start while the first report waits on the stream
  task automatic restart_while_report_waits();
    logic [31:0] value;
    logic [1:0] resp;
    bit ok;
    while (!(loads_total >= 1))
      @(negedge clk);
    wait_cycles(16);
    stop_block();
    start_run(1'b0);
    reg_read(ADDR_STATUS, value, resp, ok);
    if (ok && value[9:8] !== 2'b11)
      fail($sformatf("STATUS 0x%08h after a start while a report waits: expected RUNNING and REPORT_PENDING", value));
    if (rpt_taken != 0)
      fail("the first report was taken before the start, so the start did not meet a waiting report");
    $display("[%0t] stop and start while a report waits done", $time);
  endtask

  // STOP RUN: a bin read offered 0 to 3 AXI4-Lite cycles after the start command. The read
  // either waits and is refused when the block starts, or is served before the start.
  task automatic read_meets_start(input int offset);
    logic [31:0] value;
    logic [1:0] resp;
    bit write_ok;
    bit read_ok;
    write_done = 1'b0;
    read_done = 1'b0;
    fork
      begin
        reg_write_timed(ADDR_CTRL, 32'h1, 4'hF, 0, 0, 1'b0, write_ok);
        write_done = 1'b1;
      end
      begin
        repeat (offset)
          axil_step();
        axil_read(ADDR_BIN, 0, 1'b0, value, resp, read_ok);
        read_done = 1'b1;
      end
    join_none
    while (!(write_done && read_done))
      @(negedge clk);
    if (resp === RESP_SLVERR && value === 32'h0)
      $display("[%0t] bin read %0d cycles after a start: SLVERR", $time, offset);
    else if (resp === RESP_OKAY && value === first_bin_word[31:0])
      $display("[%0t] bin read %0d cycles after a start: served before the start", $time, offset);
    else
      fail($sformatf("bin read that met a start: 0x%08h response %b, expected SLVERR with 0 or OKAY with 0x%08h",
                     value, resp, first_bin_word[31:0]));
    read_okay(ADDR_CTRL, 32'h1, "CTRL after a start that met a bin read");
    stop_block();
  endtask

  // STOP RUN: a stop CYCLES cycles into an evaluation, and a read of bin 0 offered OFFSET
  // AXI4-Lite cycles after the stop. A read that reaches the core clock while the block still
  // runs is refused. One that comes after the stop must wait until the abandoned evaluation's
  // reads have returned, and then gives the bin of the abandoned run.
  task automatic stop_in_evaluation(input longint cycles, input int offset, input logic [63:0] bin_word);
    logic [31:0] value;
    logic [1:0] resp;
    bit write_ok;
    bit read_ok;
    longint eval_start;
    int loads_before;
    eval_start = smp_last_xfer_tick + SMP_DRAIN_CYCLES;
    if (prb_last_xfer_tick + PRB_DRAIN_CYCLES > eval_start)
      eval_start = prb_last_xfer_tick + PRB_DRAIN_CYCLES;
    if (cycles < 4 || cycles > EVAL_CYCLES - 100)
      fail($sformatf("evalstop: %0d cycles do not fall inside an evaluation of %0d cycles", cycles, EVAL_CYCLES));
    loads_before = loads_total;
    while (tick < eval_start + cycles)
      @(negedge clk);
    if (loads_total != loads_before || ctrl_state != CTRL_RUNNING || smp_ready_tick >= eval_start ||
        prb_ready_tick >= eval_start)
      fail($sformatf("evalstop: the block is not evaluating (sample ready %0d and PRB ready %0d cycles ago, %0d reports loaded)",
                     tick - smp_ready_tick, tick - prb_ready_tick, loads_total - loads_before));
    $display("[%0t] stop %0d cycles into the evaluation, bin read %0d cycles after it", $time, tick - eval_start, offset);
    write_done = 1'b0;
    read_done = 1'b0;
    fork
      begin
        reg_write_timed(ADDR_CTRL, 32'h0, 4'hF, 0, 0, 1'b0, write_ok);
        write_done = 1'b1;
      end
      begin
        repeat (offset + 1)
          axil_step();
        axil_read(ADDR_BIN, 0, 1'b1, value, resp, read_ok);
        read_done = 1'b1;
      end
    join_none
    while (!(write_done && read_done))
      @(negedge clk);
    if (resp === RESP_SLVERR && value === 32'h0)
      $display("[%0t] bin read %0d cycles after the stop: SLVERR, it met the run", $time, offset);
    else if (resp === RESP_OKAY && value === bin_word[31:0])
      $display("[%0t] bin read %0d cycles after the stop: served from the abandoned run", $time, offset);
    else
      fail($sformatf("bin read %0d cycles after a stop in an evaluation: 0x%08h response %b, expected SLVERR with 0 or OKAY with 0x%08h",
                     offset, value, resp, bin_word[31:0]));
    reg_read(ADDR_STATUS, value, resp, read_ok);
    if (value[9:8] !== 2'b00)
      fail($sformatf("STATUS 0x%08h after a stop in an evaluation: expected neither RUNNING nor REPORT_PENDING", value));
    wait_cycles(EVAL_CYCLES);
    if (loads_total != loads_before)
      fail("evalstop: a report was loaded after the stop");
  endtask

  // RESET SWEEP: the minimum reset asserted in every clk cycle of an AXI4-Lite transfer
  // between the clocks, from the cycle the request is offered until a few cycles after its
  // response has been taken
  localparam int SWEEP_CONFIG = 0;
  localparam int SWEEP_START = 1;
  localparam int SWEEP_STATUS = 2;
  localparam int SWEEP_REPORT = 3;
  localparam int SWEEP_BIN = 4;
  localparam int SWEEP_KINDS = 5;
  localparam int SWEEP_TAIL = 4;

  function automatic string sweep_name(input int kind);
    case (kind)
      SWEEP_CONFIG: return "ACC_SLOTS write";
      SWEEP_START: return "CTRL start";
      SWEEP_STATUS: return "STATUS read";
      SWEEP_REPORT: return "REPORT0 read";
      default: return "bin 0 read";
    endcase
  endfunction

  function automatic logic [15:0] sweep_address(input int kind);
    case (kind)
      SWEEP_CONFIG: return ADDR_ACC_SLOTS;
      SWEEP_START: return ADDR_CTRL;
      SWEEP_STATUS: return ADDR_STATUS;
      SWEEP_REPORT: return ADDR_REPORT0;
      default: return ADDR_BIN;
    endcase
  endfunction

  // Register values that a reset must clear
  task automatic sweep_setup(input int kind);
    write_okay(ADDR_ACC_SLOTS, {24'h0, 8'(next_random(random_control) | 1)}, 4'hF);
    write_okay(ADDR_METRIC_THRESHOLD, next_random(random_control) | 1, 4'hF);
    write_okay(ADDR_POWER_THRESHOLD, next_random(random_control) | 1, 4'hF);
    write_okay(ADDR_IRQ_ENABLE, {29'h0, 3'(next_random(random_control) | 1)}, 4'hF);
    if (kind == SWEEP_STATUS)
      write_okay(ADDR_CTRL, 32'h1, 4'hF);
  endtask

  // One request, offered at an AXI4-Lite drive point at which the idle slave's address ready,
  // which is high in every second cycle, equals ready_phase. With an offset of 0 or more the
  // reset is asserted that many clk cycles after the offer, and the task returns in the first
  // cycle after the reset. Responses are counted until then, also one taken while rst_n is low
  // and the AXI4-Lite domain has not yet seen the reset.
  task automatic sweep_transfer(input int kind, input longint offset, input bit ready_phase, input logic [31:0] write_value,
                                input bit ready_in_reset, output longint length, output byte outcome,
                                output logic [31:0] data, output logic [1:0] resp);
    bit is_read;
    logic [15:0] addr;
    bit offered;
    bit address_done;
    bit data_done;
    bit address_x;
    bit data_x;
    bit response_x;
    int responses;
    longint offer_tick;
    longint reset_at;
    is_read = kind >= SWEEP_STATUS;
    addr = sweep_address(kind);
    offered = 1'b0;
    address_done = 1'b0;
    data_done = is_read;
    address_x = 1'b0;
    data_x = 1'b0;
    response_x = 1'b0;
    responses = 0;
    length = -1;
    data = 32'h0;
    resp = 2'b11;
    axil_write_busy = 1'b1;
    axil_read_busy = 1'b1;
    if (kind == SWEEP_START)
      ctrl_state = CTRL_CHANGING;
    for (int step = 0; step < 4; step++) begin
      axil_step();
      if ((is_read ? s_axil_arready : s_axil_awready) === ready_phase)
        break;
    end
    if ((is_read ? s_axil_arready : s_axil_awready) !== ready_phase)
      fail($sformatf("%s: the idle slave's address ready never was %b", sweep_name(kind), ready_phase));
    offer_tick = tick;
    reset_at = offset >= 0 ? offer_tick + offset : FOREVER;
    forever begin
      if (tick == reset_at) begin
        enter_reset();
        s_axil_bready = ready_in_reset;
        s_axil_rready = ready_in_reset;
      end
      if (tick == reset_at + RESET_CYCLES) begin
        rst_n = 1'b1;
        in_reset = 1'b0;
        break;
      end
      if (axil_clk === 1'b0) begin
        if (address_x)
          address_done = 1'b1;
        if (data_x)
          data_done = 1'b1;
        if (response_x) begin
          responses++;
          if (length < 0)
            length = tick - offer_tick;
          if (kind == SWEEP_START && rst_n) begin
            ctrl_state = CTRL_RUNNING;
            ctrl_stopped_tick = tick;
          end
        end
        if (offset < 0 && responses > 0)
          break;
        if (rst_n && is_read) begin
          s_axil_arvalid = !address_done;
          s_axil_araddr = addr;
          s_axil_rready = 1'b1;
          offered = 1'b1;
        end else if (rst_n) begin
          s_axil_awvalid = !address_done;
          s_axil_awaddr = addr;
          s_axil_wvalid = !data_done;
          s_axil_wdata = write_value;
          s_axil_wstrb = 4'hF;
          s_axil_bready = 1'b1;
          offered = 1'b1;
        end
        address_x = is_read ? s_axil_arvalid && s_axil_arready === 1'b1 : s_axil_awvalid && s_axil_awready === 1'b1;
        data_x = !is_read && s_axil_wvalid && s_axil_wready === 1'b1;
        response_x = is_read ? s_axil_rvalid === 1'b1 && s_axil_rready : s_axil_bvalid === 1'b1 && s_axil_bready;
        if (response_x && responses == 0) begin
          data = is_read ? s_axil_rdata : 32'h0;
          resp = is_read ? s_axil_rresp : s_axil_bresp;
        end
      end
      @(negedge clk);
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    axil_write_busy = 1'b0;
    axil_read_busy = 1'b0;
    if (responses > 1)
      fail($sformatf("%s with reset %0d cycles after the offer: %0d responses", sweep_name(kind), offset, responses));
    if (responses > 0)
      outcome = "c";
    else if (address_done && data_done)
      outcome = "x";
    else if (offered)
      outcome = "o";
    else
      outcome = "-";
  endtask

  // The first accesses are offered in the first cycle after reset: an ID read and a write of a
  // random value to a configuration register. Then every register is read back.
  task automatic after_sweep_reset(input string what);
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [31:0] id;
    logic [1:0] read_resp;
    bit write_ok;
    bit read_ok;
    case (next_random(random_control) % 4)
      0: begin
        addr = ADDR_ACC_SLOTS;
        mask = 32'hFF;
      end
      1: begin
        addr = ADDR_METRIC_THRESHOLD;
        mask = 32'hFFFF_FFFF;
      end
      2: begin
        addr = ADDR_POWER_THRESHOLD;
        mask = 32'hFFFF_FFFF;
      end
      default: begin
        addr = ADDR_IRQ_ENABLE;
        mask = 32'h7;
      end
    endcase
    value = next_random(random_control);
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    write_ok = 1'b0;
    read_ok = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    fork
      begin
        reg_write_timed(addr, value, 4'hF, 0, 0, 1'b1, write_ok);
        write_done = 1'b1;
      end
      begin
        axil_read(ADDR_ID, 0, 1'b1, id, read_resp, read_ok);
        read_done = 1'b1;
      end
    join_none
    while (!(write_done && read_done))
      @(negedge clk);
    if (!write_ok)
      fail($sformatf("%s: write of 0x%04h in the first cycle after reset did not complete", what, addr));
    if (!read_ok || read_resp !== RESP_OKAY || id !== ID_VALUE)
      fail($sformatf("%s: ID read in the first cycle after reset: 0x%08h response %b", what, id, read_resp));
    read_okay(ADDR_CTRL, 32'h0, {what, ": CTRL"});
    foreach (sweep_registers[i]) begin
      expected = sweep_registers[i] == addr ? value & mask : 32'h0;
      read_okay(sweep_registers[i], expected, $sformatf("%s: register 0x%04h", what, sweep_registers[i]));
    end
  endtask

  localparam logic [15:0] sweep_registers[11] = '{ADDR_ACC_SLOTS, ADDR_METRIC_THRESHOLD, ADDR_POWER_THRESHOLD,
                                                  ADDR_STATUS, ADDR_IRQ_ENABLE, ADDR_RUN_COUNT, ADDR_WINDOW_CYCLES,
                                                  ADDR_REPORT0, ADDR_REPORT0 + 16'd4, ADDR_REPORT0 + 16'd8,
                                                  ADDR_REPORT0 + 16'd12};

  // Sources offer beats throughout, so a start that the reset does not cut takes a few. Every
  // reset leaves the streams unaligned, so the next report does not depend on how many.
  task automatic reset_sweep(input longint smp_at, input longint prb_at, input longint smp_span, input longint prb_span);
    longint length;
    longint reset_length;
    byte outcome;
    string outcomes;
    logic [31:0] data;
    logic [31:0] bin_word;
    logic [31:0] write_value;
    logic [1:0] resp;
    string what;
    apply_reset(1'b1, RESET_CYCLES);
    smp_pause_at = -1;
    prb_pause_at = -1;
    service_on = 1'b0;
    while (service_busy)
      @(negedge clk);
    quiet_latency = 0;
    bin_word = 32'h0;
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      for (int phase = 1; phase >= 0; phase--) begin
        sweep_setup(kind);
        write_value = kind == SWEEP_START ? 32'h1 : {24'h0, 8'(next_random(random_control))};
        sweep_transfer(kind, -1, 1'(phase), write_value, 1'b1, length, outcome, data, resp);
        if (length < 0 || resp !== RESP_OKAY)
          fail($sformatf("%s without reset: response %b", sweep_name(kind), resp));
        if (kind == SWEEP_BIN)
          bin_word = data;
        if (kind == SWEEP_START || kind == SWEEP_STATUS)
          stop_block();
        outcomes = "";
        for (longint offset = 0; offset <= length + SWEEP_TAIL; offset++) begin
          what = $sformatf("%s, address ready %0d, reset %0d cycles after the offer", sweep_name(kind), phase, offset);
          sweep_setup(kind);
          if (kind == SWEEP_CONFIG)
            write_value = {24'h0, 8'(next_random(random_control))};
          sweep_transfer(kind, offset, 1'(phase), write_value, 1'(next_random(random_control)), reset_length, outcome, data,
                         resp);
          outcomes = {outcomes, $sformatf("%c", outcome)};
          if (outcome == "c") begin
            if (resp !== RESP_OKAY)
              fail($sformatf("%s: response %b", what, resp));
            if (kind == SWEEP_STATUS && data !== 32'h100 && data !== 32'h0)
              fail($sformatf("%s: STATUS 0x%08h, expected RUNNING alone or, once the core clock domain is in reset, 0", what, data));
            if (kind == SWEEP_REPORT && data !== 32'h0)
              fail($sformatf("%s: REPORT0 0x%08h, expected 0", what, data));
            if (kind == SWEEP_BIN && data !== bin_word)
              fail($sformatf("%s: 0x%08h, expected 0x%08h", what, data, bin_word));
          end
          after_sweep_reset(what);
        end
        $display("[%0t] reset sweep, %s of %0d cycles, address ready %0d at the offer: %s", $time, sweep_name(kind),
                 length, phase, outcomes);
      end
    end
    $display("[%0t] reset sweep: every ready and valid output low from reset cycle %0d", $time, quiet_latency + 1);
    $display("[%0t] reset sweep: %0d sample beats and %0d PRB beats taken", $time, smp_taken - smp_at, prb_taken - prb_at);
    if (smp_taken - smp_at > smp_span || prb_taken - prb_at > prb_span)
      fail($sformatf("reset sweep took %0d sample and %0d PRB beats, more than the %0d and %0d of the scenario",
                     smp_taken - smp_at, prb_taken - prb_at, smp_span, prb_span));
    service_on = 1'b1;
  endtask

  // MAIN SEQUENCE
  initial begin : control
    longint estimate;

    // inputs are defined from time 0
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    s_smp_tdata = '0;
    s_smp_tuser = '0;
    s_smp_tlast = 1'b0;
    s_smp_tvalid = 1'b0;
    s_prb_tdata = '0;
    s_prb_tuser = '0;
    s_prb_tlast = 1'b0;
    s_prb_tvalid = 1'b0;
    m_rpt_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;

    // bench state
    errors = 0;
    finished = 1'b0;
    tick = 0;
    tick_limit = FOREVER;
    last_progress_tick = 0;
    in_reset = 1'b1;
    reset_seen = 1'b0;
    reset_tick = 0;
    quiet_latency = 0;
    reset_low_ticks = 0;
    release_ticks = 0;
    sources_on = 1'b0;
    ctrl_state = CTRL_STOPPED;
    ctrl_stopped_tick = 0;
    ie_shadow = 3'b000;
    rd_pending = 1'b0;
    irq_unsure_until = 0;
    irq_history = '0;
    loads_total = 0;
    loads_since_reset = 0;
    last_loaded_report = '0;
    load_tick = 0;
    eval_expected_tick = 0;
    stretch_at = -1;
    window_cut = 1'b0;
    smp_stray = 1'b0;
    stray_wait = 0;
    prb_after_last = 1'b0;
    prb_meet_armed = 1'b0;
    prb_meet_waiting = 1'b0;
    meets = 0;
    first_bin_word = '0;
    rpt_taken = 0;
    rpt_checked = 0;
    rpt_xfer = 1'b0;
    rpt_data = '0;
    sink_stall = 0;
    service_on = 1'b0;
    service_busy = 1'b0;
    snapshot_armed = 1'b0;
    snapshot_checked = 1'b0;
    snapshot_report = '0;
    figure_done = 1'b0;
    frame_bits_seen = 2'b00;
    lanes_read = 4'h0;
    cfg_slots = 8'h0;
    cfg_metric = 32'h0;
    cfg_power = 32'h0;
    rpt_total = 0;
    smp_fd = 0;
    smp_file_index = 0;
    smp_beat = '0;
    smp_have = 1'b0;
    smp_gap = 0;
    smp_xfer = 1'b0;
    smp_exhausted = 1'b0;
    smp_taken = 0;
    smp_pause_at = -1;
    smp_last_xfer_tick = 0;
    window_open = 1'b0;
    window_long = 1'b0;
    window_steady = 1'b0;
    window_beats = 0;
    window_start_tick = 0;
    windows_done = 0;
    last_window_long = 1'b0;
    last_window_steady = 1'b0;
    last_window_span = 0;
    prb_fd = 0;
    prb_file_index = 0;
    prb_beat = '0;
    prb_have = 1'b0;
    prb_gap = 0;
    prb_xfer = 1'b0;
    prb_exhausted = 1'b0;
    prb_taken = 0;
    prb_pause_at = -1;
    prb_last_xfer_tick = 0;
    axil_write_busy = 1'b0;
    axil_read_busy = 1'b0;
    p_rst_n = 1'b0;
    p_rpt_valid = 1'b0;
    p_rpt_ready = 1'b0;
    p_rpt_data = '0;
    p_smp_valid = 1'b0;
    p_smp_ready = 1'b0;
    p_smp_data = '0;
    p_prb_valid = 1'b0;
    p_prb_ready = 1'b0;
    p_prb_data = '0;
    smp_ready_tick = -16;
    prb_ready_tick = 0;
    a_rst_n = 1'b0;
    a_awvalid = 1'b0;
    a_awready = 1'b0;
    a_awaddr = '0;
    a_wvalid = 1'b0;
    a_wready = 1'b0;
    a_wpayload = '0;
    a_bvalid = 1'b0;
    a_bready = 1'b0;
    a_bresp = '0;
    a_arvalid = 1'b0;
    a_arready = 1'b0;
    a_araddr = '0;
    a_rvalid = 1'b0;
    a_rready = 1'b0;
    a_rpayload = '0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;

    // options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_smp = 32'h1234_5679 ^ (seed * 32'h9E37_79B9);
    random_prb = 32'h2345_6781 ^ (seed * 32'h85EB_CA6B);
    random_sink = 32'h3456_7813 ^ (seed * 32'hC2B2_AE35);
    random_axil = 32'h4567_8135 ^ (seed * 32'h27D4_EB2F);
    random_control = 32'h5678_1357 ^ (seed * 32'h1656_67B1);
    smp_gaps = 1'b0;
    prb_gaps = 1'b0;
    prb_ahead = 1'b0;
    prb_behind = 1'b0;
    sink_mode = SINK_READY;
    sink_hold = 1'b0;
    axil_random_ready = 1'b0;
    axil_apart = 1'b0;
    frame_possible = 1'b0;
    irq_enable_value = 3'b001;
    meet_mode = test_name == "delays";
    case (test_name)
      "workload", "delays", "long_prefix", "stop", "saturation": begin
      end
      "prb_ahead":
        prb_ahead = 1'b1;
      "prb_behind":
        prb_behind = 1'b1;
      "rpt_stall": begin
        sink_mode = SINK_STALL;
        axil_random_ready = 1'b1;
      end
      "axil": begin
        sink_mode = SINK_RANDOM;
        sink_hold = 1'b1;
      end
      "prb_gaps": begin
        smp_gaps = 1'b1;
        prb_gaps = 1'b1;
      end
      "framing": begin
        frame_possible = 1'b1;
        irq_enable_value = 3'b111;
      end
      "reset": begin
        smp_gaps = 1'b1;
        prb_gaps = 1'b1;
        sink_mode = SINK_RANDOM;
        axil_random_ready = 1'b1;
        axil_apart = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
    $display("[%0t] test %s, seed %0d, clock period %0.4f ns, LANES %0d", $time, test_name, seed, period_ns, LANES);

    read_scenario();
    if (test_name == "saturation")
      stretch_at = longint'(smp_files.size() - 1) * WINDOW_BEATS + WINDOW_BEATS / 2;
    estimate = longint'(smp_files.size()) * LONG_WINDOW_BEATS * BEAT_CYCLES * (smp_gaps ? 2 : 1) +
               longint'(prb_files.size()) * SLOT_BEATS * (prb_gaps ? 4 : 2) +
               longint'(rpt_total) * (3000 + (sink_mode == SINK_STALL ? 3 * STALL_CYCLES : 0)) +
               longint'(event_kind.size()) * 100000;
    if (prb_ahead || prb_behind)
      estimate = estimate * 2;
    tick_limit = 2 * estimate + 200000;

    // initial reset, longer than the minimum
    apply_reset(1'b0, RESET_CYCLES + 4);
    if (test_name == "workload")
      $display("FIGURE lanes %0d", lanes_read);
    if (lanes_read != 4'(LANES))
      fail($sformatf("ID.LANES %0d, expected %0d", lanes_read, LANES));
    if (test_name == "axil") begin
      register_checks();
      axil_random_ready = 1'b1;
      axil_apart = 1'b1;
    end
    sources_on = 1'b1;
    service_on = 1'b1;

    // scenario control lines in order
    for (int i = 0; i < event_kind.size(); i++) begin
      case (event_kind[i])
        EVENT_CFG: begin
          wait_for_reports(event_reports_before[i]);
          cfg_slots = 8'(event_a[i]);
          cfg_metric = 32'(event_b[i]);
          cfg_power = 32'(event_c[i]);
          start_run(1'b0);
          if (test_name == "axil" && i == 0) begin
            fork
              running_checks();
            join_none
          end
          if (test_name == "rpt_stall" && i == 0) begin
            fork
              restart_while_report_waits();
            join_none
          end
        end
        EVENT_RESET: begin
          wait_for_counts(event_a[i], event_b[i], "reset");
          apply_reset(1'b1, RESET_CYCLES);
          start_run(1'b1);
          smp_pause_at = -1;
          prb_pause_at = -1;
        end
        EVENT_STOP: begin
          wait_for_counts(event_a[i], event_b[i], "stop");
          $display("[%0t] stop after %0d sample beats and %0d PRB beats", $time, smp_taken, prb_taken);
          stop_block();
          wait_cycles(16);
          start_run(1'b0);
          smp_pause_at = -1;
          prb_pause_at = -1;
        end
        EVENT_BINS, EVENT_RAMP: begin
          wait_for_reports(event_reports_before[i]);
          read_back(event_kind[i], event_name[i]);
        end
        EVENT_SWEEP: begin
          wait_for_counts(event_a[i], event_b[i], "sweep");
          reset_sweep(event_a[i], event_b[i], event_c[i], event_d[i]);
          start_run(1'b0);
        end
        EVENT_EVALSTOP: begin
          wait_for_counts(event_a[i], event_b[i], "evalstop");
          stop_in_evaluation(event_c[i], int'(event_d[i]), event_word[i]);
          smp_pause_at = -1;
          prb_pause_at = -1;
        end
        default: begin
        end
      endcase
    end

    // every report, then a quiet time in which no other report may come
    wait_for_reports(rpt_total);
    if (test_name == "axil")
      interrupt_checks();
    if (test_name == "saturation")
      read_okay(ADDR_WINDOW_CYCLES, WINDOW_CYCLES_LIMIT, "WINDOW_CYCLES after a window longer than its range");
    if (test_name == "stop")
      for (int offset = 0; offset < 4; offset++)
        read_meets_start(offset);
    wait_cycles(QUIET_CYCLES);
    if (rpt_checked != rpt_total)
      fail($sformatf("%0d of %0d reports seen", rpt_checked, rpt_total));
    if (test_name == "workload" && !figure_done)
      fail("no normal-prefix window sent without a stall: FIGURE window_cycles not measured");
    finish_run();
  end

endmodule
