// Shift-mode testbench that drives the scan inputs from a file and records the scan outputs.
`timescale 1ns/1ps

module crimper_bpp_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD = 10.0;

  logic              core_clk = 1'b0;
  logic              fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  int                cycles;
  string             stimulus_file;
  string             response_file;
  int                response;

  crimper_bpp dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .chan_valid    (1'b0),
    .chan_data     ('0),
    .rpt_valid     (),
    .rpt_last      (),
    .rpt_data      (),
    .rpt_ready     (1'b0),
    .fab_in_valid  (1'b0),
    .fab_in_last   (1'b0),
    .fab_in_data   ('0),
    .fab_in_ready  (),
    .fab_out_valid (),
    .fab_out_last  (),
    .fab_out_data  (),
    .fab_out_ready (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Both clocks shift in phase at the shift-mode period.
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) fab_clk = ~fab_clk;

  // SHIFT
  // Each cycle drives scan_in at the falling edge and samples scan_out just
  // before the rising edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file) || cycles > MAX_CYCLES) begin
      $display("SCAN SIM ERROR plusargs +cycles, +stimulus and +response are needed");
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("SCAN SIM ERROR cannot write %s", response_file);
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD * 0.4);
      $fwrite(response, "%b\n", scan_out);
      #(PERIOD * 0.6);
    end
    $fclose(response);
    $display("SCAN SIM DONE %0d cycles", cycles);
    $finish;
  end

endmodule
