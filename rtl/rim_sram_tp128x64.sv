// Two-port 128 x 64 register file wrapper, both ports on the core clock.
module rim_sram_tp128x64 (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (re),
    .rclk      (clk),
    .waddr_in  (waddr),
    .wen_in    (we),
    .wclk      (clk),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
