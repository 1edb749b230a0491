// Radix-4 restoring divider of the solver giving 24 quotient bits of numerator * 2^24 / divisor.
module bpp_solver_divider (
  input  logic        clk,
  input  logic        load_divisor,
  input  logic [46:0] divisor,
  input  logic        load,
  input  logic [47:0] numerator,
  output logic [23:0] quotient,
  output logic        overflow
);

  // DIVISOR AND ITS MULTIPLES
  // The triple is ready one cycle after the divisor, so a division may start two cycles after it.
  logic [46:0] divisor_q;
  logic [47:0] triple_q;

  always_ff @(posedge clk) begin
    if (load_divisor) begin
      divisor_q <= divisor;
    end
    triple_q <= {1'b0, divisor_q} + {divisor_q, 1'b0};
  end

  // QUOTIENT DIGIT
  // The remainder stays below the divisor, which is at most 2^46, so four times it fits 48 bits.
  logic [45:0] remainder_q;
  logic [3:0]  count_q;
  logic [47:0] shifted;
  logic [48:0] minus_one;
  logic [48:0] minus_two;
  logic [48:0] minus_three;
  logic [1:0]  digit;
  logic [45:0] remainder_next;

  assign shifted = {remainder_q, 2'b00};
  assign minus_one = {1'b0, shifted} - {2'b00, divisor_q};
  assign minus_two = {1'b0, shifted} - {1'b0, divisor_q, 1'b0};
  assign minus_three = {1'b0, shifted} - {1'b0, triple_q};

  // The borrows are ordered (a borrow against D implies one against 2D and 3D), so the
  // largest fitting multiple is picked by a one-hot select.
  logic take_three;
  logic take_two;
  logic take_one;
  logic take_none;

  assign take_three = !minus_three[48];
  assign take_two = minus_three[48] && !minus_two[48];
  assign take_one = minus_two[48] && !minus_one[48];
  assign take_none = minus_one[48];
  assign digit = {take_three || take_two, take_three || take_one};
  assign remainder_next = ({46{take_three}} & minus_three[45:0])
                        | ({46{take_two}} & minus_two[45:0])
                        | ({46{take_one}} & minus_one[45:0])
                        | ({46{take_none}} & shifted[45:0]);

  // ITERATION
  // A numerator not below the divisor gives a quotient of 2^24 or more, which is flagged and not computed.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder_q <= numerator[45:0];
      overflow <= numerator >= {1'b0, divisor_q};
      count_q <= 4'd12;
    end else if (count_q != 4'd0) begin
      remainder_q <= remainder_next;
      quotient <= {quotient[21:0], digit};
      count_q <= count_q - 4'd1;
    end
  end

endmodule
