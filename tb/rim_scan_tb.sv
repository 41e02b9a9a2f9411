// Scan flush test: a pattern through every chain of the stitched netlist, clock gates closed.
`timescale 1ns/1ps
module rim_scan_tb;

  localparam int CHAIN_COUNT = 16;
  localparam real SHIFT_PERIOD = 5.0;            // scan shift at 200 MHz
  localparam int EXTRA_BITS = 96;                // pattern bits beyond the longest chain

  // CHAINS
  // Lengths, polarities and the clock gate list, traced from the netlist.
  `include "rim_scan_chains.svh"

  // DESIGN
  logic         clk;
  logic         axil_clk;
  logic         rst_n;
  logic [255:0] s_smp_tdata;
  logic [1:0]   s_smp_tuser;
  logic         s_smp_tlast;
  logic         s_smp_tvalid;
  wire          s_smp_tready;
  logic [63:0]  s_prb_tdata;
  logic [3:0]   s_prb_tuser;
  logic         s_prb_tlast;
  logic         s_prb_tvalid;
  wire          s_prb_tready;
  wire  [127:0] m_rpt_tdata;
  wire          m_rpt_tlast;
  wire          m_rpt_tvalid;
  logic         m_rpt_tready;
  wire          irq;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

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
  // Both clocks at the shift rate, edge-aligned.
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      clk = 1'b1;
      axil_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      axil_clk = 1'b0;
    end
  end

  // PATTERN
  // One 31-bit LFSR for each chain, seeded apart, so that no two chains carry the same bits.
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + EXTRA_BITS;

  logic pattern [CHAIN_COUNT][SHIFT_CYCLES];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [30:0] state;
      state = 31'h1234_5678 ^ 31'(chain * 32'h0101_0101);
      for (int i = 0; i < SHIFT_CYCLES; i++) begin
        pattern[chain][i] = state[0];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  // SHIFT
  int errors = 0;
  int first_known [CHAIN_COUNT];

  task automatic check_chain(input int chain, input int shifts);
    logic expected;
    logic seen;
    seen = scan_out[chain];
    if (shifts < CHAIN_LENGTH[chain]) begin
      // From the unknown start, a chain's output stays unknown until the pattern has crossed it.
      if (seen !== 1'bx) begin
        errors++;
        if (errors <= 32)
          $error("chain %0d: output %b after %0d shifts, before its length of %0d", chain, seen, shifts,
                 CHAIN_LENGTH[chain]);
      end
    end else begin
      expected = pattern[chain][shifts - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
      if (seen !== expected) begin
        errors++;
        if (errors <= 32)
          $error("chain %0d: output %b after %0d shifts, expected %b", chain, seen, shifts, expected);
      end
    end
    if (first_known[chain] < 0 && seen !== 1'bx)
      first_known[chain] = shifts;
  endtask

  initial begin
    // Functional inputs unknown: in shift only the scan ports may matter.
    rst_n = 1'bx;
    s_smp_tdata = 'x;
    s_smp_tuser = 'x;
    s_smp_tlast = 1'bx;
    s_smp_tvalid = 1'bx;
    s_prb_tdata = 'x;
    s_prb_tuser = 'x;
    s_prb_tlast = 1'bx;
    s_prb_tvalid = 1'bx;
    m_rpt_tready = 1'bx;
    s_axil_awaddr = 'x;
    s_axil_awvalid = 1'bx;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_wvalid = 1'bx;
    s_axil_bready = 1'bx;
    s_axil_araddr = 'x;
    s_axil_arvalid = 1'bx;
    s_axil_rready = 1'bx;
    scan_in = 'x;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      first_known[chain] = -1;

    // Every clock gate opens by its test enable alone.
    close_clock_gates();
    scan_en = 1'b1;
    $display("%0d clock gates closed, %0d shift cycles", CLOCK_GATES, SHIFT_CYCLES);

    // Sample after each shift edge, then present the next bit.
    for (int shifts = 0; shifts <= SHIFT_CYCLES; shifts++) begin
      if (shifts > 0)
        @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        check_chain(chain, shifts);
        if (shifts < SHIFT_CYCLES)
          scan_in[chain] = pattern[chain][shifts];
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      $display("chain %0d: length %0d, inverts %0d, output known after %0d shifts", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], first_known[chain]);
    if (errors != 0)
      $fatal(1, "SCAN FLUSH FAIL: %0d errors", errors);
    $display("SCAN FLUSH PASS: %0d chains, %0d shifts", CHAIN_COUNT, SHIFT_CYCLES);
    $finish;
  end

endmodule
