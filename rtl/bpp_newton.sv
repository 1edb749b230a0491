// Newton solver that updates the carrier and sampling-clock offsets from the five pass sums.
module bpp_newton (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [39:0] g_f,
  input  logic [39:0] g_s,
  input  logic [52:0] h_ff,
  input  logic [52:0] h_fs,
  input  logic [52:0] h_ss,
  input  logic [23:0] cfo_in,
  input  logic [23:0] sco_in,
  output logic        done,
  output logic [23:0] cfo_out,
  output logic [23:0] sco_out,
  output logic        singular,
  output logic        saturated
);

  localparam logic [23:0] STEP_SCALE = 24'd5340354;

  // Schedule in cycles after start. The multiplier takes operands one cycle after they
  // are chosen and returns the product three cycles later.
  localparam logic [5:0] SHIFT_A = 6'd2;
  localparam logic [5:0] SHIFT_D = 6'd3;
  localparam logic [5:0] SHIFT_B = 6'd4;
  localparam logic [5:0] SHIFT_G = 6'd5;
  localparam logic [5:0] SHIFT_H = 6'd6;
  localparam logic [5:0] MEASURE_AD = 6'd4;
  localparam logic [5:0] MEASURE_B = 6'd5;
  localparam logic [5:0] MEASURE_THRESHOLD = 6'd6;
  localparam logic [5:0] ISSUE_AD = 6'd4;
  localparam logic [5:0] ISSUE_BB = 6'd5;
  localparam logic [5:0] ISSUE_DG = 6'd6;
  localparam logic [5:0] ISSUE_BH = 6'd7;
  localparam logic [5:0] ISSUE_DG_AGAIN = 6'd8;
  localparam logic [5:0] ISSUE_AH = 6'd9;
  localparam logic [5:0] ISSUE_BG = 6'd10;
  localparam logic [5:0] ISSUE_AH_AGAIN = 6'd11;
  localparam logic [5:0] TAKE_DET = 6'd10;
  localparam logic [5:0] TAKE_NF = 6'd12;
  localparam logic [5:0] TAKE_NF_NEGATED = 6'd13;
  localparam logic [5:0] DIVIDE_F = 6'd14;
  localparam logic [5:0] TAKE_NS = 6'd15;
  localparam logic [5:0] TAKE_NS_NEGATED = 6'd16;
  localparam logic [5:0] ISSUE_QF = 6'd27;
  localparam logic [5:0] DIVIDE_S = 6'd27;
  localparam logic [5:0] UPDATE_F = 6'd31;
  localparam logic [5:0] CLAMP_F = 6'd32;
  localparam logic [5:0] ISSUE_QS = 6'd40;
  localparam logic [5:0] UPDATE_S = 6'd44;
  localparam logic [5:0] CLAMP_S = 6'd45;

  // CLOCK GATE
  logic busy;
  logic gate_enable;
  logic gclk;

  assign gate_enable = !rst_n || start || busy;

  bpp_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // SCHEDULE
  logic [5:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
      done <= 1'b0;
    end else begin
      done <= busy && step == CLAMP_S;
      if (start) begin
        busy <= 1'b1;
        step <= 6'd1;
      end else if (busy) begin
        step <= step + 6'd1;
        if (step == CLAMP_S) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // SHARED EXPONENT
  // Bit i of spread is set when some sum differs between bits i+24 and i+23, so it
  // needs i+1 more bits than a mantissa holds.
  logic [52:0] g_f_wide;
  logic [52:0] g_s_wide;
  logic [28:0] spread;
  logic [28:0] spread_q;
  logic [4:0]  exponent;
  logic [4:0]  exponent_q;

  assign g_f_wide = {{13{g_f[39]}}, g_f};
  assign g_s_wide = {{13{g_s[39]}}, g_s};
  assign spread = (h_ff[52:24] ^ h_ff[51:23]) | (h_fs[52:24] ^ h_fs[51:23]) | (h_ss[52:24] ^ h_ss[51:23])
                | (g_f_wide[52:24] ^ g_f_wide[51:23]) | (g_s_wide[52:24] ^ g_s_wide[51:23]);

  always_comb begin
    exponent = 5'd0;
    for (int i = 0; i < 29; i++) begin
      if (spread_q[i]) begin
        exponent = 5'(i + 1);
      end
    end
  end

  always_ff @(posedge gclk) begin
    spread_q <= spread;
    exponent_q <= exponent;
  end

  // MANTISSAS
  // One shifter serves the five sums in turn, which stay unchanged from start to done.
  logic signed [52:0] shift_source;
  logic [23:0] mantissa_next;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_d;
  logic [23:0] mantissa_g;
  logic [23:0] mantissa_h;

  always_comb begin
    shift_source = ({53{step == SHIFT_A}} & h_ff)
                 | ({53{step == SHIFT_D}} & h_ss)
                 | ({53{step == SHIFT_B}} & h_fs)
                 | ({53{step == SHIFT_G}} & g_f_wide)
                 | ({53{step == SHIFT_H}} & g_s_wide);
  end

  assign mantissa_next = 24'(shift_source >>> exponent_q);

  always_ff @(posedge gclk) begin
    if (step == SHIFT_A) begin
      mantissa_a <= mantissa_next;
    end
    if (step == SHIFT_D) begin
      mantissa_d <= mantissa_next;
    end
    if (step == SHIFT_B) begin
      mantissa_b <= mantissa_next;
    end
    if (step == SHIFT_G) begin
      mantissa_g <= mantissa_next;
    end
    if (step == SHIFT_H) begin
      mantissa_h <= mantissa_next;
    end
  end

  // SINGULAR THRESHOLD
  // Flooring the mantissas can leave up to a + d + 2|b| in det, so det must exceed that.
  logic [24:0] sum_ad_q;
  logic [23:0] magnitude_b_q;
  logic [26:0] threshold_q;

  always_ff @(posedge gclk) begin
    if (step == MEASURE_AD) begin
      sum_ad_q <= {mantissa_a[23], mantissa_a} + {mantissa_d[23], mantissa_d};
    end
    if (step == MEASURE_B) begin
      magnitude_b_q <= mantissa_b[23] ? -mantissa_b : mantissa_b;
    end
    if (step == MEASURE_THRESHOLD) begin
      threshold_q <= {{2{sum_ad_q[24]}}, sum_ad_q} + {2'b00, magnitude_b_q, 1'b0};
    end
  end

  // MULTIPLIER OPERANDS
  logic [23:0] operand_x;
  logic [23:0] operand_y;
  logic [23:0] quotient_clamped;
  logic [47:0] product;

  logic take_a;
  logic take_b;
  logic take_d;
  logic take_quotient;
  logic times_b;
  logic times_d;
  logic times_g;
  logic times_h;
  logic issue;

  assign take_a = step == ISSUE_AD || step == ISSUE_AH || step == ISSUE_AH_AGAIN;
  assign take_b = step == ISSUE_BB || step == ISSUE_BH || step == ISSUE_BG;
  assign take_d = step == ISSUE_DG || step == ISSUE_DG_AGAIN;
  assign take_quotient = step == ISSUE_QF || step == ISSUE_QS;
  assign times_b = step == ISSUE_BB;
  assign times_d = step == ISSUE_AD;
  assign times_g = step == ISSUE_DG || step == ISSUE_DG_AGAIN || step == ISSUE_BG;
  assign times_h = step == ISSUE_BH || step == ISSUE_AH || step == ISSUE_AH_AGAIN;
  assign issue = take_a || take_b || take_d || take_quotient;

  always_ff @(posedge gclk) begin
    if (issue) begin
      operand_x <= ({24{take_a}} & mantissa_a)
                 | ({24{take_b}} & mantissa_b)
                 | ({24{take_d}} & mantissa_d)
                 | ({24{take_quotient}} & quotient_clamped);
      operand_y <= ({24{times_b}} & mantissa_b)
                 | ({24{times_d}} & mantissa_d)
                 | ({24{times_g}} & mantissa_g)
                 | ({24{times_h}} & mantissa_h)
                 | ({24{take_quotient}} & STEP_SCALE);
    end
  end

  bpp_solver_multiplier u_multiplier (
    .clk          (gclk),
    .multiplicand (operand_x),
    .multiplier   (operand_y),
    .product      (product)
  );

  // PRODUCT DIFFERENCES
  // Each difference is that of two successive products. The order ad, bb, dg, bh, dg, ah,
  // bg, ah gives det, then n_f and -n_f, then n_s and -n_s, so the divider takes
  // whichever of each pair is not negative and no negation is needed.
  logic [47:0] product_q;
  logic [48:0] difference_q;
  logic [47:0] magnitude_q;
  logic        negative_f_q;
  logic        negative_s_q;
  logic        singular_q;

  always_ff @(posedge gclk) begin
    product_q <= product;
    difference_q <= {product_q[47], product_q} - {product[47], product};
    if (step == TAKE_DET) begin
      singular_q <= signed'(difference_q) <= signed'({{22{threshold_q[26]}}, threshold_q});
    end
    if (step == TAKE_NF) begin
      negative_f_q <= difference_q[48];
    end
    if (step == TAKE_NS) begin
      negative_s_q <= difference_q[48];
    end
    if (((step == TAKE_NF || step == TAKE_NS) && !difference_q[48])
        || (step == TAKE_NF_NEGATED && negative_f_q)
        || (step == TAKE_NS_NEGATED && negative_s_q)) begin
      magnitude_q <= difference_q[47:0];
    end
  end

  // QUOTIENTS
  logic [23:0] quotient;
  logic        overflow;
  logic        negative;

  bpp_solver_divider u_divider (
    .clk          (gclk),
    .load_divisor (step == TAKE_DET),
    .divisor      (difference_q[46:0]),
    .load         (step == DIVIDE_F || step == DIVIDE_S),
    .numerator    (magnitude_q),
    .quotient     (quotient),
    .overflow     (overflow)
  );

  assign negative = (step == ISSUE_QF) ? negative_f_q : negative_s_q;

  always_comb begin
    if (overflow || quotient[23]) begin
      quotient_clamped = negative ? 24'h800000 : 24'h7fffff;
    end else begin
      quotient_clamped = negative ? -quotient : quotient;
    end
  end

  // OFFSET UPDATE
  // The step is (q * K + 2^23) >> 24, so bit 23 of the product is its carry-in. It enters
  // as the low bit of one operand against a 1 in the other, which keeps one adder. The
  // sum is registered before the clamp.
  logic        select_sco_q;
  logic [23:0] offset;
  logic [25:0] offset_total;
  logic [24:0] offset_sum_q;
  logic [23:0] offset_clamped;
  logic        offset_clamp;
  logic        saturated_f_q;

  always_ff @(posedge gclk) begin
    select_sco_q <= step >= UPDATE_F;
  end

  assign offset = select_sco_q ? sco_in : cfo_in;

  assign offset_total = {offset[23], offset, 1'b1} + {product[47], product[47:24], product[23]};

  always_ff @(posedge gclk) begin
    if (step == UPDATE_F || step == UPDATE_S) begin
      offset_sum_q <= offset_total[25:1];
    end
  end

  assign offset_clamp = offset_sum_q[24] != offset_sum_q[23];

  always_comb begin
    if (offset_clamp) begin
      offset_clamped = offset_sum_q[24] ? 24'h800000 : 24'h7fffff;
    end else begin
      offset_clamped = offset_sum_q[23:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cfo_out <= 24'd0;
      sco_out <= 24'd0;
      singular <= 1'b0;
      saturated <= 1'b0;
      saturated_f_q <= 1'b0;
    end else begin
      if (step == CLAMP_F) begin
        cfo_out <= singular_q ? cfo_in : offset_clamped;
        saturated_f_q <= offset_clamp && !singular_q;
      end
      if (step == CLAMP_S) begin
        sco_out <= singular_q ? sco_in : offset_clamped;
        singular <= singular_q;
        saturated <= (saturated_f_q || offset_clamp) && !singular_q;
      end
    end
  end

endmodule
