// Radix-4 Booth partial products as unsigned rows plus a known bias.
module bpp_booth_rows #(
  parameter int DIGITS = 4,
  parameter int MCAND_WIDTH = 9,
  parameter bit MCAND_SIGNED = 1'b0,
  parameter int WIDTH = 19
) (
  input  logic [DIGITS-1:0]       neg,
  input  logic [DIGITS-1:0]       one,
  input  logic [DIGITS-1:0]       two,
  input  logic [MCAND_WIDTH-1:0]  mcand,
  output logic [DIGITS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]        neg_row,
  output logic [WIDTH-1:0]        bias
);

  // Row i is {~sign, rest} of the digit's signed product, so it exceeds that product by
  // 2^(PRODUCT-1). The rows and neg_row add up to the product plus bias modulo 2^WIDTH, and
  // exactly when WIDTH >= PRODUCT + 2*DIGITS - 1.
  localparam int EXTENDED = MCAND_WIDTH + (MCAND_SIGNED ? 0 : 1);
  localparam int PRODUCT = EXTENDED + 1;

  logic [PRODUCT-1:0] single;
  logic [PRODUCT-1:0] double;

  assign single = {{(PRODUCT-MCAND_WIDTH){MCAND_SIGNED & mcand[MCAND_WIDTH-1]}}, mcand};
  assign double = {single[PRODUCT-2:0], 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [PRODUCT-1:0] selected;
    logic [PRODUCT-1:0] partial;
    logic [WIDTH+2*DIGITS+PRODUCT-1:0] shifted;
    logic [WIDTH+2*DIGITS+PRODUCT-1:0] placed;
    assign selected = ({PRODUCT{one[i]}} & single) | ({PRODUCT{two[i]}} & double);
    assign partial = selected ^ {PRODUCT{neg[i]}};
    assign shifted = {{(WIDTH+2*DIGITS){1'b0}}, ~partial[PRODUCT-1], partial[PRODUCT-2:0]} << (2 * i);
    if (i == 0) begin : g_first
      assign placed = shifted;
    end else begin : g_next
      assign placed = shifted | ({{(WIDTH+2*DIGITS+PRODUCT-1){1'b0}}, neg[i-1]} << (2 * i - 2));
    end
    assign rows[i*WIDTH +: WIDTH] = placed[WIDTH-1:0];
  end

  // The correction of the last digit has no free place in another row.
  logic [WIDTH+2*DIGITS-1:0] last_correction;
  assign last_correction = {{(WIDTH+2*DIGITS-1){1'b0}}, neg[DIGITS-1]} << (2 * (DIGITS - 1));
  assign neg_row = last_correction[WIDTH-1:0];

  function automatic logic [WIDTH-1:0] bias_value();
    logic [WIDTH+2*DIGITS+PRODUCT-1:0] full;
    full = '0;
    for (int i = 0; i < DIGITS; i++) begin
      full[PRODUCT-1+2*i] = 1'b1;
    end
    return full[WIDTH-1:0];
  endfunction

  localparam logic [WIDTH-1:0] BIAS = bias_value();

  assign bias = BIAS;

endmodule
