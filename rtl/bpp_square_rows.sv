// Partial products of an unsigned square, folded on the diagonal and packed into few rows.
module bpp_square_rows #(
  parameter int WIDTH = 8,
  parameter int ROWS = WIDTH / 2 + 1
) (
  input  logic [WIDTH-1:0]          value,
  output logic [ROWS*2*WIDTH-1:0]   rows
);

  // Row i holds x_i at 2i and x_i x_j at i+j+1 for j > i, so it spans bits 2i to i+WIDTH.
  // Rows i and i+ROWS never overlap and share one output row.
  always_comb begin
    rows = '0;
    for (int i = 0; i < WIDTH; i++) begin
      rows[(i % ROWS) * 2 * WIDTH + 2 * i] = value[i];
      for (int j = i + 1; j < WIDTH; j++) begin
        rows[(i % ROWS) * 2 * WIDTH + i + j + 1] = value[i] & value[j];
      end
    end
  end

endmodule
