// Signed 24 x 24 multiplier of the solver, three register stages from operands to product.
module bpp_solver_multiplier (
  input  logic        clk,
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] product
);

  // Sign extension of the Booth rows is folded into one constant row, -sum(2^(24+2i)) mod 2^48.
  localparam logic [47:0] SIGN_ROWS = 48'hAAAAAB000000;

  // BOOTH RECODING
  logic [24:0] recoded;
  logic [24:0] single;
  logic [24:0] double;
  logic [11:0] negative;
  logic [24:0] partial [12];
  logic [47:0] rows [13];

  assign recoded = {multiplier, 1'b0};
  assign single = {multiplicand[23], multiplicand};
  assign double = {multiplicand, 1'b0};

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      logic take_one;
      logic take_two;
      take_one = recoded[2*i+1] ^ recoded[2*i];
      take_two = (recoded[2*i+2] & ~recoded[2*i+1] & ~recoded[2*i]) | (~recoded[2*i+2] & recoded[2*i+1] & recoded[2*i]);
      negative[i] = recoded[2*i+2];
      partial[i] = ({25{take_one}} & single) | ({25{take_two}} & double);
      partial[i] = partial[i] ^ {25{negative[i]}};
    end
  end

  // PARTIAL PRODUCT ROWS
  // The +1 of a negated row sits in a free low bit of the next row.
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      rows[i] = 48'({~partial[i][24], partial[i][23:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2*i-2] = negative[i-1];
      end
    end
    rows[12] = SIGN_ROWS;
    rows[12][22] = negative[11];
  end

  // STAGE 1: 13 ROWS TO 4
  logic [47:0] level1 [9];
  logic [47:0] level2 [6];
  logic [47:0] level3 [4];
  logic [47:0] stage1_q [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[2*i] = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
      level1[2*i+1] = ((rows[3*i] & rows[3*i+1]) | (rows[3*i] & rows[3*i+2]) | (rows[3*i+1] & rows[3*i+2])) << 1;
    end
    level1[8] = rows[12];
    for (int i = 0; i < 3; i++) begin
      level2[2*i] = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      level2[2*i+1] = ((level1[3*i] & level1[3*i+1]) | (level1[3*i] & level1[3*i+2]) | (level1[3*i+1] & level1[3*i+2])) << 1;
    end
    for (int i = 0; i < 2; i++) begin
      level3[2*i] = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
      level3[2*i+1] = ((level2[3*i] & level2[3*i+1]) | (level2[3*i] & level2[3*i+2]) | (level2[3*i+1] & level2[3*i+2])) << 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      stage1_q[i] <= level3[i];
    end
  end

  // STAGE 2: 4 ROWS TO 2
  logic [47:0] level4 [3];
  logic [47:0] level5 [2];
  logic [47:0] stage2_q [2];

  always_comb begin
    level4[0] = stage1_q[0] ^ stage1_q[1] ^ stage1_q[2];
    level4[1] = ((stage1_q[0] & stage1_q[1]) | (stage1_q[0] & stage1_q[2]) | (stage1_q[1] & stage1_q[2])) << 1;
    level4[2] = stage1_q[3];
    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      stage2_q[i] <= level5[i];
    end
  end

  // STAGE 3: CARRY-PROPAGATE ADD
  always_ff @(posedge clk) begin
    product <= stage2_q[0] + stage2_q[1];
  end

endmodule
