// Correlation bank: conjugate products, energies, lane trees and the antenna accumulate.
module rim_corr
  import rim_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] s_smp_tdata,
  input  logic         smp_take,
  input  logic         smp_beat0,
  input  logic         smp_beat7,
  input  smp_tag_t     smp_tag,
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  output smp_tag_t     rec_tag,
  output logic         busy
);

  localparam int PAIRS = LANES / 2;
  localparam int SQUARE_W = 16;                  // sum of two 8-bit squares
  localparam int PAIR_W = PROD_W + 1;
  localparam int TREE_W = PROD_W + 3;

  // INPUT REGISTER
  logic [255:0] beat_q;

  always_ff @(posedge clk) begin
    beat_q <= s_smp_tdata;
  end

  // LANE OPERANDS
  logic [31:0] lane_word [LANES];
  logic        lane_valid;
  logic        lane_first;
  logic        lane_last;
  smp_tag_t    lane_tag;
  logic        upper_pending;

  if (LANES == 8) begin : g_full_beat

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_word[lane] = beat_q[32*lane +: 32];
      end
    end

    assign lane_valid = smp_take;
    assign lane_first = smp_take & smp_beat0;
    assign lane_last = smp_take & smp_beat7;
    assign lane_tag = smp_tag;
    assign upper_pending = 1'b0;

  end else if (LANES == 4) begin : g_half_beat

    // The input register recaptures in every cycle, so lanes 4-7 of a taken
    // beat are held here for the second cycle of the beat.
    logic         upper_clk;
    logic [127:0] upper_word_q;
    smp_tag_t     upper_tag_q;
    logic         upper_q;
    logic         upper_last_q;

    rim_cg u_cg_upper (
      .clk     (clk),
      .en      (smp_take),
      .test_en (scan_en),
      .gclk    (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_word_q <= beat_q[255:128];
      upper_tag_q <= smp_tag;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        upper_q <= 1'b0;
        upper_last_q <= 1'b0;
      end else begin
        upper_q <= smp_take;
        upper_last_q <= smp_take & smp_beat7;
      end
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_word[lane] = upper_q ? upper_word_q[32*lane +: 32] : beat_q[32*lane +: 32];
      end
    end

    assign lane_valid = smp_take | upper_q;
    assign lane_first = smp_take & smp_beat0;
    assign lane_last = upper_last_q;
    assign lane_tag = upper_q ? upper_tag_q : smp_tag;
    assign upper_pending = upper_q;

    // rim_seq takes a beat at most every other cycle
    take_spacing: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(smp_take && upper_q));

  end

  // CONTROL PIPELINE
  logic product_valid;
  logic product_first;
  logic product_last;
  logic pair_valid;
  logic pair_first;
  logic pair_last;
  logic tree_valid;
  logic tree_first;
  logic tree_last;
  logic acc_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
      tree_last <= 1'b0;
      acc_last <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      product_valid <= lane_valid;
      product_first <= lane_first;
      product_last <= lane_last;
      pair_valid <= product_valid;
      pair_first <= product_first;
      pair_last <= product_last;
      tree_valid <= pair_valid;
      tree_first <= pair_first;
      tree_last <= pair_last;
      acc_last <= tree_last;
      rec_valid <= acc_last;
    end
  end

  assign busy = smp_take | upper_pending | product_valid | pair_valid | tree_valid | acc_last | rec_valid;

  // PRODUCTS
  logic signed [15:0]   ii_d [LANES];
  logic signed [15:0]   qq_d [LANES];
  logic signed [15:0]   qi_d [LANES];
  logic signed [15:0]   iq_d [LANES];
  logic [SQUARE_W-1:0]  near_energy_d [LANES];
  logic [SQUARE_W-1:0]  far_energy_d [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      automatic logic signed [15:0] i_near = 16'(signed'(lane_word[lane][7:0]));
      automatic logic signed [15:0] q_near = 16'(signed'(lane_word[lane][15:8]));
      automatic logic signed [15:0] i_far = 16'(signed'(lane_word[lane][23:16]));
      automatic logic signed [15:0] q_far = 16'(signed'(lane_word[lane][31:24]));

      ii_d[lane] = i_near * i_far;
      qq_d[lane] = q_near * q_far;
      qi_d[lane] = q_near * i_far;
      iq_d[lane] = i_near * q_far;

      // Each square is at most 2^14, so the 16-bit sum cannot wrap.
      near_energy_d[lane] = SQUARE_W'(i_near * i_near) + SQUARE_W'(q_near * q_near);
      far_energy_d[lane] = SQUARE_W'(i_far * i_far) + SQUARE_W'(q_far * q_far);
    end
  end

  logic                 product_clk;
  logic signed [15:0]   ii_q [LANES];
  logic signed [15:0]   qq_q [LANES];
  logic signed [15:0]   qi_q [LANES];
  logic signed [15:0]   iq_q [LANES];
  logic [SQUARE_W-1:0]  near_energy_q [LANES];
  logic [SQUARE_W-1:0]  far_energy_q [LANES];
  smp_tag_t             product_tag;

  rim_cg u_cg_product (
    .clk     (clk),
    .en      (lane_valid),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    ii_q <= ii_d;
    qq_q <= qq_d;
    qi_q <= qi_d;
    iq_q <= iq_d;
    near_energy_q <= near_energy_d;
    far_energy_q <= far_energy_d;
    product_tag <= lane_tag;
  end

  // LANE SUMS AND FIRST TREE LEVEL
  logic signed [PAIR_W-1:0] pair_re_d [PAIRS];
  logic signed [PAIR_W-1:0] pair_im_d [PAIRS];
  logic [PAIR_W-1:0]        pair_energy_d [PAIRS];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_re_d[pair] = PAIR_W'(ii_q[2*pair]) + PAIR_W'(qq_q[2*pair]) + PAIR_W'(ii_q[2*pair+1]) + PAIR_W'(qq_q[2*pair+1]);
      pair_im_d[pair] = PAIR_W'(qi_q[2*pair]) - PAIR_W'(iq_q[2*pair]) + PAIR_W'(qi_q[2*pair+1]) - PAIR_W'(iq_q[2*pair+1]);
      pair_energy_d[pair] = PAIR_W'(near_energy_q[2*pair]) + PAIR_W'(far_energy_q[2*pair]) + PAIR_W'(near_energy_q[2*pair+1]) + PAIR_W'(far_energy_q[2*pair+1]);
    end
  end

  logic                     pair_clk;
  logic signed [PAIR_W-1:0] pair_re_q [PAIRS];
  logic signed [PAIR_W-1:0] pair_im_q [PAIRS];
  logic [PAIR_W-1:0]        pair_energy_q [PAIRS];
  smp_tag_t                 pair_tag;

  rim_cg u_cg_pair (
    .clk     (clk),
    .en      (product_valid),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_re_q <= pair_re_d;
    pair_im_q <= pair_im_d;
    pair_energy_q <= pair_energy_d;
    pair_tag <= product_tag;
  end

  // REST OF THE LANE TREES
  logic signed [TREE_W-1:0] tree_re_d;
  logic signed [TREE_W-1:0] tree_im_d;
  logic [TREE_W-1:0]        tree_energy_d;

  always_comb begin
    tree_re_d = '0;
    tree_im_d = '0;
    tree_energy_d = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      tree_re_d = tree_re_d + TREE_W'(pair_re_q[pair]);
      tree_im_d = tree_im_d + TREE_W'(pair_im_q[pair]);
      tree_energy_d = tree_energy_d + TREE_W'(pair_energy_q[pair]);
    end
  end

  logic                     tree_clk;
  logic signed [TREE_W-1:0] tree_re_q;
  logic signed [TREE_W-1:0] tree_im_q;
  logic [TREE_W-1:0]        tree_energy_q;
  smp_tag_t                 tree_tag;

  rim_cg u_cg_tree (
    .clk     (clk),
    .en      (pair_valid),
    .test_en (scan_en),
    .gclk    (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_re_q <= tree_re_d;
    tree_im_q <= tree_im_d;
    tree_energy_q <= tree_energy_d;
    tree_tag <= pair_tag;
  end

  // ANTENNA ACCUMULATE
  logic                    acc_clk;
  logic signed [ACC_W-1:0] acc_re_q;
  logic signed [ACC_W-1:0] acc_im_q;
  logic [ACC_W-1:0]        acc_energy_q;
  smp_tag_t                acc_tag;

  rim_cg u_cg_acc (
    .clk     (clk),
    .en      (tree_valid),
    .test_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (tree_first) begin
      acc_re_q <= ACC_W'(tree_re_q);
      acc_im_q <= ACC_W'(tree_im_q);
      acc_energy_q <= ACC_W'(tree_energy_q);
    end else begin
      acc_re_q <= acc_re_q + ACC_W'(tree_re_q);
      acc_im_q <= acc_im_q + ACC_W'(tree_im_q);
      acc_energy_q <= acc_energy_q + ACC_W'(tree_energy_q);
    end
    acc_tag <= tree_tag;
  end

  // RECORD
  // The sums are bounded by 2^21 and 2^22, so the rounded fields never overflow.
  logic                round_re;
  logic                round_im;
  logic                round_energy;
  logic [CORR_W-1:0]   rec_re_d;
  logic [CORR_W-1:0]   rec_im_d;
  logic [ENERGY_W-1:0] rec_energy_d;

  assign round_re = acc_re_q[1] & acc_re_q[0];
  assign round_im = acc_im_q[1] & acc_im_q[0];
  assign round_energy = acc_energy_q[2] & (acc_energy_q[3] | acc_energy_q[1] | acc_energy_q[0]);
  assign rec_re_d = acc_re_q[ACC_W-1:1] + CORR_W'(round_re);
  assign rec_im_d = acc_im_q[ACC_W-1:1] + CORR_W'(round_im);
  assign rec_energy_d = acc_energy_q[ACC_W-1:3] + ENERGY_W'(round_energy);

  logic rec_clk;

  rim_cg u_cg_rec (
    .clk     (clk),
    .en      (acc_last),
    .test_en (scan_en),
    .gclk    (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    rec_data <= {rec_energy_d, rec_im_d, rec_re_d};
    rec_tag <= acc_tag;
  end

endmodule
