// Clock gate wrapper for a memory clock pin.
module rim_mem_cg (
  input  logic clk,
  input  logic en,
  output logic gclk
);

  // The x4 gate drives the macro's 25 fF clock pin within the macros'
  // characterized slew. Its test enable is tied low: the memories hold no
  // scan state and no register captures their read data in shift, so scan
  // does not need their clocks.
  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (1'b0),
    .GCLK (gclk)
  );

endmodule
