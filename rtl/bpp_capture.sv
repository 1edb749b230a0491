// Capture of the granted burst from the channelizer bus into the sample memories.
module bpp_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CHANNELIZER
  input  logic         chan_valid,
  input  logic [255:0] chan_data,

  // GRANTS AND CONFIG
  input  logic         grant_valid,
  input  logic [7:0]   grant_tag,
  input  logic [31:0]  grant_start,
  input  logic [23:0]  grant_cfo,
  input  logic [23:0]  grant_sco,
  input  logic [2:0]   cfg_iters,
  input  logic [39:0]  cfg_freq,
  output logic         grant_result,
  output logic [2:0]   grant_code,     // 0 accepted, 1 busy, 2 late, 3 early
  output logic         overrun,
  output logic [7:0]   overrun_tag,
  output logic         grant_armed,
  output logic [31:0]  timebase,

  // SAMPLE MEMORIES
  output logic         smem_we,
  output logic [7:0]   smem_addr,
  output logic [255:0] smem_wdata,

  // SEQUENCER
  input  logic         burst_start,
  input  logic         burst_done,
  output logic         burst_ready,
  output logic [7:0]   burst_tag,
  output logic [23:0]  burst_cfo,
  output logic [23:0]  burst_sco,
  output logic [2:0]   burst_iters,
  output logic [39:0]  burst_freq,
  output logic         mem_busy
);

  // STATE
  logic        valid_q;        // channelizer word in data_q
  logic [31:0] timebase_q;     // valid words since the end of the core reset
  logic        armed_q;
  logic [24:0] remain_q;       // valid words before the start time
  logic        remain_zero_q;
  logic [7:0]  slot_tag_q;
  logic [23:0] slot_cfo_q;
  logic [23:0] slot_sco_q;
  logic        capture_q;      // words 1 to 255 of a burst still to come
  logic [7:0]  count_q;        // sample index of the next write
  logic        busy_q;         // the memories hold a burst before its last update

  // WRITE PATH CLOCK GATE
  // The bus register runs only while a grant is decided, armed or capturing.
  logic gate_enable;
  logic gclk;

  assign gate_enable = !rst_n || grant_valid || armed_q || capture_q;

  bpp_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  logic [255:0] data_q;

  always_ff @(posedge gclk) begin
    data_q <= chan_data;
  end

  // GRANT DECISION
  // The distance D = start - timebase is taken against the timebase of this cycle. The
  // grant is then counted down in valid words, so sample 0 is exactly the word whose
  // timebase equals the start time.
  logic [31:0] distance;
  logic        late;
  logic        early;
  logic [2:0]  code;
  logic [24:0] remain_armed;

  assign distance = grant_start - timebase_q;
  assign late = distance[31] || distance == 32'd0;
  assign early = !distance[31] && ((|distance[30:25]) || (distance[24] && (|distance[23:0])));
  // start - timebase - valid_q as one sum, with the decrement folded into the carry-in
  assign remain_armed = grant_start[24:0] + ~timebase_q[24:0] + {24'd0, !valid_q};

  always_comb begin
    if (armed_q) begin
      code = 3'd1;
    end else if (late) begin
      code = 3'd2;
    end else if (early) begin
      code = 3'd3;
    end else begin
      code = 3'd0;
    end
  end

  // START AND WRITES
  logic fire;
  logic begin_burst;

  assign fire = armed_q && valid_q && remain_zero_q;
  assign begin_burst = fire && !busy_q;

  assign smem_we = begin_burst || (capture_q && valid_q);
  assign smem_addr = count_q;
  assign smem_wdata = data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      timebase_q <= 32'd0;
      armed_q <= 1'b0;
      remain_q <= 25'd0;
      remain_zero_q <= 1'b0;
      capture_q <= 1'b0;
      count_q <= 8'd0;
      busy_q <= 1'b0;
      burst_ready <= 1'b0;
      grant_result <= 1'b0;
      grant_code <= 3'd0;
      overrun <= 1'b0;
    end else begin
      valid_q <= chan_valid;
      timebase_q <= timebase_q + {31'd0, valid_q};
      grant_result <= grant_valid;
      overrun <= fire && busy_q;

      // grant slot
      if (grant_valid) begin
        grant_code <= code;
      end
      if (grant_valid && code == 3'd0) begin
        armed_q <= 1'b1;
        remain_q <= remain_armed;
        remain_zero_q <= remain_armed == 25'd0;
      end else if (fire) begin
        armed_q <= 1'b0;
      end else if (armed_q && valid_q && !remain_zero_q) begin
        remain_q <= remain_q - 25'd1;
        remain_zero_q <= remain_q == 25'd1;
      end

      // write counter
      if (smem_we) begin
        count_q <= count_q + 8'd1;
      end
      if (begin_burst) begin
        capture_q <= 1'b1;
        busy_q <= 1'b1;
      end else begin
        if (capture_q && valid_q && count_q == 8'd255) begin
          capture_q <= 1'b0;
          burst_ready <= 1'b1;
        end
        if (burst_done) begin
          busy_q <= 1'b0;
        end
      end
      if (burst_start) begin
        burst_ready <= 1'b0;
      end
    end
  end

  // SLOT AND BURST RECORDS
  // The burst keeps its own copy of the grant and of CONFIG, since the slot may be
  // armed again while the burst waits for its passes.
  always_ff @(posedge clk) begin
    if (grant_valid && code == 3'd0) begin
      slot_tag_q <= grant_tag;
      slot_cfo_q <= grant_cfo;
      slot_sco_q <= grant_sco;
    end
    if (fire) begin
      overrun_tag <= slot_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_tag <= 8'd0;
      burst_cfo <= 24'd0;
      burst_sco <= 24'd0;
      burst_iters <= 3'd3;
      burst_freq <= 40'd0;
    end else if (begin_burst) begin
      burst_tag <= slot_tag_q;
      burst_cfo <= slot_cfo_q;
      burst_sco <= slot_sco_q;
      burst_iters <= cfg_iters;
      burst_freq <= cfg_freq;
    end
  end

  assign grant_armed = armed_q;
  assign timebase = timebase_q;
  assign mem_busy = busy_q;

endmodule
