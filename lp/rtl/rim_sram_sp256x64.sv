// Single-port 256 x 64 SRAM wrapper with a gated macro clock.
module rim_sram_sp256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce_next,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        enable
);

  logic macro_clk;

  // ENABLE REGISTER
  // The unit gives the enable a cycle ahead, so the gate's enable comes
  // from this register beside it.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
    end else begin
      enable <= ce_next;
    end
  end

  // CLOCK GATE
  rim_mem_cg u_cg (
    .clk  (clk),
    .en   (enable),
    .gclk (macro_clk)
  );

  // MACRO
  // The macro sees a clock edge only in a cycle with an access, so read data
  // is valid only in the cycle after a read.
  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

  // GATE CHECKS
  // The enable register is known only once reset has reached it.
  a_edge_with_enable : assert property (
    @(posedge macro_clk) disable iff ((scan_en !== 1'b0) || (rst !== 1'b0))
    enable
  );

  a_enable_known : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !$isunknown(enable)
  );

endmodule
