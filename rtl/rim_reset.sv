// Reset pin register and the reset registers of both clock domains.
module rim_reset
  import rim_pkg::*;
(
  input  logic clk,
  input  logic axil_clk,
  input  logic rst_n,
  output logic rst,
  output logic axil_rst
);

  logic rst_n_pin;

  // CORE CLOCK
  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    rst <= !rst_n_pin;
  end

  // AXI4-LITE CLOCK
  always_ff @(posedge axil_clk) begin
    axil_rst <= rst;
  end

endmodule
