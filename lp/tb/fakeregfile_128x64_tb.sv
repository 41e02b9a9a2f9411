`timescale 1ns/1ps
// Unit testbench of the conservative 128 x 64 two-port register file model, in four or two states.
module fakeregfile_128x64_tb;

  localparam int WORDS = 128;
  localparam logic [63:0] ALL = {64{1'b1}};

  logic        rclk;
  logic        ren_in;
  logic [6:0]  raddr_in;
  logic        wclk;
  logic        wen_in;
  logic [6:0]  waddr_in;
  logic [63:0] wdata_in;
  logic [63:0] wmask_in;
  logic [63:0] rdata_out;

  fakeregfile_128x64 dut (
    .rdata_out(rdata_out),
    .raddr_in(raddr_in),
    .ren_in(ren_in),
    .rclk(rclk),
    .waddr_in(waddr_in),
    .wen_in(wen_in),
    .wclk(wclk),
    .wdata_in(wdata_in),
    .wmask_in(wmask_in)
  );

  real period;
  int checks;
  int errors;
  logic [63:0] last_read;                        // word of the last read that the bench expects

  function automatic logic [63:0] pattern(input int address, input int fill);
    logic [31:0] low;
    low = 32'(address) * 32'h9E37_79B1 + 32'(fill) * 32'h85EB_CA6B;
    return {~low ^ 32'(fill), low};
  endfunction

  // What the model gives for an unknown word: X in four states, the inverse of the last word
  // read in two.
  function automatic logic [63:0] unknown();
`ifdef VERILATOR
    return ~last_read;
