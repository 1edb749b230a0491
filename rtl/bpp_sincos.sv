// Registered sine and cosine, as magnitude and sign, from the quarter-wave table.
module bpp_sincos (
  input  logic        clk,
  input  logic [11:0] angle,
  output logic [8:0]  sin_mag,
  output logic        sin_neg,
  output logic [8:0]  cos_mag,
  output logic        cos_neg
);

  // QUADRANT FOLDING
  logic [1:0] quadrant;
  logic [9:0] index;
  logic [9:0] sin_index;
  logic [9:0] cos_index;

  assign quadrant = angle[11:10];
  assign index = angle[9:0];
  assign sin_index = index ^ {10{quadrant[0]}};
  assign cos_index = ~sin_index;

  // TABLES
  logic [8:0] sin_value;
  logic [8:0] cos_value;

  bpp_sincos_rom u_sin_rom (
    .index(sin_index),
    .value(sin_value)
  );

  bpp_sincos_rom u_cos_rom (
    .index(cos_index),
    .value(cos_value)
  );

  // The signs stay apart from the magnitudes, so that the derotator folds them into its
  // Booth digits instead of negating the table values.
  logic [8:0] sin_mag_q;
  logic       sin_neg_q;
  logic [8:0] cos_mag_q;
  logic       cos_neg_q;

  always_ff @(posedge clk) begin
    sin_mag_q <= sin_value;
    sin_neg_q <= quadrant[1];
    cos_mag_q <= cos_value;
    cos_neg_q <= quadrant[1] ^ quadrant[0];
  end

  assign sin_mag = sin_mag_q;
  assign sin_neg = sin_neg_q;
  assign cos_mag = cos_mag_q;
  assign cos_neg = cos_neg_q;

endmodule
