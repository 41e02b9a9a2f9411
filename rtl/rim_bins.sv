// Bin accumulator with 1,096 bins in five interleaved single-port banks.
module rim_bins
  import rim_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sum_valid,
  input  logic [57:0] sum_m,
  input  logic [26:0] sum_e,
  /* verilator lint_off UNUSEDSIGNAL */
  input  smp_tag_t    sum_tag,                   // window_first is for the running sum only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        busy,
  output logic        saturated,
  output logic        window_written,
  input  logic        rd_req,
  input  logic [10:0] rd_index,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  localparam int M_FLOOR_W = MAG_W - BIN_M_SHIFT;
  localparam int E_FLOOR_W = ESUM_W - BIN_E_SHIFT;
  localparam int M_ROUND_W = M_FLOOR_W + 1;
  localparam int E_ROUND_W = E_FLOOR_W + 1;
  localparam logic [10:0] FIFTH = 11'd1639;      // ceil(2^13 / 5), exact for k < 2,731

  // At most one record is in flight, because records arrive at least 8
  // cycles apart and an update takes 4. The record register therefore holds
  // its fields from the read to the write.

  logic record_take;
  logic stage_data;
  logic stage_add;
  logic stage_write;
  logic stage_flag;

  logic [M_ROUND_W-1:0] m_rounded;
  logic [E_ROUND_W-1:0] e_rounded;
  logic                 m_up;
  logic                 e_up;

  logic [M_ROUND_W-1:0] record_m;
  logic [E_ROUND_W-1:0] record_e;
  logic [7:0]           record_row;
  logic [2:0]           record_bank;
  logic                 record_first;
  logic                 record_last;
  logic                 record_clk;

  logic [10:0] port_index;
  logic        port_issue;
  logic        port_data;
  logic        port_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] port_product;                     // fraction bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  port_row;
  logic [2:0]  port_bank;

  logic [BANKS-1:0] bank_ce;
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] data_select;
  logic [7:0]       bank_addr;
  logic [63:0]      bank_rdata [BANKS];
  logic [63:0]      data_next;
  logic             data_load;
  logic [63:0]      data_word;
  logic             data_clk;

  logic [MACC_W:0]   m_sum;
  logic [EACC_W:0]   e_sum;
  logic [MACC_W-1:0] m_next;
  logic [EACC_W-1:0] e_next;
  logic [63:0]       write_word;
  logic              write_clk;

  // ROUNDING
  assign record_take = sum_valid & sum_tag.bin_en;
  assign m_up = sum_m[BIN_M_SHIFT-1] & ((|sum_m[BIN_M_SHIFT-2:0]) | sum_m[BIN_M_SHIFT]);
  assign e_up = sum_e[BIN_E_SHIFT-1] & ((|sum_e[BIN_E_SHIFT-2:0]) | sum_e[BIN_E_SHIFT]);
  assign m_rounded = {1'b0, sum_m[MAG_W-1:BIN_M_SHIFT]} + M_ROUND_W'(m_up);
  assign e_rounded = {1'b0, sum_e[ESUM_W-1:BIN_E_SHIFT]} + E_ROUND_W'(e_up);

  // RECORD REGISTER
  rim_cg u_record_cg (
    .clk     (clk),
    .en      (record_take),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_m <= m_rounded;
    record_e <= e_rounded;
    record_row <= sum_tag.row;
    record_bank <= sum_tag.bank;
    record_first <= sum_tag.bin_first;
    record_last <= sum_tag.window_last;
  end

  // UPDATE STAGES
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_data <= 1'b0;
      stage_add <= 1'b0;
      stage_write <= 1'b0;
      stage_flag <= 1'b0;
    end else begin
      stage_data <= record_take;
      stage_add <= stage_data;
      stage_write <= stage_add;
      stage_flag <= stage_write;
    end
  end

  // READ PORT INDEX
  rim_cg u_port_cg (
    .clk     (clk),
    .en      (rd_req),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_index <= rd_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_issue <= 1'b0;
      port_data <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      port_issue <= rd_req;
      port_data <= port_issue;
      rd_valid <= port_data;
    end
  end

  // BANK AND ROW OF BIN K
  assign port_product = port_index * FIFTH;
  assign port_row = port_product[20:13];
  assign port_bank = port_index[2:0] - port_row[2:0] - {port_row[0], 2'b00};

  // BANK REQUESTS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = (record_take && sum_tag.bank == 3'(b)) || (port_issue && port_bank == 3'(b));
      bank_ce[b] = bank_read[b] || (stage_write && record_bank == 3'(b));
    end
  end

  always_comb begin
    if (stage_write) begin
      bank_addr = record_row;
    end else if (port_issue) begin
      bank_addr = port_row;
    end else begin
      bank_addr = sum_tag.row;
    end
  end

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    rim_sram_sp256x64 u_sram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (stage_write),
      .addr  (bank_addr),
      .wdata (write_word),
      .rdata (bank_rdata[b])
    );
  end

  // DATA REGISTER
  // Shared by the update and the read port, which never overlap. A bank's
  // read data is taken only in the cycle after its read.
  always_ff @(posedge clk) begin
    if (rst) begin
      data_select <= '0;
    end else begin
      data_select <= bank_read;
    end
  end

  assign data_load = |data_select;

  always_comb begin
    data_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (data_select[b]) begin
        data_next = data_next | bank_rdata[b];
      end
    end
  end

  rim_cg u_data_cg (
    .clk     (clk),
    .en      (data_load),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_word <= data_next;
  end

  assign rd_data = data_word;

  // ADD AND SATURATE
  assign m_sum = {1'b0, data_word[MACC_W-1:0]} + (MACC_W + 1)'(record_m);
  assign e_sum = {1'b0, data_word[63:MACC_W]} + (EACC_W + 1)'(record_e);

  always_comb begin
    if (record_first) begin
      m_next = MACC_W'(record_m);
      e_next = EACC_W'(record_e);
    end else begin
      m_next = m_sum[MACC_W] ? '1 : m_sum[MACC_W-1:0];
      e_next = e_sum[EACC_W] ? '1 : e_sum[EACC_W-1:0];
    end
  end

  // WRITE REGISTER
  rim_cg u_write_cg (
    .clk     (clk),
    .en      (stage_add),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= {e_next, m_next};
  end

  // FLAGS
  // A written field at its largest value can only come from a sum, because
  // a rounded record is far below either limit.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_written <= 1'b0;
      saturated <= 1'b0;
    end else begin
      window_written <= stage_add & record_last;
      saturated <= stage_write & ((&write_word[MACC_W-1:0]) | (&write_word[63:MACC_W]));
    end
  end

  assign busy = sum_valid | stage_data | stage_add | stage_write | stage_flag;

  // BANK SCHEDULE CHECKS
  a_record_spacing : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(record_take) || (!(stage_data || stage_add || stage_write))
  );

  a_read_while_idle : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(rd_req) || (!busy)
  );

  a_one_bank_request : assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    !(record_take && port_issue) && !(stage_write && port_issue)
  );

endmodule