`else
    return {64{1'bx}};
`endif
  endfunction

  // One cycle in which each clock named rises a quarter period after the inputs and falls half a
  // period after that. The step ends three quarters of a period after the rising edge.
  task automatic step(input bit write_edge, input logic wen, input logic [6:0] waddr, input logic [63:0] wdata,
                      input logic [63:0] wmask, input bit read_edge, input logic ren, input logic [6:0] raddr);
    wen_in = wen;
    waddr_in = waddr;
    wdata_in = wdata;
    wmask_in = wmask;
    ren_in = ren;
    raddr_in = raddr;
    #(0.25 * period);
    if (write_edge)
      wclk = 1'b1;
    if (read_edge)
      rclk = 1'b1;
    #(0.5 * period);
    wclk = 1'b0;
    rclk = 1'b0;
    #(0.25 * period);
  endtask

  task automatic write_word(input logic [6:0] address, input logic [63:0] data, input logic [63:0] mask);
    step(1'b1, 1'b1, address, data, mask, 1'b0, 1'b0, 7'h0);
  endtask

  task automatic check_output(input string what, input logic [63:0] expected);
    checks++;
    if (rdata_out !== expected) begin
      errors++;
      $error("%s: rdata_out %h, expected %h", what, rdata_out, expected);
    end
  endtask

  task automatic check_read(input string what, input logic [6:0] address, input logic [63:0] expected);
    step(1'b0, 1'b0, 7'h0, 64'h0, 64'h0, 1'b1, 1'b1, address);
    check_output(what, expected);
    last_read = expected;
  endtask

  task automatic fill_memory(input int fill);
    for (int address = 0; address < WORDS; address++)
      write_word(7'(address), pattern(address, fill), ALL);
  endtask

  // Reads every word in ascending order; a negative fill expects every word unknown
  task automatic check_memory(input string what, input int fill);
    for (int address = 0; address < WORDS; address++) begin
      if (fill < 0) begin
        step(1'b0, 1'b0, 7'h0, 64'h0, 64'h0, 1'b1, 1'b1, 7'(address));
        check_output($sformatf("%s: word %0d", what, address), unknown());
      end else begin
        check_read($sformatf("%s: word %0d", what, address), 7'(address), pattern(address, fill));
      end
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    last_read = 64'h0;
    rclk = 1'b0;
    wclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 10.0;
    step(1'b1, 1'b0, 7'h0, 64'h0, 64'h0, 1'b1, 1'b0, 7'h0);

    // DATA AND MASK
    fill_memory(1);
    check_memory("reads after the first fill", 1);
    write_word(7'd127, ALL, ALL);
    check_read("read of word 127 in the cycle after its write", 7'd127, ALL);
    write_word(7'd3, ALL, 64'h0000_0000_FFFF_FFFF);
    check_read("word 3 after a write of its low half", 7'd3, {pattern(3, 1)[63:32], 32'hFFFF_FFFF});
    write_word(7'd3, 64'h0, 64'h0);
    check_read("word 3 after a write with no mask bit", 7'd3, {pattern(3, 1)[63:32], 32'hFFFF_FFFF});
    check_read("word 4 beside it", 7'd4, pattern(4, 1));
    step(1'b1, 1'b0, 7'd5, ALL, ALL, 1'b0, 1'b0, 7'h0);
    check_read("word 5 after a write edge with wen_in low", 7'd5, pattern(5, 1));

    // OUTPUT ONLY AFTER AN RCLK EDGE WITH A READ
    fill_memory(2);
    check_read("cycle after a read of word 5", 7'd5, pattern(5, 2));
    step(1'b0, 1'b0, 7'h0, 64'h0, 64'h0, 1'b1, 1'b0, 7'd5);
    check_output("rclk edge with ren_in low after a read", unknown());
    check_read("cycle after a read of word 6", 7'd6, pattern(6, 2));
    step(1'b1, 1'b1, 7'd7, 64'h1234, ALL, 1'b1, 1'b0, 7'd6);
    check_output("write edge of word 7 with an rclk edge without a read", unknown());
    check_read("first of two reads in a row", 7'd8, pattern(8, 2));
    check_read("second of two reads in a row", 7'd9, pattern(9, 2));

    // OUTPUT ONLY IN THE CYCLE AFTER A READ
    // Each step's check comes three quarters of a period after its edge, so the waits below place
    // the checks 1.4, 1.6 and 5 periods after the last rclk edge.
    check_read("cycle after a read of word 10", 7'd10, pattern(10, 2));
    #(0.65 * period);
    check_output("1.4 periods after a read with no later edge", pattern(10, 2));
    #(0.2 * period);
    check_output("1.6 periods after a read with no later edge", unknown());
    #(3.4 * period);
    check_output("5 periods after a read with no later edge", unknown());
    check_read("cycle after a read of word 11", 7'd11, pattern(11, 2));
    wen_in = 1'b1;
    waddr_in = 7'd20;
    wdata_in = ALL;
    wmask_in = ALL;
    ren_in = 1'b0;
    #(0.25 * period) wclk = 1'b1;
    #(0.2 * period);
    check_output("wclk edge alone in the cycle after the read of word 11", pattern(11, 2));
    #(0.3 * period) wclk = 1'b0;
    #(0.25 * period);
    check_output("1.75 periods after the read of word 11 and a wclk edge", unknown());
    check_read("read of word 12", 7'd12, pattern(12, 2));
    check_read("read of word 13 one period after word 12", 7'd13, pattern(13, 2));
    #(0.65 * period);
    check_output("word 13 after the time at which word 12 expired", pattern(13, 2));
    #(1.6 * period);
    check_read("read of word 14 at an edge off the period's grid", 7'd14, pattern(14, 2));
    #(0.85 * period);
    check_output("1.6 periods after the read of word 14", unknown());
    check_read("word 20 after its write", 7'd20, ALL);

    // READ AND WRITE OF ONE WORD AT ONCE
    // The two edges come in one time step, once with wclk first and once with rclk first.
    fill_memory(3);
    step(1'b1, 1'b1, 7'd30, ALL, ALL, 1'b1, 1'b1, 7'd30);
    check_output("read of word 30 at its write", unknown());
    check_read("word 30 after that write", 7'd30, ALL);
    wen_in = 1'b1;
    waddr_in = 7'd33;
    wdata_in = ALL;
    wmask_in = ALL;
    ren_in = 1'b1;
    raddr_in = 7'd33;
    #(0.25 * period) rclk = 1'b1;
    #0 wclk = 1'b1;
    #(0.5 * period);
    rclk = 1'b0;
    wclk = 1'b0;
    #(0.25 * period);
    check_output("read of word 33 at its write, rclk first", unknown());
    check_read("word 33 after that write", 7'd33, ALL);
    wen_in = 1'b1;
    waddr_in = 7'd34;
    wdata_in = ALL;
    wmask_in = ALL;
    ren_in = 1'b1;
    raddr_in = 7'd34;
    #(0.25 * period) wclk = 1'b1;
    #0 rclk = 1'b1;
    #(0.5 * period);
    rclk = 1'b0;
    wclk = 1'b0;
    #(0.25 * period);
    check_output("read of word 34 at its write, wclk first", unknown());
    check_read("word 34 after that write", 7'd34, ALL);
    step(1'b1, 1'b1, 7'd31, ALL, ALL, 1'b1, 1'b1, 7'd32);
    check_output("read of word 32 at a write of word 31", pattern(32, 3));
    last_read = pattern(32, 3);
    check_read("word 31 after that write", 7'd31, ALL);

`ifndef VERILATOR
    // UNKNOWN INPUTS WHILE IDLE
    fill_memory(4);
    step(1'b1, 1'b0, 7'bxxx_xxxx, {64{1'bx}}, {64{1'bx}}, 1'b1, 1'b0, 7'bxxx_xxxx);
    check_output("edges of both clocks with enables low and the rest unknown", unknown());
    check_memory("after edges with enables low and the rest unknown", 4);
    write_word(7'd40, {64{1'bx}}, ALL);
    check_read("word 40 written unknown", 7'd40, {64{1'bx}});
    write_word(7'd41, ALL, {{32{1'bx}}, 32'h0});
    check_read("word 41 written with the high half of its mask unknown", 7'd41,
               {{32{1'bx}}, pattern(41, 4)[31:0]});
    check_read("word 42 beside them", 7'd42, pattern(42, 4));

    // UNKNOWN ENABLES
    fill_memory(5);
    step(1'b1, 1'bx, 7'd50, 64'h0, ALL, 1'b0, 1'b0, 7'h0);
    check_memory("after wen_in unknown", -1);
    fill_memory(6);
    step(1'b0, 1'b0, 7'h0, 64'h0, ALL, 1'b1, 1'bx, 7'd51);
    check_output("cycle after ren_in unknown", unknown());
    check_memory("after ren_in unknown", -1);
    fill_memory(7);
    step(1'b0, 1'b0, 7'h0, 64'h0, ALL, 1'b1, 1'bz, 7'd52);
    check_memory("after ren_in floating", -1);

    // UNKNOWN ADDRESS WITH THE ENABLE HIGH
    fill_memory(8);
    step(1'b1, 1'b1, 7'b010_x001, 64'h0, ALL, 1'b0, 1'b0, 7'h0);
    check_memory("after a write at an unknown address", -1);
    fill_memory(9);
    step(1'b0, 1'b0, 7'h0, 64'h0, ALL, 1'b1, 1'b1, 7'b110_000z);
    check_output("cycle after a read at a floating address", unknown());
    check_memory("after a read at a floating address", -1);

    // UNKNOWN CLOCKS
    fill_memory(10);
    wen_in = 1'b0;
    ren_in = 1'b0;
    #(0.25 * period) wclk = 1'bx;
    #(0.5 * period) wclk = 1'b0;
    #(0.25 * period);
    check_memory("after wclk unknown with wen_in low", -1);
    fill_memory(11);
    check_memory("after a fill that follows wclk unknown", 11);
    #(0.25 * period) rclk = 1'bx;
    #(0.5 * period) rclk = 1'b0;
    #(0.25 * period);
    check_output("cycle after rclk unknown", unknown());
    check_memory("after rclk unknown with ren_in low", -1);
    fill_memory(12);
    check_memory("after a fill that follows rclk unknown", 12);
    #(0.25 * period) wclk = 1'b1;
    #(0.25 * period) wclk = 1'bx;
    #(0.25 * period) wclk = 1'b0;
    #(0.25 * period);
    check_memory("after wclk unknown on its falling edge", -1);
    fill_memory(13);
    #(0.25 * period) rclk = 1'b1;
    #(0.25 * period) rclk = 1'bx;
    #(0.25 * period) rclk = 1'b0;
    #(0.25 * period);
    check_memory("after rclk unknown on its falling edge", -1);
    fill_memory(14);
    wen_in = 1'b1;
    waddr_in = 7'd60;
    wdata_in = 64'h0;
    wmask_in = ALL;
    #(0.25 * period) wclk = 1'bx;
    #(0.25 * period) wclk = 1'b1;
    #(0.25 * period) wclk = 1'b0;
    #(0.25 * period);
    check_memory("after a write on a rise of wclk from unknown", -1);
    fill_memory(15);
    wen_in = 1'b0;
    ren_in = 1'b1;
    raddr_in = 7'd61;
    #(0.25 * period) rclk = 1'bx;
    #(0.25 * period) rclk = 1'b1;
    #(0.25 * period) rclk = 1'b0;
    #(0.25 * period);
    check_output("cycle after a read on a rise of rclk from unknown", unknown());
`endif

    if (errors == 0) begin
      $display("MODEL TEST PASS: %0d checks", checks);
      $finish;
    end else begin
      $fatal(1, "MODEL TEST FAIL: %0d of %0d checks missed", errors, checks);
    end
  end

endmodule
