// Running sums of the last 72 sample records and the squared correlation magnitude.
module rim_rsum
  import rim_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              rec_valid,
  input  logic [63:0]       rec_data,
  input  smp_tag_t          rec_tag,
  output logic              sum_valid,
  output logic [MAG_W-1:0]  sum_m,
  output logic [ESUM_W-1:0] sum_e,
  output smp_tag_t          sum_tag,
  output logic              busy
);

  localparam int ADDR_W = $clog2(HISTORY_DEPTH);
  localparam int DELTA_W = CORR_W + 1;
  localparam int EDELTA_W = ENERGY_W + 1;
  localparam int MAGNITUDE_W = PSUM_W;           // |P| of a 29-bit P can be 2^28
  localparam int SQUARE_W = MAG_W - 1;

  // CONTROL PIPELINE
  logic input_valid;
  logic delta_valid;
  logic total_valid;
  logic magnitude_valid;
  logic product_valid;
  logic square_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      delta_valid <= 1'b0;
      total_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      product_valid <= 1'b0;
      square_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      input_valid <= rec_valid;
      delta_valid <= input_valid;
      total_valid <= delta_valid;
      magnitude_valid <= total_valid;
      product_valid <= magnitude_valid;
      square_valid <= product_valid;
      sum_valid <= square_valid;
    end
  end

  assign busy = input_valid | delta_valid | total_valid | magnitude_valid | product_valid | square_valid | sum_valid;

  // The record tag and the energy sum are held in one register each until
  // the output stage, so a record must leave the pipeline before the next
  // one enters. Records come at least 8 cycles apart.
  record_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(rec_valid && (input_valid || delta_valid || total_valid || magnitude_valid || product_valid)));

  // HISTORY POSITION
  logic              position_clk;
  logic [ADDR_W-1:0] index_q;
  logic [6:0]        fill_q;
  logic [ADDR_W-1:0] index;
  logic [6:0]        fill;
  logic              history_full;

  rim_cg u_cg_position (
    .clk     (clk),
    .en      (rec_valid | rst),
    .test_en (scan_en),
    .gclk    (position_clk)
  );

  assign index = rec_tag.window_first ? '0 : index_q;
  assign fill = rec_tag.window_first ? '0 : fill_q;
  assign history_full = (fill == 7'(CP_LEN));

  always_ff @(posedge position_clk) begin
    if (rst) begin
      index_q <= '0;
      fill_q <= '0;
    end else begin
      index_q <= index + 1'b1;
      fill_q <= history_full ? fill : fill + 1'b1;
    end
  end

  // HISTORY MACRO
  logic [63:0] history_rdata;

  rim_sram_tp128x64 u_hist (
    .clk   (clk),
    .we    (rec_valid),
    .waddr (index),
    .wdata (rec_data),
    .re    (rec_valid),
    .raddr (index - ADDR_W'(CP_LEN)),
    .rdata (history_rdata)
  );

  // INPUT REGISTER
  logic        input_clk;
  logic [63:0] record_q;
  smp_tag_t    record_tag;
  logic        history_full_q;

  rim_cg u_cg_input (
    .clk     (clk),
    .en      (rec_valid),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    record_q <= rec_data;
    record_tag <= rec_tag;
    history_full_q <= history_full;
  end

  // NEW MINUS OLD
  // Until 72 records of the window are in, the old record counts as zero.
  logic [63:0]                old_record;
  logic signed [DELTA_W-1:0]  delta_re_d;
  logic signed [DELTA_W-1:0]  delta_im_d;
  logic signed [EDELTA_W-1:0] delta_energy_d;

  assign old_record = history_full_q ? history_rdata : '0;
  assign delta_re_d = DELTA_W'(signed'(record_q[21:0])) - DELTA_W'(signed'(old_record[21:0]));
  assign delta_im_d = DELTA_W'(signed'(record_q[43:22])) - DELTA_W'(signed'(old_record[43:22]));
  assign delta_energy_d = EDELTA_W'(record_q[63:44]) - EDELTA_W'(old_record[63:44]);

  logic                       delta_clk;
  logic signed [DELTA_W-1:0]  delta_re_q;
  logic signed [DELTA_W-1:0]  delta_im_q;
  logic signed [EDELTA_W-1:0] delta_energy_q;

  rim_cg u_cg_delta (
    .clk     (clk),
    .en      (input_valid),
    .test_en (scan_en),
    .gclk    (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta_re_q <= delta_re_d;
    delta_im_q <= delta_im_d;
    delta_energy_q <= delta_energy_d;
  end

  // RUNNING SUMS
  logic                     total_clk;
  logic signed [PSUM_W-1:0] total_re_q;
  logic signed [PSUM_W-1:0] total_im_q;
  logic [ESUM_W-1:0]        total_energy_q;

  rim_cg u_cg_total (
    .clk     (clk),
    .en      (delta_valid),
    .test_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (record_tag.window_first) begin
      total_re_q <= PSUM_W'(delta_re_q);
      total_im_q <= PSUM_W'(delta_im_q);
      total_energy_q <= ESUM_W'(delta_energy_q);
    end else begin
      total_re_q <= total_re_q + PSUM_W'(delta_re_q);
      total_im_q <= total_im_q + PSUM_W'(delta_im_q);
      total_energy_q <= total_energy_q + ESUM_W'(delta_energy_q);
    end
  end

  // MAGNITUDES
  logic                   magnitude_clk;
  logic [MAGNITUDE_W-1:0] magnitude_re_q;
  logic [MAGNITUDE_W-1:0] magnitude_im_q;

  rim_cg u_cg_magnitude (
    .clk     (clk),
    .en      (total_valid),
    .test_en (scan_en),
    .gclk    (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude_re_q <= total_re_q[PSUM_W-1] ? MAGNITUDE_W'(-total_re_q) : MAGNITUDE_W'(total_re_q);
    magnitude_im_q <= total_im_q[PSUM_W-1] ? MAGNITUDE_W'(-total_im_q) : MAGNITUDE_W'(total_im_q);
  end

  // DIGIT PRODUCTS
  // A magnitude a = d3 2^24 + d2 2^16 + d1 2^8 + d0 is squared from its
  // digit products, each no larger than an 8 x 8 multiply.
  logic         product_clk;
  logic [15:0]  square_digit_q [2][3];
  logic [9:0]   square_top_q [2];
  logic [15:0]  cross_low_q [2][3];
  logic [12:0]  cross_top_q [2][3];

  rim_cg u_cg_product (
    .clk     (clk),
    .en      (magnitude_valid),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int part = 0; part < 2; part++) begin
      automatic logic [MAGNITUDE_W-1:0] magnitude = (part == 0) ? magnitude_re_q : magnitude_im_q;
      automatic logic [15:0] d0 = 16'(magnitude[7:0]);
      automatic logic [15:0] d1 = 16'(magnitude[15:8]);
      automatic logic [15:0] d2 = 16'(magnitude[23:16]);
      automatic logic [12:0] d3 = 13'(magnitude[28:24]);

      square_digit_q[part][0] <= d0 * d0;
      square_digit_q[part][1] <= d1 * d1;
      square_digit_q[part][2] <= d2 * d2;
      square_top_q[part] <= 10'(d3 * d3);
      cross_low_q[part][0] <= d0 * d1;
      cross_low_q[part][1] <= d0 * d2;
      cross_low_q[part][2] <= d1 * d2;
      cross_top_q[part][0] <= d3 * 13'(d0);
      cross_top_q[part][1] <= d3 * 13'(d1);
      cross_top_q[part][2] <= d3 * 13'(d2);
    end
  end

  // SQUARES
  // The digit squares sit side by side in one row. The cross products, each
  // counted twice, fill three rows whose terms do not overlap.
  logic [SQUARE_W-1:0] square_d [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      automatic logic [SQUARE_W-1:0] digit_row = SQUARE_W'({square_top_q[part], square_digit_q[part][2], square_digit_q[part][1], square_digit_q[part][0]});
      automatic logic [SQUARE_W-1:0] cross_row_a = SQUARE_W'({cross_top_q[part][2], cross_low_q[part][2], cross_low_q[part][0], 9'b0});
      automatic logic [SQUARE_W-1:0] cross_row_b = SQUARE_W'({cross_top_q[part][1], cross_low_q[part][1], 17'b0});
      automatic logic [SQUARE_W-1:0] cross_row_c = SQUARE_W'({cross_top_q[part][0], 25'b0});

      square_d[part] = digit_row + cross_row_a + cross_row_b + cross_row_c;
    end
  end

  logic                square_clk;
  logic [SQUARE_W-1:0] square_q [2];

  rim_cg u_cg_square (
    .clk     (clk),
    .en      (product_valid),
    .test_en (scan_en),
    .gclk    (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_q <= square_d;
  end

  // OUTPUT REGISTER
  logic output_clk;

  rim_cg u_cg_output (
    .clk     (clk),
    .en      (square_valid),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    sum_m <= MAG_W'(square_q[0]) + MAG_W'(square_q[1]);
    sum_e <= total_energy_q;
    sum_tag <= record_tag;
  end

endmodule
