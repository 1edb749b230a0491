// Processing lane that derotates one subcarrier, correlates it with the reference and forms its weighted terms.
module bpp_lane #(
  parameter int SLOTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_pass_end,
  input  logic        in_terms,
  input  logic [1:0]  in_slot,
  input  logic [7:0]  in_index,
  input  logic [23:0] in_w,
  input  logic [4:0]  in_freq,
  input  logic [31:0] in_sample,
  input  logic [3:0]  in_ref,
  output logic        term_valid,
  output logic        term_pass_end,
  output logic [26:0] term_e,
  output logic [35:0] term_c,
  output logic [4:0]  term_freq,
  input  logic [1:0]  mat_slot,
  output logic [95:0] mat_value
);

  typedef struct packed {
    logic       first;
    logic       last;
    logic       pass_end;
    logic       terms;
    logic [1:0] slot;
    logic [4:0] freq;
  } control_t;

  // CLOCK GATE
  logic gclk;
  logic gate_en;
  logic nco_valid_q;
  logic rom_valid_q;
  logic mix_valid_q;
  logic derot_valid_q;
  logic corr_valid_q;
  logic prod_valid_q;
  logic weight_valid_q;
  logic term_valid_q;
  logic term_pass_end_q;

  assign gate_en = ~rst_n | in_valid | nco_valid_q | rom_valid_q | mix_valid_q | derot_valid_q | corr_valid_q
                 | prod_valid_q | weight_valid_q | term_valid_q | term_pass_end_q;

  bpp_clock_gate u_clock_gate (
    .clk(clk),
    .en(gate_en),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // VALID PIPELINE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      nco_valid_q <= 1'b0;
      rom_valid_q <= 1'b0;
      mix_valid_q <= 1'b0;
      derot_valid_q <= 1'b0;
      corr_valid_q <= 1'b0;
      prod_valid_q <= 1'b0;
      weight_valid_q <= 1'b0;
    end else begin
      nco_valid_q <= in_valid;
      rom_valid_q <= nco_valid_q;
      mix_valid_q <= rom_valid_q;
      derot_valid_q <= mix_valid_q;
      corr_valid_q <= derot_valid_q;
      prod_valid_q <= corr_valid_q;
      weight_valid_q <= prod_valid_q;
    end
  end

  // CONTROL PIPELINE
  control_t in_control;
  control_t nco_control_q;
  control_t rom_control_q;
  control_t mix_control_q;
  control_t derot_control_q;
  control_t corr_control_q;
  control_t prod_control_q;
  control_t weight_control_q;

  assign in_control = {in_first, in_last, in_pass_end, in_terms, in_slot, in_freq};

  always_ff @(posedge gclk) begin
    nco_control_q <= in_control;
    rom_control_q <= nco_control_q;
    mix_control_q <= rom_control_q;
    derot_control_q <= mix_control_q;
    corr_control_q <= derot_control_q;
    prod_control_q <= corr_control_q;
    weight_control_q <= prod_control_q;
  end

  // NCO
  // The phase is zero at sample 127, so a round starts at -127 w = w - 128 w. The negation
  // takes its +1 as the carry-in of the same adder.
  logic [23:0] phase_base;
  logic [23:0] nco_phase_q;
  logic [31:0] nco_sample_q;
  logic [3:0]  nco_ref_q;
  logic [7:0]  nco_index_q;

  assign phase_base = in_first ? ~{in_w[16:0], 7'd0} : nco_phase_q;

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      nco_phase_q <= phase_base + in_w + {23'd0, in_first};
    end
    nco_sample_q <= in_sample;
    nco_ref_q <= in_ref;
    nco_index_q <= in_index;
  end

  // SINE AND COSINE
  logic [8:0] rom_sin_mag;
  logic       rom_sin_neg;
  logic [8:0] rom_cos_mag;
  logic       rom_cos_neg;

  bpp_sincos u_sincos (
    .clk(gclk),
    .angle(nco_phase_q[23:12]),
    .sin_mag(rom_sin_mag),
    .sin_neg(rom_sin_neg),
    .cos_mag(rom_cos_mag),
    .cos_neg(rom_cos_neg)
  );

  // Sample components in the order X I, X Q, Y I, Y Q, each as four Booth digits
  logic [3:0][3:0] sample_neg;
  logic [3:0][3:0] sample_one;
  logic [3:0][3:0] sample_two;
  logic [3:0][3:0] rom_sample_neg_q;
  logic [3:0][3:0] rom_sample_one_q;
  logic [3:0][3:0] rom_sample_two_q;
  logic [3:0] rom_ref_q;
  logic [7:0] rom_index_q;

  for (genvar k = 0; k < 4; k++) begin : g_sample_digits
    bpp_booth_encode #(
      .WIDTH(8)
    ) u_encode (
      .value(nco_sample_q[8*k +: 8]),
      .neg(sample_neg[k]),
      .one(sample_one[k]),
      .two(sample_two[k])
    );
  end

  always_ff @(posedge gclk) begin
    rom_sample_neg_q <= sample_neg;
    rom_sample_one_q <= sample_one;
    rom_sample_two_q <= sample_two;
    rom_ref_q <= nco_ref_q;
    rom_index_q <= nco_index_q;
  end

  // MATRIX STORE
  // Entry v = 2(2p+q)+i of a slot sits at [12v+11:12v], as M12 with three fractional bits.
  logic [95:0] store_q [SLOTS];

  always_comb begin
    mat_value = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (mat_slot == 2'(s)) begin
        mat_value = store_q[s];
      end
    end
  end

  // PREDICTOR
  // Loaded as the first sample of a round enters the mix stage, so a whole round predicts
  // from the value of the previous pass although the store of its slot is rewritten at the
  // end of the same round.
  logic [95:0] predictor_source;
  logic [7:0][8:0]  predictor;
  logic [7:0][8:0]  predictor_q;

  always_comb begin
    predictor_source = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (rom_control_q.slot == 2'(s)) begin
        predictor_source = store_q[s];
      end
    end
  end

  for (genvar v = 0; v < 8; v++) begin : g_predictor
    logic [11:0] entry;
    logic [12:0] rounded;
    assign entry = predictor_source[12*v +: 12];
    assign rounded = {entry[11], entry} + 13'd4;
    assign predictor[v] = {rounded[11:4], rounded[3] & (rounded[2:0] != 3'd0)};
  end

  always_ff @(posedge gclk) begin
    if (rom_valid_q && rom_control_q.first) begin
      predictor_q <= predictor;
    end
  end

  // DEROTATOR PARTIAL PRODUCTS
  // For each polarization a + jb: I = a cos + b sin and Q = b cos - a sin, both with 256
  // added for the rounding. The table signs flip the Booth digits.
  logic [3:0][35:0] mix_rows_q;
  logic [3:0]  mix_ref_q;
  logic [7:0]  mix_index_q;
  logic [3:0][35:0] mix_rows;

  for (genvar p = 0; p < 2; p++) begin : g_derotate
    localparam int A = 2 * p;
    localparam int B = 2 * p + 1;

    logic [71:0] a_cos_rows;
    logic [71:0] b_sin_rows;
    logic [71:0] b_cos_rows;
    logic [71:0] a_sin_rows;
    logic [17:0] a_cos_neg_row;
    logic [17:0] b_sin_neg_row;
    logic [17:0] b_cos_neg_row;
    logic [17:0] a_sin_neg_row;
    logic [17:0] a_cos_bias;
    logic [17:0] b_sin_bias;
    logic [17:0] b_cos_bias;
    logic [17:0] a_sin_bias;
    logic [17:0] in_phase_constant;
    logic [17:0] quadrature_constant;

    bpp_booth_rows #(
      .DIGITS(4),
      .MCAND_WIDTH(9),
      .MCAND_SIGNED(1'b0),
      .WIDTH(18)
    ) u_a_cos (
      .neg(rom_sample_neg_q[A] ^ {4{rom_cos_neg}}),
      .one(rom_sample_one_q[A]),
      .two(rom_sample_two_q[A]),
      .mcand(rom_cos_mag),
      .rows(a_cos_rows),
      .neg_row(a_cos_neg_row),
      .bias(a_cos_bias)
    );

    bpp_booth_rows #(
      .DIGITS(4),
      .MCAND_WIDTH(9),
      .MCAND_SIGNED(1'b0),
      .WIDTH(18)
    ) u_b_sin (
      .neg(rom_sample_neg_q[B] ^ {4{rom_sin_neg}}),
      .one(rom_sample_one_q[B]),
      .two(rom_sample_two_q[B]),
      .mcand(rom_sin_mag),
      .rows(b_sin_rows),
      .neg_row(b_sin_neg_row),
      .bias(b_sin_bias)
    );

    bpp_booth_rows #(
      .DIGITS(4),
      .MCAND_WIDTH(9),
      .MCAND_SIGNED(1'b0),
      .WIDTH(18)
    ) u_b_cos (
      .neg(rom_sample_neg_q[B] ^ {4{rom_cos_neg}}),
      .one(rom_sample_one_q[B]),
      .two(rom_sample_two_q[B]),
      .mcand(rom_cos_mag),
      .rows(b_cos_rows),
      .neg_row(b_cos_neg_row),
      .bias(b_cos_bias)
    );

    bpp_booth_rows #(
      .DIGITS(4),
      .MCAND_WIDTH(9),
      .MCAND_SIGNED(1'b0),
      .WIDTH(18)
    ) u_a_sin (
      .neg(rom_sample_neg_q[A] ^ {4{~rom_sin_neg}}),
      .one(rom_sample_one_q[A]),
      .two(rom_sample_two_q[A]),
      .mcand(rom_sin_mag),
      .rows(a_sin_rows),
      .neg_row(a_sin_neg_row),
      .bias(a_sin_bias)
    );

    // The constant has no bits below 256, so one correction row fits into it.
    assign in_phase_constant = (18'd256 - a_cos_bias - b_sin_bias) | b_sin_neg_row;
    assign quadrature_constant = (18'd256 - b_cos_bias - a_sin_bias) | a_sin_neg_row;

    bpp_csa_tree #(
      .ROWS(10),
      .WIDTH(18),
      .OUT_ROWS(2)
    ) u_in_phase_tree (
      .rows({in_phase_constant, a_cos_neg_row, b_sin_rows, a_cos_rows}),
      .out_rows(mix_rows[A])
    );

    bpp_csa_tree #(
      .ROWS(10),
      .WIDTH(18),
      .OUT_ROWS(2)
    ) u_quadrature_tree (
      .rows({quadrature_constant, b_cos_neg_row, a_sin_rows, b_cos_rows}),
      .out_rows(mix_rows[B])
    );
  end

  always_ff @(posedge gclk) begin
    mix_rows_q <= mix_rows;
    mix_ref_q <= rom_ref_q;
    mix_index_q <= rom_index_q;
  end

  // DEROTATOR ROUNDING
  // A sum of u = v + 256 with zero low bits is a tie, and clearing bit 0 rounds it to even.
  logic [3:0][8:0]  derotated;
  logic [3:0][8:0]  derot_q;

  for (genvar k = 0; k < 4; k++) begin : g_round
    logic [17:0] total;
    assign total = mix_rows_q[k][17:0] + mix_rows_q[k][35:18];
    assign derotated[k] = {total[17:10], total[9] & (total[8:0] != 9'd0)};
  end

  // PREDICTION
  // y^_p = M_pX r_X + M_pY r_Y, with each signed term taken as its complement plus one.
  logic [3:0][10:0] predicted;
  logic [3:0][10:0] predicted_q;
  logic [3:0]  derot_ref_q;
  logic [7:0]  derot_index_q;

  for (genvar p = 0; p < 2; p++) begin : g_predict
    logic [10:0] entry [4];
    logic [3:0]  in_phase_neg;
    logic [3:0]  quadrature_neg;
    logic [10:0] in_phase_term [4];
    logic [10:0] quadrature_term [4];
    logic [10:0] in_phase_carry;
    logic [10:0] quadrature_carry;

    for (genvar q = 0; q < 2; q++) begin : g_reference
      localparam int V = 2 * (2 * p + q);
      assign entry[2*q] = {{2{predictor_q[V][8]}}, predictor_q[V]};
      assign entry[2*q+1] = {{2{predictor_q[V+1][8]}}, predictor_q[V+1]};
      assign in_phase_neg[2*q] = mix_ref_q[2*q];
      assign in_phase_neg[2*q+1] = ~mix_ref_q[2*q+1];
      assign quadrature_neg[2*q] = mix_ref_q[2*q+1];
      assign quadrature_neg[2*q+1] = mix_ref_q[2*q];
    end

    for (genvar t = 0; t < 4; t++) begin : g_term
      assign in_phase_term[t] = entry[t] ^ {11{in_phase_neg[t]}};
      assign quadrature_term[t] = entry[t] ^ {11{quadrature_neg[t]}};
    end

    assign in_phase_carry = 11'(in_phase_neg[0]) + 11'(in_phase_neg[1]) + 11'(in_phase_neg[2]) + 11'(in_phase_neg[3]);
    assign quadrature_carry = 11'(quadrature_neg[0]) + 11'(quadrature_neg[1]) + 11'(quadrature_neg[2]) + 11'(quadrature_neg[3]);
    assign predicted[2*p] = in_phase_term[0] + in_phase_term[1] + in_phase_term[2] + in_phase_term[3] + in_phase_carry;
    assign predicted[2*p+1] = quadrature_term[0] + quadrature_term[1] + quadrature_term[2] + quadrature_term[3] + quadrature_carry;
  end

  always_ff @(posedge gclk) begin
    derot_q <= derotated;
    predicted_q <= predicted;
    derot_ref_q <= mix_ref_q;
    derot_index_q <= mix_index_q;
  end

  // CORRELATOR
  // S_pq adds y'_p conj(r_q). With r_q = +-1 +- j, each part is +-(yI + yQ) or +-(yI - yQ),
  // so the sum and difference are formed first and every sum adds one of them.
  logic [9:0]  corr_plus_q [2];
  logic [9:0]  corr_minus_q [2];
  logic [3:0]  corr_ref_q;

  for (genvar p = 0; p < 2; p++) begin : g_corr_pair
    always_ff @(posedge gclk) begin
      corr_plus_q[p] <= {derot_q[2*p][8], derot_q[2*p]} + {derot_q[2*p+1][8], derot_q[2*p+1]};
      corr_minus_q[p] <= {derot_q[2*p][8], derot_q[2*p]} - {derot_q[2*p+1][8], derot_q[2*p+1]};
    end
  end

  always_ff @(posedge gclk) begin
    corr_ref_q <= derot_ref_q;
  end

  // Each sum is kept as a low and a high half with the carry between them registered, so each
  // cycle takes two 9-bit additions. The pending carry is added once, when the round ends.
  // Each round starts its sums at 32, the rounding offset of the division by 64.
  logic [8:0] correlation_low_q [8];
  logic [8:0] correlation_high_q [8];
  logic       correlation_carry_q [8];

  for (genvar p = 0; p < 2; p++) begin : g_corr_output
    for (genvar q = 0; q < 2; q++) begin : g_corr_reference
      localparam int V = 2 * (2 * p + q);
      logic        same;
      logic [1:0]  neg;
      logic [9:0]  part [2];

      assign same = corr_ref_q[2*q] == corr_ref_q[2*q+1];
      assign part[0] = same ? corr_plus_q[p] : corr_minus_q[p];
      assign part[1] = same ? corr_minus_q[p] : corr_plus_q[p];
      assign neg[0] = corr_ref_q[2*q];
      assign neg[1] = corr_ref_q[2*q] ^ same;

      // Real part at V, imaginary part at V+1
      for (genvar i = 0; i < 2; i++) begin : g_part
        logic [17:0] addend;
        logic [8:0]  low_base;
        logic [8:0]  high_base;
        logic        carry_base;
        logic [9:0]  low_sum;

        assign addend = {{8{part[i][9]}}, part[i]} ^ {18{neg[i]}};
        assign low_base = corr_control_q.first ? 9'd32 : correlation_low_q[V+i];
        assign high_base = corr_control_q.first ? 9'd0 : correlation_high_q[V+i];
        assign carry_base = ~corr_control_q.first & correlation_carry_q[V+i];
        assign low_sum = {1'b0, low_base} + {1'b0, addend[8:0]} + {9'd0, neg[i]};

        always_ff @(posedge gclk) begin
          if (corr_valid_q) begin
            correlation_low_q[V+i] <= low_sum[8:0];
            correlation_carry_q[V+i] <= low_sum[9];
            correlation_high_q[V+i] <= high_base + addend[17:9] + {8'd0, carry_base};
          end
        end
      end
    end
  end

  // MATRIX UPDATE
  // M12 = rhe(S / 64), written once the last sample of the round is in the sums. A sum with
  // zero low bits is a tie, and clearing bit 0 rounds it to even.
  logic [95:0] measured;

  for (genvar v = 0; v < 8; v++) begin : g_measure
    logic [8:0] high;
    assign high = correlation_high_q[v] + {8'd0, correlation_carry_q[v]};
    assign measured[12*v +: 12] = {high, correlation_low_q[v][8:7], correlation_low_q[v][6] & (correlation_low_q[v][5:0] != 6'd0)};
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (prod_valid_q && prod_control_q.last && prod_control_q.slot == 2'(s)) begin
        store_q[s] <= measured;
      end
    end
  end

  // PHASE-ERROR PARTIAL PRODUCTS
  // e = sum_p (y^I y'Q - y^Q y'I), Booth digits taken from the derotated samples.
  logic [499:0] error_rows;
  logic [19:0] error_bias [4];
  logic [79:0] corr_error_rows;
  logic [79:0] corr_error_rows_q;

  for (genvar p = 0; p < 2; p++) begin : g_error
    logic [4:0]   q_neg;
    logic [4:0]   q_one;
    logic [4:0]   q_two;
    logic [4:0]   i_neg;
    logic [4:0]   i_one;
    logic [4:0]   i_two;
    logic [99:0]  plus_rows;
    logic [99:0]  minus_rows;
    logic [19:0]  plus_neg_row;
    logic [19:0]  minus_neg_row;
    logic [19:0]  plus_bias;
    logic [19:0]  minus_bias;

    bpp_booth_encode #(
      .WIDTH(9)
    ) u_encode_q (
      .value(derot_q[2*p+1]),
      .neg(q_neg),
      .one(q_one),
      .two(q_two)
    );

    bpp_booth_encode #(
      .WIDTH(9)
    ) u_encode_i (
      .value(derot_q[2*p]),
      .neg(i_neg),
      .one(i_one),
      .two(i_two)
    );

    bpp_booth_rows #(
      .DIGITS(5),
      .MCAND_WIDTH(11),
      .MCAND_SIGNED(1'b1),
      .WIDTH(20)
    ) u_plus (
      .neg(q_neg),
      .one(q_one),
      .two(q_two),
      .mcand(predicted_q[2*p]),
      .rows(plus_rows),
      .neg_row(plus_neg_row),
      .bias(plus_bias)
    );

    bpp_booth_rows #(
      .DIGITS(5),
      .MCAND_WIDTH(11),
      .MCAND_SIGNED(1'b1),
      .WIDTH(20)
    ) u_minus (
      .neg(~i_neg),
      .one(i_one),
      .two(i_two),
      .mcand(predicted_q[2*p+1]),
      .rows(minus_rows),
      .neg_row(minus_neg_row),
      .bias(minus_bias)
    );

    assign error_rows[200*p +: 100] = plus_rows;
    assign error_rows[200*p+100 +: 100] = minus_rows;
    assign error_rows[400+40*p +: 20] = plus_neg_row;
    assign error_rows[420+40*p +: 20] = minus_neg_row;
    assign error_bias[2*p] = plus_bias;
    assign error_bias[2*p+1] = minus_bias;
  end

  assign error_rows[480 +: 20] = 20'd0 - error_bias[0] - error_bias[1] - error_bias[2] - error_bias[3];

  bpp_csa_tree #(
    .ROWS(25),
    .WIDTH(20),
    .OUT_ROWS(4)
  ) u_error_tree (
    .rows(error_rows),
    .out_rows(corr_error_rows)
  );

  // CURVATURE PARTIAL PRODUCTS
  // |y^|^2 is taken as (x + s)^2 = x^2 + s (2x + 1), where x is the one's complement magnitude.
  logic [559:0] curvature_rows;
  logic [79:0] corr_curvature_rows;
  logic [79:0] corr_curvature_rows_q;

  for (genvar k = 0; k < 4; k++) begin : g_curvature
    logic        sign;
    logic [9:0]  magnitude;
    logic [119:0] square_rows;

    assign sign = predicted_q[k][10];
    assign magnitude = predicted_q[k][9:0] ^ {10{sign}};

    bpp_square_rows #(
      .WIDTH(10)
    ) u_square (
      .value(magnitude),
      .rows(square_rows)
    );

    assign curvature_rows[140*k +: 120] = square_rows;
    assign curvature_rows[140*k+120 +: 20] = {9'd0, magnitude & {10{sign}}, sign};
  end

  bpp_csa_tree #(
    .ROWS(28),
    .WIDTH(20),
    .OUT_ROWS(4)
  ) u_curvature_tree (
    .rows(curvature_rows),
    .out_rows(corr_curvature_rows)
  );

  // INDEX WEIGHT
  // m = 2n - 255 is odd, |m| = 2k + 1 with k = n[6:0] or its complement, and
  // m^2 = 8 T + 1 with T = k (k + 1) / 2.
  logic [6:0]  index_half;
  logic [55:0] index_square_rows;
  logic [27:0] index_pair;
  logic [27:0] corr_index_pair_q;
  logic [7:0]  corr_index_q;

  assign index_half = derot_index_q[6:0] ^ {7{~derot_index_q[7]}};

  bpp_square_rows #(
    .WIDTH(7)
  ) u_index_square (
    .value(index_half),
    .rows(index_square_rows)
  );

  bpp_csa_tree #(
    .ROWS(5),
    .WIDTH(14),
    .OUT_ROWS(2)
  ) u_index_tree (
    .rows({7'd0, index_half, index_square_rows}),
    .out_rows(index_pair)
  );

  always_ff @(posedge gclk) begin
    corr_error_rows_q <= corr_error_rows;
    corr_curvature_rows_q <= corr_curvature_rows;
    corr_index_pair_q <= index_pair;
    corr_index_q <= derot_index_q;
  end

  // PHASE-ERROR AND CURVATURE SUMS
  logic [39:0] error_pair;
  logic [39:0] curvature_pair;
  logic [13:0] index_product;
  logic [8:0]  index_centred;
  logic [19:0] prod_error_q;
  logic [19:0] prod_curvature_q;
  logic [4:0]  index_neg;
  logic [4:0]  index_one;
  logic [4:0]  index_two;
  logic [6:0]  triangle_neg;
  logic [6:0]  triangle_one;
  logic [6:0]  triangle_two;
  logic [4:0]  prod_index_neg_q;
  logic [4:0]  prod_index_one_q;
  logic [4:0]  prod_index_two_q;
  logic [6:0]  prod_triangle_neg_q;
  logic [6:0]  prod_triangle_one_q;
  logic [6:0]  prod_triangle_two_q;

  bpp_csa_tree #(
    .ROWS(4),
    .WIDTH(20),
    .OUT_ROWS(2)
  ) u_error_final (
    .rows(corr_error_rows_q),
    .out_rows(error_pair)
  );

  bpp_csa_tree #(
    .ROWS(4),
    .WIDTH(20),
    .OUT_ROWS(2)
  ) u_curvature_final (
    .rows(corr_curvature_rows_q),
    .out_rows(curvature_pair)
  );

  assign index_product = corr_index_pair_q[13:0] + corr_index_pair_q[27:14];
  assign index_centred = {~corr_index_q[7], corr_index_q[6:0], 1'b1};

  bpp_booth_encode #(
    .WIDTH(9)
  ) u_index_encode (
    .value(index_centred),
    .neg(index_neg),
    .one(index_one),
    .two(index_two)
  );

  bpp_booth_encode #(
    .WIDTH(14)
  ) u_triangle_encode (
    .value({1'b0, index_product[13:1]}),
    .neg(triangle_neg),
    .one(triangle_one),
    .two(triangle_two)
  );

  always_ff @(posedge gclk) begin
    prod_error_q <= error_pair[19:0] + error_pair[39:20];
    prod_curvature_q <= curvature_pair[19:0] + curvature_pair[39:20];
    prod_index_neg_q <= index_neg;
    prod_index_one_q <= index_one;
    prod_index_two_q <= index_two;
    prod_triangle_neg_q <= triangle_neg;
    prod_triangle_one_q <= triangle_one;
    prod_triangle_two_q <= triangle_two;
  end

  // WEIGHTING PARTIAL PRODUCTS
  // t_e = m e and t_c = m^2 c = 8 T c + c.
  logic [134:0] weight_error_rows;
  logic [26:0]  weight_error_neg_row;
  logic [26:0]  weight_error_bias;
  logic [230:0] triangle_rows;
  logic [32:0]  triangle_neg_row;
  logic [32:0]  triangle_bias;
  logic [35:0]  weight_curvature_constant;
  logic [323:0] weight_curvature_rows;
  logic [53:0]  weight_error_pair;
  logic [71:0]  weight_curvature_pair;
  logic [53:0]  weight_error_q;
  logic [71:0]  weight_curvature_q;

  bpp_booth_rows #(
    .DIGITS(5),
    .MCAND_WIDTH(20),
    .MCAND_SIGNED(1'b1),
    .WIDTH(27)
  ) u_error_weight (
    .neg(prod_index_neg_q),
    .one(prod_index_one_q),
    .two(prod_index_two_q),
    .mcand(prod_error_q),
    .rows(weight_error_rows),
    .neg_row(weight_error_neg_row),
    .bias(weight_error_bias)
  );

  bpp_booth_rows #(
    .DIGITS(7),
    .MCAND_WIDTH(20),
    .MCAND_SIGNED(1'b0),
    .WIDTH(33)
  ) u_curvature_weight (
    .neg(prod_triangle_neg_q),
    .one(prod_triangle_one_q),
    .two(prod_triangle_two_q),
    .mcand(prod_curvature_q),
    .rows(triangle_rows),
    .neg_row(triangle_neg_row),
    .bias(triangle_bias)
  );

  // The constant starts at bit 24, so c itself fits below it.
  assign weight_curvature_constant = (36'd0 - {triangle_bias, 3'd0}) | {16'd0, prod_curvature_q};

  for (genvar r = 0; r < 7; r++) begin : g_triangle_rows
    assign weight_curvature_rows[36*r +: 36] = {triangle_rows[33*r +: 33], 3'd0};
  end
  assign weight_curvature_rows[252 +: 36] = {triangle_neg_row, 3'd0};
  assign weight_curvature_rows[288 +: 36] = weight_curvature_constant;

  bpp_csa_tree #(
    .ROWS(6),
    .WIDTH(27),
    .OUT_ROWS(2)
  ) u_error_weight_tree (
    .rows({(27'd0 - weight_error_bias) | weight_error_neg_row, weight_error_rows}),
    .out_rows(weight_error_pair)
  );

  bpp_csa_tree #(
    .ROWS(9),
    .WIDTH(36),
    .OUT_ROWS(2)
  ) u_curvature_weight_tree (
    .rows(weight_curvature_rows),
    .out_rows(weight_curvature_pair)
  );

  always_ff @(posedge gclk) begin
    weight_error_q <= weight_error_pair;
    weight_curvature_q <= weight_curvature_pair;
  end

  // OUTPUT TERMS
  logic [26:0] term_e_q;
  logic [35:0] term_c_q;
  logic [4:0]  term_freq_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
      term_pass_end_q <= 1'b0;
    end else begin
      term_valid_q <= weight_valid_q & weight_control_q.terms;
      term_pass_end_q <= weight_valid_q & weight_control_q.pass_end;
    end
  end

  always_ff @(posedge gclk) begin
    term_e_q <= weight_error_q[26:0] + weight_error_q[53:27];
    term_c_q <= weight_curvature_q[35:0] + weight_curvature_q[71:36];
    term_freq_q <= weight_control_q.freq;
  end

  assign term_valid = term_valid_q;
  assign term_pass_end = term_pass_end_q;
  assign term_e = term_e_q;
  assign term_c = term_c_q;
  assign term_freq = term_freq_q;

endmodule
