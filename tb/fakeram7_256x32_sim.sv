// Behavioural fakeram7_256x32 for the Icarus reset simulation, which cannot read the kit model.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  // An unknown enable or address may have written anywhere, so it spoils every word.
  // The reduction XOR finds the unknown bits, since Icarus takes $isunknown as true here.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (^{ce_in, we_in, addr_in}) === 1'bx) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
