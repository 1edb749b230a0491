// Single-port 256x32 memory with its read data registered in the cycle after the read.
module bpp_sram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_rdata;
  logic        read_q;
  logic [31:0] rdata_q;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // The macro output is undefined after a cycle without a read, so it is sampled only
  // in the cycle that follows one.
  always_ff @(posedge clk) begin
    read_q <= ce && !we;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule
