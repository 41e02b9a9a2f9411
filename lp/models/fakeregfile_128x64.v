// Conservative simulation model of the kit 128 x 64 two-port register file macro.
`timescale 1ns/1ps
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire        wclk,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];
  reg [63:0] read_word;                          // word of the last read
  reg        wclk_unknown;                       // wclk was X or Z since its last known level
  integer    read_edges;                         // rising edges of rclk so far
  real       period_ns;
  realtime   read_time;                          // time of the last read
  reg [6:0]  read_address;
  realtime   write_time;                         // time of the last write
  reg [6:0]  write_address;

  // The first edge of a gated clock can be an access, so in two states, which have no unknown
  // level, the write clock starts known. The read clock needs no such flag, because its edge to
  // an unknown level has already made every word unknown when it rises again.
  initial begin
`ifdef VERILATOR
    wclk_unknown = 1'b0;
`else
    wclk_unknown = 1'b1;
`endif
    read_edges = 0;
    read_word = 64'h0;
    read_time = -1.0;
    write_time = -1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "fakeregfile_128x64 needs the bench's +period_ns, from which its read word expires");
  end

  // The bench's simulator has two states. There an output that would be unknown is the inverse of
  // the last word read instead, so a design that takes rdata_out in any cycle but the one after a
  // read sees a wrong word, however many cycles have passed.
  function [63:0] unknown_word(input [63:0] held);
`ifdef VERILATOR
    unknown_word = ~held;
`else
    unknown_word = {64{1'bx}};
`endif
  endfunction

  task corrupt_memory;
    integer address;
    begin
      for (address = 0; address < 128; address = address + 1)
        memory[address] <= {64{1'bx}};
    end
  endtask

  // READ WORD EXPIRY
  // A gated clock gives the read port no edge in a cycle without a read, so the word read at an
  // edge becomes unknown one and a half periods later unless another rclk edge came first.
  task automatic expire(input integer edge_number);
    begin
      #(1.5 * period_ns);
      if (read_edges == edge_number)
        rdata_out <= unknown_word(read_word);
    end
  endtask

  // READ PORT
  // An unknown enable, or an unknown address with the enable high, makes every word unknown, as
  // on the write port. A read cannot write the array, so this is stricter than the macro, and an
  // unknown read enable also shows in the words read after it. A read of the word that the write
  // port writes at the same time returns an unknown word, whichever edge the simulator takes first.
  always @(posedge rclk) begin
    read_edges = read_edges + 1;
    if (rclk !== 1'b1) begin
      corrupt_memory;
      rdata_out <= unknown_word(read_word);
    end else if ((ren_in !== 1'b0 && ren_in !== 1'b1) || (ren_in && ^raddr_in === 1'bx)) begin
      corrupt_memory;
      rdata_out <= unknown_word(read_word);
    end else if (ren_in && write_time == $realtime && write_address == raddr_in) begin
      rdata_out <= unknown_word(read_word);
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
      read_word <= memory[raddr_in];
      read_time = $realtime;
      read_address = raddr_in;
      fork
        expire(read_edges);
      join_none
    end else begin
      rdata_out <= unknown_word(read_word);
    end
  end

  // WRITE PORT
  // An unknown enable, or an unknown address with the enable high, may write any word.
  always @(posedge wclk) begin
    if (wclk !== 1'b1 || wclk_unknown) begin
      corrupt_memory;
    end else if ((wen_in !== 1'b0 && wen_in !== 1'b1) || (wen_in && ^waddr_in === 1'bx)) begin
      corrupt_memory;
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_address = waddr_in;
      if (read_time == $realtime && read_address == waddr_in)
        rdata_out <= unknown_word(read_word);
    end
    wclk_unknown <= wclk !== 1'b1;
  end

  // CLOCK LEVELS
  // A clock that falls to X or Z from high can still give an edge. Two states have no such level.
`ifndef VERILATOR
  always @(negedge rclk) begin
    if (rclk !== 1'b0) begin
      corrupt_memory;
      rdata_out <= unknown_word(read_word);
    end
  end

  always @(negedge wclk) begin
    if (wclk !== 1'b0)
      corrupt_memory;
    wclk_unknown <= wclk !== 1'b0;
  end
`endif

endmodule
