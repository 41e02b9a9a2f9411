// Single-port 256 x 64 SRAM wrapper around the kit macro.
module rim_sram_sp256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Read data is valid only in the cycle after a read with ce high. The kit
  // model drives X on rdata after a cycle with ce low.
  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
