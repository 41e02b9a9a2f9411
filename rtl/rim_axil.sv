// AXI4-Lite slave with the configuration registers, on the AXI4-Lite clock.
module rim_axil
  import rim_pkg::*;
(
  input  logic         axil_clk,
  input  logic         rst,
  input  logic         scan_en,

  // AXI4-LITE PINS
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // CONFIGURATION
  output logic [7:0]   cfg_acc_slots_m1,
  output logic [31:0]  cfg_metric_threshold,
  output logic [31:0]  cfg_power_threshold,
  output logic [2:0]   irq_enable,

  // COMMAND TOGGLE
  output logic         cmd_req,
  output logic         cmd_ctrl,
  output logic         cmd_run,
  output logic [2:0]   cmd_clear,
  input  logic         cmd_ack,

  // MEMORY READ TOGGLE
  output logic         mem_req,
  output logic         mem_ramp,
  output logic [10:0]  mem_index,
  output logic         mem_high,
  input  logic         mem_ack,
  input  logic [31:0]  mem_rdata,
  input  logic         mem_error,

  // CORE CLOCK STATE
  input  logic [2:0]   status,
  input  logic         running,
  input  logic         report_pending,
  input  logic [15:0]  run_count,
  input  logic [16:0]  window_cycles,
  input  logic [127:0] report
);

  // REGISTER WORD ADDRESSES
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0001;
  localparam logic [13:0] ADDR_ACC_SLOTS = 14'h0002;
  localparam logic [13:0] ADDR_METRIC_THRESHOLD = 14'h0003;
  localparam logic [13:0] ADDR_POWER_THRESHOLD = 14'h0004;
  localparam logic [13:0] ADDR_STATUS = 14'h0005;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h0006;
  localparam logic [13:0] ADDR_RUN_COUNT = 14'h0007;
  localparam logic [13:0] ADDR_WINDOW_CYCLES = 14'h0008;
  localparam logic [13:0] ADDR_REPORT0 = 14'h000C;
  localparam logic [13:0] ADDR_REPORT1 = 14'h000D;
  localparam logic [13:0] ADDR_REPORT2 = 14'h000E;
  localparam logic [13:0] ADDR_REPORT3 = 14'h000F;

  localparam logic [31:0] ID_VALUE = 32'h5249_4D00 | 32'(LANES);
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int LAST_BIN = SYMBOL_LEN - 1;
  localparam int LAST_PRB = PRBS - 1;

  typedef enum logic [1:0] {
    WRITE_WAIT,
    WRITE_ACK,
    WRITE_RESPONSE
  } write_state_t;

  typedef enum logic [1:0] {
    READ_WAIT,
    READ_MEMORY,
    READ_RESPONSE
  } read_state_t;

  // PIN REGISTERS
  // The address and data pin registers load only while their ready is high. The ready stays low
  // from a handshake until the transfer is complete, so they hold the accepted address and data.
  // The addresses reset because the command and memory fields to the core clock are decoded from them.
  logic        awvalid_pin;
  logic        wvalid_pin;
  logic        arvalid_pin;
  logic        bready_pin;
  logic        rready_pin;
  logic [13:0] awaddr_pin;
  logic [31:0] wdata_pin;
  logic [3:0]  wstrb_pin;
  logic [15:2] araddr_pin;
  logic        aw_clock;
  logic        w_clock;
  logic        ar_clock;

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      awvalid_pin <= 1'b0;
      wvalid_pin <= 1'b0;
      arvalid_pin <= 1'b0;
      bready_pin <= 1'b0;
      rready_pin <= 1'b0;
    end else begin
      awvalid_pin <= s_axil_awvalid;
      wvalid_pin <= s_axil_wvalid;
      arvalid_pin <= s_axil_arvalid;
      bready_pin <= s_axil_bready;
      rready_pin <= s_axil_rready;
    end
  end

  rim_cg u_aw_cg (
    .clk     (axil_clk),
    .en      (s_axil_awready | rst),
    .test_en (scan_en),
    .gclk    (aw_clock)
  );

  always_ff @(posedge aw_clock) begin
    if (rst) begin
      awaddr_pin <= 14'd0;
    end else begin
      awaddr_pin <= s_axil_awaddr[15:2];
    end
  end

  rim_cg u_w_cg (
    .clk     (axil_clk),
    .en      (s_axil_wready),
    .test_en (scan_en),
    .gclk    (w_clock)
  );

  always_ff @(posedge w_clock) begin
    wdata_pin <= s_axil_wdata;
    wstrb_pin <= s_axil_wstrb;
  end

  rim_cg u_ar_cg (
    .clk     (axil_clk),
    .en      (s_axil_arready | rst),
    .test_en (scan_en),
    .gclk    (ar_clock)
  );

  always_ff @(posedge ar_clock) begin
    if (rst) begin
      araddr_pin <= 14'd0;
    end else begin
      araddr_pin <= s_axil_araddr[15:2];
    end
  end

  // HANDSHAKES
  // Each is seen one cycle late, from the registered valid and a delayed copy of the ready.
  logic awready_delayed;
  logic wready_delayed;
  logic arready_delayed;
  logic bvalid_delayed;
  logic rvalid_delayed;
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;
  logic b_handshake;
  logic r_handshake;

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      awready_delayed <= 1'b0;
      wready_delayed <= 1'b0;
      arready_delayed <= 1'b0;
      bvalid_delayed <= 1'b0;
      rvalid_delayed <= 1'b0;
    end else begin
      awready_delayed <= s_axil_awready;
      wready_delayed <= s_axil_wready;
      arready_delayed <= s_axil_arready;
      bvalid_delayed <= s_axil_bvalid;
      rvalid_delayed <= s_axil_rvalid;
    end
  end

  assign aw_handshake = awvalid_pin & awready_delayed;
  assign w_handshake = wvalid_pin & wready_delayed;
  assign ar_handshake = arvalid_pin & arready_delayed;
  assign b_handshake = bvalid_delayed & bready_pin;
  assign r_handshake = rvalid_delayed & rready_pin;

  // WRITE DECODE
  logic is_ctrl_write;
  logic is_status_write;
  logic write_command;

  assign is_ctrl_write = awaddr_pin == ADDR_CTRL;
  assign is_status_write = awaddr_pin == ADDR_STATUS;
  assign write_command = (is_ctrl_write | is_status_write) & wstrb_pin[0];

  // WRITE CHANNELS
  write_state_t write_state;
  write_state_t write_state_next;
  logic         aw_full;
  logic         w_full;
  logic         aw_full_next;
  logic         w_full_next;
  logic         write_go;
  logic         b_start;
  logic         b_start_next;

  assign write_go = (write_state == WRITE_WAIT) & aw_full & w_full;

  always_comb begin
    write_state_next = write_state;
    b_start_next = 1'b0;

    case (write_state)
      WRITE_WAIT: begin
        if (write_go) begin
          if (write_command) begin
            write_state_next = WRITE_ACK;
          end else begin
            write_state_next = WRITE_RESPONSE;
            b_start_next = 1'b1;
          end
        end
      end

      WRITE_ACK: begin
        if (cmd_ack == cmd_req) begin
          write_state_next = WRITE_RESPONSE;
          b_start_next = 1'b1;
        end
      end

      WRITE_RESPONSE: begin
        if (b_handshake) begin
          write_state_next = WRITE_WAIT;
        end
      end

      default: begin
        write_state_next = WRITE_WAIT;
      end
    endcase
  end

  // Both halves of a write are released together when its response has been taken.
  assign aw_full_next = (aw_full | aw_handshake) & !(b_handshake & (write_state == WRITE_RESPONSE));
  assign w_full_next = (w_full | w_handshake) & !(b_handshake & (write_state == WRITE_RESPONSE));

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      write_state <= WRITE_WAIT;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      b_start <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      write_state <= write_state_next;
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      b_start <= b_start_next;
      s_axil_awready <= !s_axil_awready & !aw_full_next;
      s_axil_wready <= !s_axil_wready & !w_full_next;
    end
  end

  // WRITE RESPONSE
  // bready reaches the valid register through one gate level.
  always_ff @(posedge axil_clk) begin
    if (rst) begin
      s_axil_bvalid <= 1'b0;
    end else begin
      s_axil_bvalid <= b_start | (s_axil_bvalid & !s_axil_bready);
    end
  end

  assign s_axil_bresp = RESP_OKAY;

  // COMMAND TOGGLE
  always_ff @(posedge axil_clk) begin
    if (rst) begin
      cmd_req <= 1'b0;
    end else if (write_go & write_command) begin
      cmd_req <= !cmd_req;
    end
  end

  // The held write is stable until the response is taken, after the acknowledge.
  assign cmd_ctrl = is_ctrl_write;
  assign cmd_run = wdata_pin[0];
  assign cmd_clear = wdata_pin[2:0];

  // CONFIGURATION REGISTERS
  logic [3:0] power_enable;
  logic [3:0] metric_enable;
  logic       acc_slots_enable;
  logic       irq_enable_write;
  logic [3:0] power_clock;
  logic [3:0] metric_clock;
  logic       acc_slots_clock;

  assign acc_slots_enable = write_go & (awaddr_pin == ADDR_ACC_SLOTS) & wstrb_pin[0];
  assign metric_enable = {4{write_go & (awaddr_pin == ADDR_METRIC_THRESHOLD)}} & wstrb_pin;
  assign power_enable = {4{write_go & (awaddr_pin == ADDR_POWER_THRESHOLD)}} & wstrb_pin;
  assign irq_enable_write = write_go & (awaddr_pin == ADDR_IRQ_ENABLE) & wstrb_pin[0];

  rim_cg u_acc_slots_cg (
    .clk     (axil_clk),
    .en      (acc_slots_enable | rst),
    .test_en (scan_en),
    .gclk    (acc_slots_clock)
  );

  always_ff @(posedge acc_slots_clock) begin
    if (rst) begin
      cfg_acc_slots_m1 <= 8'd0;
    end else begin
      cfg_acc_slots_m1 <= wdata_pin[7:0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_metric
    logic [7:0] value;

    rim_cg u_cg (
      .clk     (axil_clk),
      .en      (metric_enable[b] | rst),
      .test_en (scan_en),
      .gclk    (metric_clock[b])
    );

    always_ff @(posedge metric_clock[b]) begin
      if (rst) begin
        value <= 8'd0;
      end else begin
        value <= wdata_pin[8*b +: 8];
      end
    end

    assign cfg_metric_threshold[8*b +: 8] = value;
  end

  for (genvar b = 0; b < 4; b++) begin : g_power
    logic [7:0] value;

    rim_cg u_cg (
      .clk     (axil_clk),
      .en      (power_enable[b] | rst),
      .test_en (scan_en),
      .gclk    (power_clock[b])
    );

    always_ff @(posedge power_clock[b]) begin
      if (rst) begin
        value <= 8'd0;
      end else begin
        value <= wdata_pin[8*b +: 8];
      end
    end

    assign cfg_power_threshold[8*b +: 8] = value;
  end

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      irq_enable <= 3'd0;
    end else if (irq_enable_write) begin
      irq_enable <= wdata_pin[2:0];
    end
  end

  // READ DECODE
  logic [13:0] read_word;
  logic        read_bin;
  logic        read_ramp;
  logic        read_memory;
  logic        read_report0;
  logic [31:0] register_data;
  logic [95:0] report_hold;

  assign read_word = araddr_pin[15:2];
  assign read_bin = (araddr_pin[15:14] == 2'b01) & (araddr_pin[13:3] <= 11'(LAST_BIN));
  assign read_ramp = araddr_pin[15] & (araddr_pin[14:3] <= 12'(LAST_PRB));
  assign read_memory = read_bin | read_ramp;
  assign read_report0 = read_word == ADDR_REPORT0;

  always_comb begin
    case (read_word)
      ADDR_ID: register_data = ID_VALUE;
      ADDR_CTRL: register_data = {31'd0, running};
      ADDR_ACC_SLOTS: register_data = {24'd0, cfg_acc_slots_m1};
      ADDR_METRIC_THRESHOLD: register_data = cfg_metric_threshold;
      ADDR_POWER_THRESHOLD: register_data = cfg_power_threshold;
      ADDR_STATUS: register_data = {22'd0, report_pending, running, 5'd0, status};
      ADDR_IRQ_ENABLE: register_data = {29'd0, irq_enable};
      ADDR_RUN_COUNT: register_data = {16'd0, run_count};
      ADDR_WINDOW_CYCLES: register_data = {15'd0, window_cycles};
      ADDR_REPORT0: register_data = report[31:0];
      ADDR_REPORT1: register_data = report_hold[31:0];
      ADDR_REPORT2: register_data = report_hold[63:32];
      ADDR_REPORT3: register_data = report_hold[95:64];
      default: register_data = 32'd0;
    endcase
  end

  // READ CHANNEL
  read_state_t read_state;
  read_state_t read_state_next;
  logic        read_load;
  logic [31:0] read_data_next;
  logic [1:0]  read_resp_next;
  logic        r_start;
  logic        hold_load;
  logic        hold_clock;
  logic        rdata_clock;

  always_comb begin
    read_state_next = read_state;
    read_load = 1'b0;
    read_data_next = register_data;
    read_resp_next = RESP_OKAY;

    case (read_state)
      READ_WAIT: begin
        if (ar_handshake) begin
          if (read_memory) begin
            read_state_next = READ_MEMORY;
          end else begin
            read_state_next = READ_RESPONSE;
            read_load = 1'b1;
          end
        end
      end

      READ_MEMORY: begin
        read_data_next = mem_rdata;
        if (mem_error) begin
          read_resp_next = RESP_SLVERR;
        end
        if (mem_ack == mem_req) begin
          read_state_next = READ_RESPONSE;
          read_load = 1'b1;
        end
      end

      READ_RESPONSE: begin
        if (r_handshake) begin
          read_state_next = READ_WAIT;
        end
      end

      default: begin
        read_state_next = READ_WAIT;
      end
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      read_state <= READ_WAIT;
      r_start <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      read_state <= read_state_next;
      r_start <= read_load;
      s_axil_arready <= !s_axil_arready & (read_state_next == READ_WAIT);
      if (read_load) begin
        s_axil_rresp <= read_resp_next;
      end
    end
  end

  rim_cg u_rdata_cg (
    .clk     (axil_clk),
    .en      (read_load | rst),
    .test_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (rst) begin
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_rdata <= read_data_next;
    end
  end

  // rready reaches the valid register through one gate level.
  always_ff @(posedge axil_clk) begin
    if (rst) begin
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_rvalid <= r_start | (s_axil_rvalid & !s_axil_rready);
    end
  end

  // MEMORY READ TOGGLE
  always_ff @(posedge axil_clk) begin
    if (rst) begin
      mem_req <= 1'b0;
    end else if ((read_state == READ_WAIT) & ar_handshake & read_memory) begin
      mem_req <= !mem_req;
    end
  end

  // The held read address is stable until the response is taken.
  assign mem_ramp = araddr_pin[15];
  assign mem_index = araddr_pin[13:3];
  assign mem_high = araddr_pin[2];

  // REPORT SNAPSHOT
  // A read of REPORT0 copies words 1 to 3 in the same edge, so the four words come from one report.
  assign hold_load = (read_state == READ_WAIT) & ar_handshake & read_report0;

  rim_cg u_hold_cg (
    .clk     (axil_clk),
    .en      (hold_load | rst),
    .test_en (scan_en),
    .gclk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (rst) begin
      report_hold <= 96'd0;
    end else begin
      report_hold <= report[127:32];
    end
  end

endmodule
