// Carry-save adder tree that reduces a stack of addends to OUT_ROWS rows of the same sum.
module bpp_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS*WIDTH-1:0]     rows,
  output logic [OUT_ROWS*WIDTH-1:0] out_rows
);

  // Each level takes groups of three rows through full adders. The sum is kept modulo 2^WIDTH.
  localparam int GROUPS = ROWS / 3;
  localparam int LEFT = ROWS - 3 * GROUPS;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  generate
    if (ROWS <= OUT_ROWS) begin : g_done
      assign out_rows[ROWS*WIDTH-1:0] = rows;
      if (ROWS < OUT_ROWS) begin : g_pad
        assign out_rows[OUT_ROWS*WIDTH-1:ROWS*WIDTH] = '0;
      end
    end else begin : g_level
      logic [NEXT_ROWS*WIDTH-1:0] next_rows;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;
        assign a = rows[3*g*WIDTH +: WIDTH];
        assign b = rows[(3*g+1)*WIDTH +: WIDTH];
        assign c = rows[(3*g+2)*WIDTH +: WIDTH];
        assign majority = (a & b) | (a & c) | (b & c);
        assign next_rows[2*g*WIDTH +: WIDTH] = a ^ b ^ c;
        assign next_rows[(2*g+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      if (LEFT > 0) begin : g_left
        assign next_rows[2*GROUPS*WIDTH +: LEFT*WIDTH] = rows[3*GROUPS*WIDTH +: LEFT*WIDTH];
      end

      bpp_csa_tree #(
        .ROWS(NEXT_ROWS),
        .WIDTH(WIDTH),
        .OUT_ROWS(OUT_ROWS)
      ) u_next (
        .rows(next_rows),
        .out_rows(out_rows)
      );
    end
  endgenerate

endmodule
