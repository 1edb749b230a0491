// Flush handshake that empties both FIFOs after a reset of either clock domain.
module bpp_cdc_flush (
  // CORE SIDE
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_run,     // core side may move its pointers
  output logic core_clear,   // core side clears its pointers

  // FABRIC SIDE
  input  logic fab_clk,
  input  logic fab_rst_n,
  output logic fab_run,      // fabric side may move its pointers and take words
  output logic fab_clear     // fabric side clears its pointers
);

  typedef enum logic [2:0] {
    SETTLE,
    REQUEST,
    CLEAR,
    RELEASE,
    RUN
  } state_t;

  // HANDSHAKE REGISTERS
  logic req_q;     // core, both sides stop and clear
  logic hold_q;    // core, the core side is not running
  logic ack_q;     // fabric, stopped with its pointers at zero
  logic need_q;    // fabric, reset and not flushed since

  // CORE SIDE
  logic ack_seen;
  logic need_seen;

  bpp_sync #(.WIDTH(2)) u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({ack_q, need_q}),
    .q     ({ack_seen, need_seen})
  );

  state_t     state_q;
  state_t     state_next;
  logic [3:0] count_q;

  // The request rises only after sixteen core cycles without an acknowledge. Any
  // acknowledge of a request that a core reset cut off has arrived by then, as long as
  // the fabric period is under three core periods, so the next one seen is fresh.
  always_comb begin
    state_next = state_q;
    case (state_q)
      SETTLE: begin
        if (!ack_seen && count_q == 4'd15) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack_seen) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (count_q == 4'd2) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!ack_seen) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (need_seen) begin
          state_next = SETTLE;
        end
      end
      default: begin
        state_next = SETTLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q <= SETTLE;
      count_q <= 4'd0;
      req_q <= 1'b0;
      hold_q <= 1'b1;
    end else begin
      state_q <= state_next;
      if (state_next != state_q || (state_q == SETTLE && ack_seen)) begin
        count_q <= 4'd0;
      end else if (count_q != 4'd15) begin
        count_q <= count_q + 4'd1;
      end
      req_q <= state_next == REQUEST || state_next == CLEAR;
      hold_q <= state_next != RUN;
    end
  end

  // The core pointers are cleared two cycles before the request falls, so the fabric
  // side sees them at zero before it sees the request go.
  assign core_run = state_q == RUN;
  assign core_clear = state_q == CLEAR;

  // FABRIC SIDE
  logic req_seen;
  logic hold_seen;
  logic core_live;
  logic req_taken_q;
  logic run_q;

  bpp_sync #(.WIDTH(3)) u_fab_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     ({req_q, hold_q, core_rst_n}),
    .q     ({req_seen, hold_seen, core_live})
  );

  // The pointers are cleared in the first cycle of the request and the acknowledge
  // follows a cycle later, so the core side sees them at zero before the acknowledge.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      req_taken_q <= 1'b0;
      ack_q <= 1'b0;
      need_q <= 1'b1;
      run_q <= 1'b0;
    end else begin
      req_taken_q <= req_seen;
      ack_q <= req_seen && req_taken_q;
      if (req_seen && req_taken_q) begin
        need_q <= 1'b0;
      end
      run_q <= !hold_seen && !req_seen && !ack_q && !need_q;
    end
  end

  // The core reset itself is also watched, to stop the fabric side within three
  // fabric cycles of its assertion. hold_seen stops it here too, a cycle ahead of run_q,
  // for a core reset too short to be sampled.
  assign fab_run = run_q && core_live && !hold_seen;
  assign fab_clear = req_seen;

endmodule
