// Radix-4 Booth recoding of a two's complement multiplier.
module bpp_booth_encode #(
  parameter int WIDTH = 8,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]  value,
  output logic [DIGITS-1:0] neg,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two
);

  logic [WIDTH+2:0]  extended;
  logic [2*DIGITS:0] padded;

  assign extended = {{2{value[WIDTH-1]}}, value, 1'b0};
  assign padded = extended[2*DIGITS:0];

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] bits;
    assign bits = padded[2*i +: 3];
    assign neg[i] = bits[2] & ~(bits[1] & bits[0]);
    assign one[i] = bits[1] ^ bits[0];
    assign two[i] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
  end

endmodule
