// Reduction that weights the lane terms by frequency index and accumulates the gradient and Hessian sums.
module bpp_reduce #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                acc_clear,
  input  logic [LANES-1:0]    in_valid,
  input  logic [LANES*27-1:0] in_te,
  input  logic [LANES*36-1:0] in_tc,
  input  logic [LANES*5-1:0]  in_freq,
  input  logic                in_pass_end,
  output logic [39:0]         g_f,
  output logic [39:0]         g_s,
  output logic [52:0]         h_ff,
  output logic [52:0]         h_fs,
  output logic [52:0]         h_ss,
  output logic                sums_done
);

  // CLOCK GATE
  logic gclk;
  logic gate_en;
  logic weight_valid_q;
  logic weight_pass_end_q;
  logic tree_valid_q;
  logic tree_pass_end_q;
  logic sum_valid_q;
  logic sum_pass_end_q;
  logic sums_done_q;

  assign gate_en = ~rst_n | acc_clear | (|in_valid) | in_pass_end | weight_valid_q | weight_pass_end_q | tree_valid_q
                 | tree_pass_end_q | sum_valid_q | sum_pass_end_q | sums_done_q;

  bpp_clock_gate u_clock_gate (
    .clk(clk),
    .en(gate_en),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // CONTROL PIPELINE
  // The clear stays pending until the first term of a pass reaches the accumulators. The data
  // registers therefore carry no reset, since whatever they hold before that term is overwritten.
  logic clear_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      weight_valid_q <= 1'b0;
      weight_pass_end_q <= 1'b0;
      tree_valid_q <= 1'b0;
      tree_pass_end_q <= 1'b0;
      sum_valid_q <= 1'b0;
      sum_pass_end_q <= 1'b0;
      sums_done_q <= 1'b0;
      clear_q <= 1'b1;
    end else begin
      weight_valid_q <= |in_valid;
      weight_pass_end_q <= in_pass_end;
      tree_valid_q <= weight_valid_q;
      tree_pass_end_q <= weight_pass_end_q;
      sum_valid_q <= tree_valid_q;
      sum_pass_end_q <= tree_pass_end_q;
      sums_done_q <= sum_pass_end_q;
      if (acc_clear) begin
        clear_q <= 1'b1;
      end else if (sum_valid_q) begin
        clear_q <= 1'b0;
      end
    end
  end

  // SUM WIDTHS
  // The sums of one cycle are narrower than the accumulators. These widths hold LANES terms at
  // the specification's bounds (|t_e| < 2^26, t_c < 2^35, |f| <= 15), so t_c[35] is not used.
  localparam int LANE_BITS = (LANES > 4) ? 3 : 2;
  localparam int G_F_WIDTH = 27 + LANE_BITS;
  localparam int G_S_WIDTH = 31 + LANE_BITS;
  localparam int H_FF_WIDTH = 36 + LANE_BITS;
  localparam int H_FS_WIDTH = 40 + LANE_BITS;
  localparam int H_SS_WIDTH = 44 + LANE_BITS;

  // WEIGHTING
  // Booth digits of f and f^2 are zero for a lane without a valid term. A weighted product
  // stays as two rows that exceed it by a known bias, which the tree removes.
  // The registers are kept so that their flops keep these names through synthesis, where the
  // timing reports look for them.
  (* keep *) logic [LANES-1:0][26:0]             weight_te_q;
  (* keep *) logic [LANES-1:0][34:0]             weight_tc_q;
  (* keep *) logic [LANES-1:0][2*G_S_WIDTH-1:0]  weight_f_te_q;
  (* keep *) logic [LANES-1:0][2*H_FS_WIDTH-1:0] weight_f_tc_q;
  (* keep *) logic [LANES-1:0][2*H_SS_WIDTH-1:0] weight_ff_tc_q;
  logic [G_S_WIDTH-1:0]    f_te_bias;
  logic [H_FS_WIDTH-1:0]   f_tc_bias;
  logic [H_SS_WIDTH-1:0]   ff_tc_bias;

  for (genvar j = 0; j < LANES; j++) begin : g_weight
    logic [26:0]               te;
    logic [34:0]               tc;
    logic [4:0]                freq;
    logic [9:0]                freq_wide;
    logic [9:0]                freq_square;
    logic [2:0]                f_neg;
    logic [2:0]                f_one;
    logic [2:0]                f_two;
    logic [4:0]                ff_neg;
    logic [4:0]                ff_one;
    logic [4:0]                ff_two;
    logic [3*G_S_WIDTH-1:0]    f_te_rows;
    logic [G_S_WIDTH-1:0]      f_te_neg_row;
    logic [G_S_WIDTH-1:0]      f_te_lane_bias;
    logic [2*G_S_WIDTH-1:0]    f_te_pair;
    logic [3*H_FS_WIDTH-1:0]   f_tc_rows;
    logic [H_FS_WIDTH-1:0]     f_tc_neg_row;
    logic [H_FS_WIDTH-1:0]     f_tc_lane_bias;
    logic [2*H_FS_WIDTH-1:0]   f_tc_pair;
    logic [5*H_SS_WIDTH-1:0]   ff_tc_rows;
    logic [H_SS_WIDTH-1:0]     ff_tc_neg_row;
    logic [H_SS_WIDTH-1:0]     ff_tc_lane_bias;
    logic [2*H_SS_WIDTH-1:0]   ff_tc_pair;

    assign te = in_te[27*j +: 27] & {27{in_valid[j]}};
    assign tc = in_tc[36*j +: 35] & {35{in_valid[j]}};
    assign freq = in_freq[5*j +: 5] & {5{in_valid[j]}};
    assign freq_wide = {{5{freq[4]}}, freq};
    assign freq_square = freq_wide * freq_wide;

    bpp_booth_encode #(
      .WIDTH(5)
    ) u_f_encode (
      .value(freq),
      .neg(f_neg),
      .one(f_one),
      .two(f_two)
    );

    bpp_booth_encode #(
      .WIDTH(9)
    ) u_ff_encode (
      .value({1'b0, freq_square[7:0]}),
      .neg(ff_neg),
      .one(ff_one),
      .two(ff_two)
    );

    bpp_booth_rows #(
      .DIGITS(3),
      .MCAND_WIDTH(27),
      .MCAND_SIGNED(1'b1),
      .WIDTH(G_S_WIDTH)
    ) u_f_te_rows (
      .neg(f_neg),
      .one(f_one),
      .two(f_two),
      .mcand(in_te[27*j +: 27]),
      .rows(f_te_rows),
      .neg_row(f_te_neg_row),
      .bias(f_te_lane_bias)
    );

    bpp_booth_rows #(
      .DIGITS(3),
      .MCAND_WIDTH(35),
      .MCAND_SIGNED(1'b0),
      .WIDTH(H_FS_WIDTH)
    ) u_f_tc_rows (
      .neg(f_neg),
      .one(f_one),
      .two(f_two),
      .mcand(in_tc[36*j +: 35]),
      .rows(f_tc_rows),
      .neg_row(f_tc_neg_row),
      .bias(f_tc_lane_bias)
    );

    bpp_booth_rows #(
      .DIGITS(5),
      .MCAND_WIDTH(35),
      .MCAND_SIGNED(1'b0),
      .WIDTH(H_SS_WIDTH)
    ) u_ff_tc_rows (
      .neg(ff_neg),
      .one(ff_one),
      .two(ff_two),
      .mcand(in_tc[36*j +: 35]),
      .rows(ff_tc_rows),
      .neg_row(ff_tc_neg_row),
      .bias(ff_tc_lane_bias)
    );

    bpp_csa_tree #(
      .ROWS(4),
      .WIDTH(G_S_WIDTH),
      .OUT_ROWS(2)
    ) u_f_te_tree (
      .rows({f_te_neg_row, f_te_rows}),
      .out_rows(f_te_pair)
    );

    bpp_csa_tree #(
      .ROWS(4),
      .WIDTH(H_FS_WIDTH),
      .OUT_ROWS(2)
    ) u_f_tc_tree (
      .rows({f_tc_neg_row, f_tc_rows}),
      .out_rows(f_tc_pair)
    );

    bpp_csa_tree #(
      .ROWS(6),
      .WIDTH(H_SS_WIDTH),
      .OUT_ROWS(2)
    ) u_ff_tc_tree (
      .rows({ff_tc_neg_row, ff_tc_rows}),
      .out_rows(ff_tc_pair)
    );

    always_ff @(posedge gclk) begin
      weight_te_q[j] <= te;
      weight_tc_q[j] <= tc;
      weight_f_te_q[j] <= f_te_pair;
      weight_f_tc_q[j] <= f_tc_pair;
      weight_ff_tc_q[j] <= ff_tc_pair;
    end

    if (j == 0) begin : g_bias
      assign f_te_bias = f_te_lane_bias;
      assign f_tc_bias = f_tc_lane_bias;
      assign ff_tc_bias = ff_tc_lane_bias;
    end
  end

  // CROSS-LANE TREE
  // Every lane, valid or not, carries the same bias, so one constant row removes them all.
  localparam int PAIR_ROWS = 2 * LANES + 1;

  logic [LANES*G_F_WIDTH-1:0]      g_f_rows;
  logic [PAIR_ROWS*G_S_WIDTH-1:0]  g_s_rows;
  logic [LANES*H_FF_WIDTH-1:0]     h_ff_rows;
  logic [PAIR_ROWS*H_FS_WIDTH-1:0] h_fs_rows;
  logic [PAIR_ROWS*H_SS_WIDTH-1:0] h_ss_rows;

  for (genvar j = 0; j < LANES; j++) begin : g_rows
    assign g_f_rows[G_F_WIDTH*j +: G_F_WIDTH] = {{(G_F_WIDTH-27){weight_te_q[j][26]}}, weight_te_q[j]};
    assign h_ff_rows[H_FF_WIDTH*j +: H_FF_WIDTH] = {{(H_FF_WIDTH-35){1'b0}}, weight_tc_q[j]};
    assign g_s_rows[2*G_S_WIDTH*j +: 2*G_S_WIDTH] = weight_f_te_q[j];
    assign h_fs_rows[2*H_FS_WIDTH*j +: 2*H_FS_WIDTH] = weight_f_tc_q[j];
    assign h_ss_rows[2*H_SS_WIDTH*j +: 2*H_SS_WIDTH] = weight_ff_tc_q[j];
  end

  assign g_s_rows[2*G_S_WIDTH*LANES +: G_S_WIDTH] = G_S_WIDTH'(0) - G_S_WIDTH'(LANES) * f_te_bias;
  assign h_fs_rows[2*H_FS_WIDTH*LANES +: H_FS_WIDTH] = H_FS_WIDTH'(0) - H_FS_WIDTH'(LANES) * f_tc_bias;
  assign h_ss_rows[2*H_SS_WIDTH*LANES +: H_SS_WIDTH] = H_SS_WIDTH'(0) - H_SS_WIDTH'(LANES) * ff_tc_bias;

  logic [2*G_F_WIDTH-1:0]  g_f_pair;
  logic [2*G_S_WIDTH-1:0]  g_s_pair;
  logic [2*H_FF_WIDTH-1:0] h_ff_pair;
  logic [2*H_FS_WIDTH-1:0] h_fs_pair;
  logic [2*H_SS_WIDTH-1:0] h_ss_pair;
  logic [2*G_F_WIDTH-1:0]  tree_g_f_q;
  logic [2*G_S_WIDTH-1:0]  tree_g_s_q;
  logic [2*H_FF_WIDTH-1:0] tree_h_ff_q;
  logic [2*H_FS_WIDTH-1:0] tree_h_fs_q;
  logic [2*H_SS_WIDTH-1:0] tree_h_ss_q;

  bpp_csa_tree #(
    .ROWS(LANES),
    .WIDTH(G_F_WIDTH),
    .OUT_ROWS(2)
  ) u_g_f_tree (
    .rows(g_f_rows),
    .out_rows(g_f_pair)
  );

  bpp_csa_tree #(
    .ROWS(PAIR_ROWS),
    .WIDTH(G_S_WIDTH),
    .OUT_ROWS(2)
  ) u_g_s_tree (
    .rows(g_s_rows),
    .out_rows(g_s_pair)
  );

  bpp_csa_tree #(
    .ROWS(LANES),
    .WIDTH(H_FF_WIDTH),
    .OUT_ROWS(2)
  ) u_h_ff_tree (
    .rows(h_ff_rows),
    .out_rows(h_ff_pair)
  );

  bpp_csa_tree #(
    .ROWS(PAIR_ROWS),
    .WIDTH(H_FS_WIDTH),
    .OUT_ROWS(2)
  ) u_h_fs_tree (
    .rows(h_fs_rows),
    .out_rows(h_fs_pair)
  );

  bpp_csa_tree #(
    .ROWS(PAIR_ROWS),
    .WIDTH(H_SS_WIDTH),
    .OUT_ROWS(2)
  ) u_h_ss_tree (
    .rows(h_ss_rows),
    .out_rows(h_ss_pair)
  );

  always_ff @(posedge gclk) begin
    tree_g_f_q <= g_f_pair;
    tree_g_s_q <= g_s_pair;
    tree_h_ff_q <= h_ff_pair;
    tree_h_fs_q <= h_fs_pair;
    tree_h_ss_q <= h_ss_pair;
  end

  // CROSS-LANE SUM
  logic [G_F_WIDTH-1:0]  sum_g_f_q;
  logic [G_S_WIDTH-1:0]  sum_g_s_q;
  logic [H_FF_WIDTH-1:0] sum_h_ff_q;
  logic [H_FS_WIDTH-1:0] sum_h_fs_q;
  logic [H_SS_WIDTH-1:0] sum_h_ss_q;

  always_ff @(posedge gclk) begin
    sum_g_f_q <= tree_g_f_q[G_F_WIDTH-1:0] + tree_g_f_q[2*G_F_WIDTH-1:G_F_WIDTH];
    sum_g_s_q <= tree_g_s_q[G_S_WIDTH-1:0] + tree_g_s_q[2*G_S_WIDTH-1:G_S_WIDTH];
    sum_h_ff_q <= tree_h_ff_q[H_FF_WIDTH-1:0] + tree_h_ff_q[2*H_FF_WIDTH-1:H_FF_WIDTH];
    sum_h_fs_q <= tree_h_fs_q[H_FS_WIDTH-1:0] + tree_h_fs_q[2*H_FS_WIDTH-1:H_FS_WIDTH];
    sum_h_ss_q <= tree_h_ss_q[H_SS_WIDTH-1:0] + tree_h_ss_q[2*H_SS_WIDTH-1:H_SS_WIDTH];
  end

  // ACCUMULATORS
  // Each loop holds one adder and the clear multiplexer, and takes the sum sign-extended
  // straight from its register. Idle stages hold zero sums, so the accumulators need no load
  // enable.
  logic [39:0] acc_g_f_q;
  logic [39:0] acc_g_s_q;
  logic [52:0] acc_h_ff_q;
  logic [52:0] acc_h_fs_q;
  logic [52:0] acc_h_ss_q;

  always_ff @(posedge gclk) begin
    acc_g_f_q <= clear_q ? 40'(signed'(sum_g_f_q)) : acc_g_f_q + 40'(signed'(sum_g_f_q));
    acc_g_s_q <= clear_q ? 40'(signed'(sum_g_s_q)) : acc_g_s_q + 40'(signed'(sum_g_s_q));
    acc_h_ff_q <= clear_q ? 53'(signed'(sum_h_ff_q)) : acc_h_ff_q + 53'(signed'(sum_h_ff_q));
    acc_h_fs_q <= clear_q ? 53'(signed'(sum_h_fs_q)) : acc_h_fs_q + 53'(signed'(sum_h_fs_q));
    acc_h_ss_q <= clear_q ? 53'(signed'(sum_h_ss_q)) : acc_h_ss_q + 53'(signed'(sum_h_ss_q));
  end

  assign g_f = acc_g_f_q;
  assign g_s = acc_g_s_q;
  assign h_ff = acc_h_ff_q;
  assign h_fs = acc_h_fs_q;
  assign h_ss = acc_h_ss_q;
  assign sums_done = sums_done_q;

endmodule
