// Reset synchronizer that asserts at once and releases after two clock edges.
module bpp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  // These two flops are the only ones with an asynchronous reset, and they stay out of scan.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // The tester drives the domain reset straight from the port.
  assign rst_out_n = scan_mode ? rst_in_n : sync_q;

endmodule
