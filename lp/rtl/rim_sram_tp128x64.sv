// Two-port 128 x 64 register file wrapper with gated write and read clocks.
module rim_sram_tp128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        we_next,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re_next,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  output logic        write_enable,
  output logic        read_enable
);

  logic write_clk;
  logic read_clk;

  // ENABLE REGISTERS
  // One register for each gate, beside it. Both take the unit's enables a
  // cycle ahead; synthesis must keep the two apart.
  (* keep *) logic write_enable_q;
  (* keep *) logic read_enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
    end else begin
      write_enable_q <= we_next;
      read_enable_q <= re_next;
    end
  end

  assign write_enable = write_enable_q;
  assign read_enable = read_enable_q;

  // CLOCK GATES
  rim_mem_cg u_wcg (
    .clk  (clk),
    .en   (write_enable),
    .gclk (write_clk)
  );

  rim_mem_cg u_rcg (
    .clk  (clk),
    .en   (read_enable),
    .gclk (read_clk)
  );

  // MACRO
  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (read_enable),
    .rclk      (read_clk),
    .waddr_in  (waddr),
    .wen_in    (write_enable),
    .wclk      (write_clk),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  // GATE CHECKS
  // The enable register is known only once reset has reached it.
  a_write_edge_with_enable : assert property (
    @(posedge write_clk) disable iff ((scan_en !== 1'b0) || (rst !== 1'b0))
    write_enable
  );

  a_read_edge_with_enable : assert property (
    @(posedge read_clk) disable iff ((scan_en !== 1'b0) || (rst !== 1'b0))
    read_enable
  );

  a_enable_known : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !$isunknown({write_enable, read_enable})
  );

endmodule
