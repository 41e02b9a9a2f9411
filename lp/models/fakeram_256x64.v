// Conservative simulation model of the kit 256 x 64 single-port SRAM macro.
`timescale 1ns/1ps
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];
  reg [63:0] read_word;                          // word of the last read
  reg        clock_unknown;                      // clk was X or Z since its last known level
  integer    edges;                              // rising edges of clk so far
  real       period_ns;

  // The first edge of a gated clock can be an access, so in two states, which have no unknown
  // level, the clock starts known.
  initial begin
`ifdef VERILATOR
    clock_unknown = 1'b0;
`else
    clock_unknown = 1'b1;
`endif
    edges = 0;
    read_word = 64'h0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "fakeram_256x64 needs the bench's +period_ns, from which its read word expires");
  end

  // The bench's simulator has two states. There an output that would be unknown is the inverse of
  // the last word read instead, so a design that takes rd_out in any cycle but the one after a
  // read sees a wrong word, however many cycles have passed.
  function [63:0] unknown_word(input [63:0] held);
`ifdef VERILATOR
    unknown_word = ~held;
`else
    unknown_word = {64{1'bx}};
`endif
  endfunction

  task corrupt;
    integer address;
    begin
      for (address = 0; address < 256; address = address + 1)
        memory[address] <= {64{1'bx}};
      rd_out <= unknown_word(read_word);
    end
  endtask

  // READ WORD EXPIRY
  // A gated clock gives the macro no edge in a cycle without an access, so the word read at an
  // edge becomes unknown one and a half periods later unless another edge came first.
  task automatic expire(input integer edge_number);
    begin
      #(1.5 * period_ns);
      if (edges == edge_number)
        rd_out <= unknown_word(read_word);
    end
  endtask

  // ACCESS
  // Any unknown on the clock edge, on ce_in, or on we_in or the address while ce_in is high may
  // write any word, so every word becomes unknown.
  always @(posedge clk) begin
    edges = edges + 1;
    if (clk !== 1'b1 || clock_unknown) begin
      corrupt;
    end else if ((ce_in !== 1'b0 && ce_in !== 1'b1) || (ce_in && ^{we_in, addr_in} === 1'bx)) begin
      corrupt;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= unknown_word(read_word);
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      read_word <= memory[addr_in];
      fork
        expire(edges);
      join_none
    end else begin
      rd_out <= unknown_word(read_word);
    end
    clock_unknown <= clk !== 1'b1;
  end

  // CLOCK LEVEL
  // A clock that falls to X or Z from high can still give an edge. Two states have no such level.
`ifndef VERILATOR
  always @(negedge clk) begin
    if (clk !== 1'b0)
      corrupt;
    clock_unknown <= clk !== 1'b0;
  end
`endif

endmodule
