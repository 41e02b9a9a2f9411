// Core-clock side of the registers: commands, sticky status, interrupt and memory reads.
module rim_ctrl
  import rim_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // COMMAND TOGGLE
  input  logic         cmd_req,
  input  logic         cmd_ctrl,
  input  logic         cmd_run,
  input  logic [2:0]   cmd_clear,
  output logic         cmd_ack,

  // MEMORY READ TOGGLE
  input  logic         mem_req,
  input  logic         mem_ramp,
  input  logic [10:0]  mem_index,
  input  logic         mem_high,
  output logic         mem_ack,
  output logic [31:0]  mem_rdata,
  output logic         mem_error,

  // RUN CONTROL
  output logic         cmd_start,
  output logic         cmd_stop,
  input  logic         running,
  input  logic         idle,
  input  logic         report_load,
  input  logic         smp_frame_error,
  input  logic         prb_frame_error,
  output logic [2:0]   status,
  input  logic [2:0]   irq_enable,
  output logic         irq,

  // MEMORY READ PORTS
  output logic         bin_rd_req,
  output logic [10:0]  bin_rd_index,
  input  logic         bin_rd_valid,
  input  logic [63:0]  bin_rd_data,
  output logic         ramp_rd_req,
  output logic [8:0]   ramp_rd_index,
  input  logic         ramp_rd_valid,
  input  logic [63:0]  ramp_rd_data
);

  // Cycles that idle must hold before a memory read, so that a read of an abandoned evaluation
  // has returned before ours is issued.
  localparam int IDLE_SETTLE = BIN_READ_LATENCY + 1;

  typedef enum logic [1:0] {
    MEMORY_WAIT,
    MEMORY_SETTLE,
    MEMORY_DATA
  } memory_state_t;

  memory_state_t memory_state;

  // COMMANDS
  // A command is executed in one cycle and acknowledged in the next, after the run state has
  // taken the start or stop pulse. None is taken while a memory read is on a port.
  logic command_pending;
  logic command_busy;

  assign command_pending = (cmd_req != cmd_ack) & !command_busy & (memory_state != MEMORY_DATA);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_busy <= 1'b0;
      cmd_ack <= 1'b0;
      cmd_start <= 1'b0;
      cmd_stop <= 1'b0;
    end else begin
      command_busy <= command_pending;
      if (command_busy) begin
        cmd_ack <= !cmd_ack;
      end
      cmd_start <= command_pending & cmd_ctrl & cmd_run & !running;
      cmd_stop <= command_pending & cmd_ctrl & !cmd_run & running;
    end
  end

  // STATUS
  // An event in the cycle of a clear wins, so no event is lost.
  logic [2:0] status_clear;
  logic [2:0] status_set;

  assign status_clear = {3{command_pending & !cmd_ctrl}} & cmd_clear;
  assign status_set = {prb_frame_error, smp_frame_error, report_load};

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 3'd0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      irq <= |(status & irq_enable);
    end
  end

  // MEMORY READS
  logic        memory_pending;
  logic [2:0]  idle_count;
  logic        idle_settled;
  logic        memory_issue;
  logic        memory_return;
  logic        memory_refuse;
  logic        memory_done;
  logic        port_valid;
  logic [63:0] port_data;
  logic [31:0] rdata_next;
  logic        rdata_clock;

  assign memory_pending = mem_req != mem_ack;
  assign idle_settled = idle_count == 3'(IDLE_SETTLE);
  assign port_valid = mem_ramp ? ramp_rd_valid : bin_rd_valid;
  assign memory_refuse = (memory_state != MEMORY_DATA) & memory_pending & running;
  assign memory_issue = (memory_state == MEMORY_SETTLE) & idle_settled & !running & !command_pending & !command_busy;
  assign memory_return = (memory_state == MEMORY_DATA) & port_valid;
  assign memory_done = memory_return | memory_refuse;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= 3'd0;
    end else if (!idle) begin
      idle_count <= 3'd0;
    end else if (!idle_settled) begin
      idle_count <= idle_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_state <= MEMORY_WAIT;
      mem_ack <= 1'b0;
      mem_error <= 1'b0;
    end else begin
      case (memory_state)
        MEMORY_WAIT: begin
          if (memory_pending & !running) begin
            memory_state <= MEMORY_SETTLE;
          end
        end

        MEMORY_SETTLE: begin
          if (running) begin
            memory_state <= MEMORY_WAIT;
          end else if (memory_issue) begin
            memory_state <= MEMORY_DATA;
          end
        end

        MEMORY_DATA: begin
          if (memory_return) begin
            memory_state <= MEMORY_WAIT;
          end
        end

        default: begin
          memory_state <= MEMORY_WAIT;
        end
      endcase

      if (memory_done) begin
        mem_ack <= !mem_ack;
        mem_error <= memory_refuse;
      end
    end
  end

  // READ PORTS
  // The request leaves from registers, so the port sees no path from the AXI4-Lite clock.
  always_ff @(posedge clk) begin
    if (rst) begin
      bin_rd_req <= 1'b0;
      ramp_rd_req <= 1'b0;
    end else begin
      bin_rd_req <= memory_issue & !mem_ramp;
      ramp_rd_req <= memory_issue & mem_ramp;
    end
  end

  always_ff @(posedge clk) begin
    bin_rd_index <= mem_index;
    ramp_rd_index <= mem_index[8:0];
  end

  // READ DATA
  assign port_data = mem_ramp ? ramp_rd_data : bin_rd_data;
  assign rdata_next = memory_refuse ? 32'd0 : (mem_high ? port_data[63:32] : port_data[31:0]);

  rim_cg u_rdata_cg (
    .clk     (clk),
    .en      (memory_done),
    .test_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    mem_rdata <= rdata_next;
  end

endmodule
