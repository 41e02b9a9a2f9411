`timescale 1ns/1ps
// Rising edges and accesses of one memory clock pin, printed when the run ends.
module rim_memory_clock_count #(
  parameter string PIN = "clk"
) (
  input logic clk,
  input logic macro_clk,
  input logic enable
);

  longint unsigned edges;
  longint unsigned accesses;
  longint unsigned cycles;

  initial begin
    edges = 0;
    accesses = 0;
    cycles = 0;
  end

  always @(posedge macro_clk)
    edges++;

  // The macro takes its enable at the edge, so the value before the edge is counted.
  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1)
      accesses++;
  end

  final
    $display("- memory clock %m pin %s edges %0d accesses %0d cycles %0d", PIN, edges, accesses, cycles);

endmodule

// BINDS
bind rim_sram_sp256x64 rim_memory_clock_count #(.PIN("clk")) u_clock_count (
  .clk       (clk),
  .macro_clk (macro_clk),
  .enable    (enable)
);

bind rim_sram_tp128x64 rim_memory_clock_count #(.PIN("wclk")) u_write_clock_count (
  .clk       (clk),
  .macro_clk (write_clk),
  .enable    (write_enable)
);

bind rim_sram_tp128x64 rim_memory_clock_count #(.PIN("rclk")) u_read_clock_count (
  .clk       (clk),
  .macro_clk (read_clk),
  .enable    (read_enable)
);
