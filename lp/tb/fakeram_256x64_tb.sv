`timescale 1ns/1ps
// Unit testbench of the conservative 256 x 64 single-port memory model, in four or two states.
module fakeram_256x64_tb;

  localparam int WORDS = 256;

  logic        clk;
  logic        ce_in;
  logic        we_in;
  logic [7:0]  addr_in;
  logic [63:0] wd_in;
  logic [63:0] rd_out;

  fakeram_256x64 dut (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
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

  // One rising edge a quarter period after the inputs, and the falling edge half a period after
  // it. The step ends three quarters of a period after the rising edge.
  task automatic step(input logic ce, input logic we, input logic [7:0] address, input logic [63:0] data);
    ce_in = ce;
    we_in = we;
    addr_in = address;
    wd_in = data;
    #(0.25 * period) clk = 1'b1;
    #(0.5 * period) clk = 1'b0;
    #(0.25 * period);
  endtask

  task automatic check_output(input string what, input logic [63:0] expected);
    checks++;
    if (rd_out !== expected) begin
      errors++;
      $error("%s: rd_out %h, expected %h", what, rd_out, expected);
    end
  endtask

  task automatic check_read(input string what, input logic [7:0] address, input logic [63:0] expected);
    step(1'b1, 1'b0, address, 64'h0);
    check_output(what, expected);
    last_read = expected;
  endtask

  task automatic fill_memory(input int fill);
    for (int address = 0; address < WORDS; address++) begin
      step(1'b1, 1'b1, 8'(address), pattern(address, fill));
      check_output($sformatf("cycle after the write of word %0d", address), unknown());
    end
  endtask

  // Reads every word in ascending order; a negative fill expects every word unknown
  task automatic check_memory(input string what, input int fill);
    for (int address = 0; address < WORDS; address++) begin
      if (fill < 0) begin
        step(1'b1, 1'b0, 8'(address), 64'h0);
        check_output($sformatf("%s: word %0d", what, address), unknown());
      end else begin
        check_read($sformatf("%s: word %0d", what, address), 8'(address), pattern(address, fill));
      end
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    last_read = 64'h0;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 10.0;
    step(1'b0, 1'b0, 8'h0, 64'h0);

    // DATA
    fill_memory(1);
    check_memory("reads after the first fill", 1);
    step(1'b1, 1'b1, 8'd255, 64'hFFFF_FFFF_FFFF_FFFF);
    check_read("read of word 255 in the cycle after its write", 8'd255, 64'hFFFF_FFFF_FFFF_FFFF);
    step(1'b1, 1'b1, 8'd0, 64'h0);
    check_read("word 1 after a write of word 0", 8'd1, pattern(1, 1));
    check_read("word 0 after its write", 8'd0, 64'h0);
    check_read("word 255 after its write", 8'd255, 64'hFFFF_FFFF_FFFF_FFFF);

    // OUTPUT ONLY AFTER AN EDGE WITH A READ
    fill_memory(2);
    check_read("cycle after a read of word 5", 8'd5, pattern(5, 2));
    step(1'b0, 1'b0, 8'd5, 64'h0);
    check_output("idle edge after a read", unknown());
    step(1'b0, 1'b0, 8'd5, 64'h0);
    check_output("second idle edge after a read", unknown());
    check_read("cycle after a read of word 6", 8'd6, pattern(6, 2));
    step(1'b1, 1'b1, 8'd7, 64'h1234);
    check_output("write edge after a read", unknown());
    check_read("first of two reads in a row", 8'd8, pattern(8, 2));
    check_read("second of two reads in a row", 8'd9, pattern(9, 2));
    step(1'b0, 1'b1, 8'd9, 64'h5555);
    check_output("idle edge with we_in high", unknown());
    check_read("word 9 after an idle edge with we_in high", 8'd9, pattern(9, 2));

    // OUTPUT ONLY IN THE CYCLE AFTER A READ
    // Each step's check comes three quarters of a period after its edge, so the waits below place
    // the checks 1.4, 1.6 and 5 periods after the last edge.
    check_read("cycle after a read of word 10", 8'd10, pattern(10, 2));
    #(0.65 * period);
    check_output("1.4 periods after a read with no later edge", pattern(10, 2));
    #(0.2 * period);
    check_output("1.6 periods after a read with no later edge", unknown());
    #(3.4 * period);
    check_output("5 periods after a read with no later edge", unknown());
    check_read("read of word 11 after a gap of four periods", 8'd11, pattern(11, 2));
    check_read("read of word 12 one period after word 11", 8'd12, pattern(12, 2));
    #(0.65 * period);
    check_output("word 12 after the time at which word 11 expired", pattern(12, 2));
    #(1.6 * period);
    check_read("read of word 13 at an edge off the period's grid", 8'd13, pattern(13, 2));
    #(0.85 * period);
    check_output("1.6 periods after the read of word 13", unknown());
    step(1'b0, 1'b0, 8'd13, 64'h0);
    check_output("idle edge after word 13 expired", unknown());
    check_read("word 13 again", 8'd13, pattern(13, 2));

`ifndef VERILATOR
    // UNKNOWN INPUTS WHILE IDLE
    fill_memory(3);
    step(1'b0, 1'bx, 8'bxxxx_xxxx, {64{1'bx}});
    check_output("idle edge with we_in, the address and the data unknown", unknown());
    check_memory("after an idle edge with unknown we_in and address", 3);
    step(1'b1, 1'b1, 8'd20, {64{1'bx}});
    check_output("cycle after a write of an unknown word", unknown());
    check_read("word 20 written unknown", 8'd20, {64{1'bx}});
    check_read("word 21 beside it", 8'd21, pattern(21, 3));

    // UNKNOWN ENABLE
    fill_memory(4);
    step(1'bx, 1'b0, 8'd30, 64'h0);
    check_output("cycle after ce_in unknown", unknown());
    check_memory("after ce_in unknown with we_in low", -1);
    fill_memory(5);
    step(1'bz, 1'b1, 8'd31, 64'h0);
    check_memory("after ce_in floating with we_in high", -1);

    // UNKNOWN WRITE ENABLE OR ADDRESS WITH ce_in HIGH
    fill_memory(6);
    step(1'b1, 1'bx, 8'd40, 64'h0);
    check_output("cycle after we_in unknown", unknown());
    check_memory("after we_in unknown", -1);
    fill_memory(7);
    step(1'b1, 1'b0, 8'b0100_x001, 64'h0);
    check_output("cycle after a read at an unknown address", unknown());
    check_memory("after a read at an unknown address", -1);
    fill_memory(8);
    step(1'b1, 1'b1, 8'b1100_000z, 64'h0);
    check_memory("after a write at a floating address", -1);

    // UNKNOWN CLOCK
    fill_memory(9);
    ce_in = 1'b0;
    we_in = 1'b0;
    #(0.25 * period) clk = 1'bx;
    #(0.5 * period) clk = 1'b0;
    #(0.25 * period);
    check_output("cycle after clk unknown", unknown());
    check_memory("after clk unknown with ce_in low", -1);
    fill_memory(10);
    check_memory("after a fill that follows clk unknown", 10);
    #(0.25 * period) clk = 1'b1;
    #(0.25 * period) clk = 1'bx;
    #(0.25 * period) clk = 1'b0;
    #(0.25 * period);
    check_memory("after clk unknown on its falling edge", -1);
    fill_memory(11);
    ce_in = 1'b1;
    we_in = 1'b1;
    addr_in = 8'd50;
    wd_in = 64'h0;
    #(0.25 * period) clk = 1'bx;
    #(0.25 * period) clk = 1'b1;
    #(0.25 * period) clk = 1'b0;
    #(0.25 * period);
    check_memory("after a write on a rise of clk from unknown", -1);
`endif

    if (errors == 0) begin
      $display("MODEL TEST PASS: %0d checks", checks);
      $finish;
    end else begin
      $fatal(1, "MODEL TEST FAIL: %0d of %0d checks missed", errors, checks);
    end
  end

endmodule
