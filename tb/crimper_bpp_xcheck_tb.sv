`timescale 1ns/1ps

module crimper_bpp_xcheck_tb;

  // SETTINGS
  parameter int LANES = 3;
  localparam real CORE_PERIOD = 1.0;
  localparam real FAB_PERIOD = 2.0;
  localparam real FAB_PHASE = 0.37;          // keeps the fabric edges off the core edges
  localparam int  IDLE_CYCLES = 400;         // core cycles of idle before a reset
  localparam int  GATE_WINDOW = 50;          // core cycles in which a closed gate must not pulse
  localparam int  FLUSH_LIMIT = 400;         // core cycles for fab_in_ready to return
  localparam int  MAX_REPORTS = 10;
  localparam int  GATES = LANES + 4;

  // PORTS
  // Every input is held at a known value and only the clocks and resets move.
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         chan_valid = 1'b0;
  logic [255:0] chan_data = '0;
  logic         rpt_valid;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         rpt_ready = 1'b1;
  logic         fab_in_valid = 1'b0;
  logic         fab_in_last = 1'b0;
  logic [31:0]  fab_in_data = '0;
  logic         fab_in_ready;
  logic         fab_out_valid;
  logic         fab_out_last;
  logic [31:0]  fab_out_data;
  logic         fab_out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  crimper_bpp #(.LANES(LANES)) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .chan_valid    (chan_valid),
    .chan_data     (chan_data),
    .rpt_valid     (rpt_valid),
    .rpt_last      (rpt_last),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready),
    .fab_in_valid  (fab_in_valid),
    .fab_in_last   (fab_in_last),
    .fab_in_data   (fab_in_data),
    .fab_in_ready  (fab_in_ready),
    .fab_out_valid (fab_out_valid),
    .fab_out_last  (fab_out_last),
    .fab_out_data  (fab_out_data),
    .fab_out_ready (fab_out_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FAB_PHASE);
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // RESULTS
  int    failures = 0;
  string phase = "start";

  task automatic fail(input string text);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("XCHECK ERROR [%0.3f ns, %s] %s", $realtime, phase, text);
    end
  endtask

  task automatic finish();
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d errors", failures);
    end
    $finish;
  endtask

  // OUTPUT CHECK
  // Once both resets have acted, every control output stays known to the end, through
  // the later resets too. Each side is sampled at its own falling edge.
  logic checking = 1'b0;

  function automatic string control_text();
    return $sformatf("rpt_valid %b rpt_last %b fab_in_ready %b fab_out_valid %b fab_out_last %b scan_out %b",
                     rpt_valid, rpt_last, fab_in_ready, fab_out_valid, fab_out_last, scan_out);
  endfunction

  // A reduction XOR is unknown exactly when some bit is X or Z. It stands in for
  // $isunknown, whose result Icarus 13 takes as true in a condition.
  always @(negedge core_clk) begin
    if (checking && (^{rpt_valid, rpt_last, scan_out}) === 1'bx) begin
      fail($sformatf("core control output unknown: %s", control_text()));
    end
  end

  always @(negedge fab_clk) begin
    if (checking && (^{fab_in_ready, fab_out_valid, fab_out_last}) === 1'bx) begin
      fail($sformatf("fabric control output unknown: %s", control_text()));
    end
  end

  // CLOCK GATES
  // Rising edges of each gated clock are counted, so the bench can tell that the gates
  // are closed while idle and open again while the core reset is asserted.
  logic [GATES-1:0] gate_clock;
  int               gate_edges [GATES];
  string            gate_name [GATES];

  assign gate_clock[0] = dut.u_capture.gclk;
  assign gate_clock[1] = dut.u_reduce.gclk;
  assign gate_clock[2] = dut.u_newton.gclk;
  assign gate_clock[3] = dut.u_report.gclk;

  for (genvar j = 0; j < LANES; j++) begin : g_lane_gate
    assign gate_clock[4 + j] = dut.g_lane[j].u_lane.gclk;
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate_count
    always @(posedge gate_clock[g]) begin
      gate_edges[g]++;
    end
  end

  initial begin
    gate_name[0] = "u_capture";
    gate_name[1] = "u_reduce";
    gate_name[2] = "u_newton";
    gate_name[3] = "u_report";
    for (int j = 0; j < LANES; j++) begin
      gate_name[4 + j] = $sformatf("g_lane[%0d].u_lane", j);
    end
    for (int g = 0; g < GATES; g++) begin
      gate_edges[g] = 0;
    end
  end

  task automatic clear_gate_edges();
    for (int g = 0; g < GATES; g++) begin
      gate_edges[g] = 0;
    end
  endtask

  task automatic expect_gates_closed();
    int closed;
    closed = 0;
    clear_gate_edges();
    repeat (GATE_WINDOW) @(posedge core_clk);
    for (int g = 0; g < GATES; g++) begin
      if (gate_edges[g] != 0) begin
        fail($sformatf("clock gate of %s gave %0d edges in %0d idle cycles", gate_name[g], gate_edges[g], GATE_WINDOW));
      end else begin
        closed++;
      end
    end
    $display("XCHECK %0d of %0d clock gates closed %s", closed, GATES, phase);
  endtask

  task automatic expect_gates_pulsed();
    int opened;
    opened = 0;
    for (int g = 0; g < GATES; g++) begin
      if (gate_edges[g] == 0) begin
        fail($sformatf("clock gate of %s stayed closed through the core reset", gate_name[g]));
      end else begin
        opened++;
      end
    end
    $display("XCHECK %0d of %0d clock gates opened in the core reset", opened, GATES);
  endtask

  // WAITING
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic expect_input_ready();
    int cycles;
    cycles = 0;
    while (fab_in_ready !== 1'b1 && cycles < FLUSH_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (fab_in_ready !== 1'b1) begin
      fail($sformatf("fab_in_ready did not return within %0d core cycles of the reset", FLUSH_LIMIT));
    end else begin
      $display("XCHECK fab_in_ready high %0d core cycles %s", cycles, phase);
    end
  endtask

  // SEQUENCE
  initial begin
    real watchdog_ns;
    watchdog_ns = 50000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("XCHECK ERROR [%0.3f ns, %s] watchdog: the simulation did not reach its end", $realtime, phase);
    failures++;
    finish();
  end

  initial begin
    if (dut.LANES != LANES) begin
      fail($sformatf("the design has %0d lanes, the bench %0d", dut.LANES, LANES));
      finish();
    end
    $display("XCHECK lanes %0d", LANES);

    // both resets from time zero
    phase = "power-up reset";
    fab_cycles(8);
    core_cycles(4);
    checking = 1'b1;
    fab_cycles(8);

    #(0.3) fab_rst_n = 1'b1;
    core_cycles(3);
    #(0.1) core_rst_n = 1'b1;
    phase = "after power-up reset";
    expect_input_ready();
    core_cycles(IDLE_CYCLES);

    // core reset while idle
    phase = "idle before core reset";
    expect_gates_closed();
    phase = "core reset while idle";
    @(posedge core_clk);
    clear_gate_edges();
    #(0.1) core_rst_n = 1'b0;
    core_cycles(12);
    expect_gates_pulsed();
    #(0.1) core_rst_n = 1'b1;
    phase = "after core reset";
    expect_input_ready();
    core_cycles(IDLE_CYCLES);

    // fabric reset while idle
    phase = "idle before fabric reset";
    expect_gates_closed();
    phase = "fabric reset while idle";
    @(posedge fab_clk);
    #(0.2) fab_rst_n = 1'b0;
    fab_cycles(8);
    #(0.2) fab_rst_n = 1'b1;
    phase = "after fabric reset";
    expect_input_ready();
    core_cycles(IDLE_CYCLES);
    expect_gates_closed();

    finish();
  end

endmodule
