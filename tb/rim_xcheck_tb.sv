// Four-state reset check: every control output is known after reset from an unknown start.
`timescale 1ns/1ps
module rim_xcheck_tb;
  import rim_pkg::*;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [31:0] ID_VALUE = 32'h5249_4D00 | 32'(LANES);
  localparam logic [1:0] RESP_OKAY = 2'b00;

  localparam int RESET_CYCLES = 16;              // minimum reset length of the interface
  localparam int RESET_SETTLE = 8;               // cycles for reset to reach the outputs of both domains
  localparam int RESET_QUIET = 4;                // cycles after reset with every ready and valid low
  localparam int IDLE_CYCLES = 300;
  localparam int READ_LIMIT = 64;                // axil_clk cycles for the read to complete
  localparam int TAIL_CYCLES = 100;

  // DESIGN
  logic         clk;
  logic         axil_clk;
  logic         rst_n;
  logic [255:0] s_smp_tdata;
  logic [1:0]   s_smp_tuser;
  logic         s_smp_tlast;
  logic         s_smp_tvalid;
  logic         s_smp_tready;
  logic [63:0]  s_prb_tdata;
  logic [3:0]   s_prb_tuser;
  logic         s_prb_tlast;
  logic         s_prb_tvalid;
  logic         s_prb_tready;
  logic [127:0] m_rpt_tdata;
  logic         m_rpt_tlast;
  logic         m_rpt_tvalid;
  logic         m_rpt_tready;
  logic         irq;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rim dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .s_smp_tdata    (s_smp_tdata),
    .s_smp_tuser    (s_smp_tuser),
    .s_smp_tlast    (s_smp_tlast),
    .s_smp_tvalid   (s_smp_tvalid),
    .s_smp_tready   (s_smp_tready),
    .s_prb_tdata    (s_prb_tdata),
    .s_prb_tuser    (s_prb_tuser),
    .s_prb_tlast    (s_prb_tlast),
    .s_prb_tvalid   (s_prb_tvalid),
    .s_prb_tready   (s_prb_tready),
    .m_rpt_tdata    (m_rpt_tdata),
    .m_rpt_tlast    (m_rpt_tlast),
    .m_rpt_tvalid   (m_rpt_tvalid),
    .m_rpt_tready   (m_rpt_tready),
    .irq            (irq),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // axil_clk rises with every second rising edge of clk.
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #0.444;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #0.444;
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  logic [13:0] control;
  string control_names[14] = '{
    "s_smp_tready", "s_prb_tready", "m_rpt_tvalid", "m_rpt_tlast", "irq",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[0]", "s_axil_bresp[1]",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[0]", "s_axil_rresp[1]"
  };

  assign control = {s_axil_rresp, s_axil_rvalid, s_axil_arready,
                    s_axil_bresp, s_axil_bvalid, s_axil_wready, s_axil_awready,
                    irq, m_rpt_tlast, m_rpt_tvalid, s_prb_tready, s_smp_tready};

  int errors = 0;
  int cycle = 0;
  bit checking = 1'b0;
  bit quiet = 1'b0;

  function automatic string unknown_names(input logic [13:0] value);
    string names = "";
    for (int i = 0; i < 14; i++) begin
      if ($isunknown(value[i]))
        names = {names, " ", control_names[i]};
    end
    return names;
  endfunction

  // Outputs are sampled between the edges, so every register has settled.
  always @(negedge clk) begin
    cycle++;
    if (checking && $isunknown(control)) begin
      errors++;
      if (errors <= 20)
        $error("cycle %0d: unknown control output:%s", cycle, unknown_names(control));
    end
    if (quiet && (s_smp_tready | s_prb_tready | m_rpt_tvalid | irq | s_axil_awready | s_axil_wready |
                  s_axil_bvalid | s_axil_arready | s_axil_rvalid) !== 1'b0) begin
      errors++;
      if (errors <= 20)
        $error("cycle %0d: a ready, valid or irq is not low in reset or just after it", cycle);
    end
  end

  // AXI4-LITE READ
  // Drive points are the falling edges of clk before a rising edge of axil_clk.
  task automatic axil_step();
    do
      @(negedge clk);
    while (axil_clk !== 1'b0);
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp,
                           output bit done);
    bit address_taken;
    done = 1'b0;
    address_taken = 1'b0;
    data = 32'hx;
    resp = 2'bxx;
    axil_step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int i = 0; i < READ_LIMIT; i++) begin
      bit read_taken;
      read_taken = address_taken && s_axil_rvalid === 1'b1;
      if (read_taken) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        address_taken = 1'b1;
      axil_step();
      if (address_taken)
        s_axil_arvalid = 1'b0;
      if (read_taken) begin
        done = 1'b1;
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_araddr = 16'hx;
  endtask

  // SEQUENCE
  logic [31:0] read_data;
  logic [1:0] read_resp;
  bit read_done;

  initial begin
    // Sources idle, data unknown. Every register and memory starts unknown.
    rst_n = 1'b0;
    s_smp_tdata = 'x;
    s_smp_tuser = 'x;
    s_smp_tlast = 1'bx;
    s_smp_tvalid = 1'b0;
    s_prb_tdata = 'x;
    s_prb_tuser = 'x;
    s_prb_tlast = 1'bx;
    s_prb_tvalid = 1'b0;
    m_rpt_tready = 1'b0;
    s_axil_awaddr = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 'x;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    // RESET
    // Outputs are judged from the eighth reset cycle on. rst_n rises at a falling edge of clk
    // before a rising edge of axil_clk.
    repeat (RESET_SETTLE)
      @(negedge clk);
    quiet = 1'b1;
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_SETTLE)
      @(negedge clk);
    while (axil_clk !== 1'b0)
      @(negedge clk);
    rst_n = 1'b1;
    $display("reset released at cycle %0d", cycle);
    repeat (RESET_QUIET)
      @(negedge clk);
    quiet = 1'b0;

    // IDLE
    repeat (IDLE_CYCLES)
      @(negedge clk);

    // ONE READ
    axil_read(ADDR_ID, read_data, read_resp, read_done);
    if (!read_done) begin
      errors++;
      $error("the read of ID did not complete in %0d axil_clk cycles", READ_LIMIT);
    end else if (read_resp !== RESP_OKAY || read_data !== ID_VALUE) begin
      errors++;
      $error("ID read %h with response %b, expected %h with OKAY", read_data, read_resp, ID_VALUE);
    end else begin
      $display("ID read %h OKAY", read_data);
    end

    repeat (TAIL_CYCLES)
      @(negedge clk);

    if (errors != 0)
      $fatal(1, "XCHECK FAIL: %0d errors in %0d cycles", errors, cycle);
    $display("XCHECK PASS: control outputs known in every cycle from reset cycle %0d to cycle %0d", RESET_SETTLE, cycle);
    $finish;
  end

endmodule
