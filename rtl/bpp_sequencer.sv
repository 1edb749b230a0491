// Pass sequencer that reads a captured burst into the lanes and runs the solver between passes.
module bpp_sequencer #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                burst_ready,
  input  logic [7:0]          burst_tag,
  input  logic [23:0]         burst_cfo,
  input  logic [23:0]         burst_sco,
  input  logic [2:0]          burst_iters,
  input  logic [39:0]         burst_freq,
  output logic                burst_start,
  output logic                burst_done,
  output logic [7:0]          smem_ce,
  output logic [7:0]          smem_addr,
  input  logic [255:0]        smem_rdata,
  output logic                rmem_ce,
  output logic [7:0]          rmem_addr,
  input  logic [31:0]         rmem_rdata,
  output logic [LANES-1:0]    lane_valid,
  output logic                lane_first,
  output logic                lane_last,
  output logic                lane_pass_end,
  output logic                lane_terms,
  output logic [1:0]          lane_slot,
  output logic [7:0]          lane_index,
  output logic [LANES*24-1:0] lane_w,
  output logic [LANES*5-1:0]  lane_freq,
  output logic [LANES*32-1:0] lane_sample,
  output logic [LANES*4-1:0]  lane_ref,
  input  logic                pass_end,
  output logic                acc_clear,
  input  logic                sums_done,
  output logic                solver_start,
  output logic [23:0]         solver_cfo,
  output logic [23:0]         solver_sco,
  input  logic                solver_done,
  input  logic [23:0]         solver_cfo_new,
  input  logic [23:0]         solver_sco_new,
  input  logic                solver_singular,
  input  logic                solver_saturated,
  output logic                report_start,
  output logic [7:0]          report_tag,
  output logic [1:0]          report_flags,
  output logic [2:0]          report_iters,
  output logic [23:0]         report_cfo,
  output logic [23:0]         report_sco,
  input  logic                report_busy
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;
  localparam logic [1:0] LAST_ROUND = 2'(ROUNDS - 1);
  // Steps of the next round are computed from this sample of the current round on.
  localparam logic [7:0] STEP_AHEAD = 8'd8;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    READ,
    DRAIN,
    SOLVE
  } state_t;

  // BURST REGISTERS
  state_t     state;
  logic [2:0] pass_q;
  logic [2:0] iters_q;
  logic [1:0] round_q;
  logic [7:0] index_q;
  logic [7:0] tag_q;
  logic [1:0] flags_q;
  logic [23:0] cfo_q;
  logic [23:0] sco_q;
  logic [39:0] freq_q;

  assign solver_cfo = cfo_q;
  assign solver_sco = sco_q;
  assign report_tag = tag_q;
  assign report_flags = flags_q;
  assign report_iters = iters_q;
  assign report_cfo = cfo_q;
  assign report_sco = sco_q;

  // STEP JOB
  // One multiplier computes w_k = CFO + f_k * SCO for the lanes of a round, one lane
  // a cycle, into step_next. The round's lanes take step_next with their first sample.
  logic       job_start;
  logic [1:0] job_round;
  logic       job_active;
  logic [1:0] job_lane;
  logic [3:0] job_subcarrier;
  logic [4:0] job_freq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_lane <= 2'd0;
      job_subcarrier <= 4'd0;
    end else if (job_start) begin
      job_active <= 1'b1;
      job_lane <= 2'd0;
      job_subcarrier <= 4'(int'(job_round) * LANES);
    end else if (job_active) begin
      job_lane <= job_lane + 2'd1;
      job_subcarrier <= job_subcarrier + 4'd1;
      if (job_lane == 2'(LANES - 1)) begin
        job_active <= 1'b0;
      end
    end
  end

  // Subcarriers 8 to 11 have no lane work, and their index reads as zero.
  logic [59:0] freq_padded;

  assign freq_padded = {20'd0, freq_q};
  assign job_freq = freq_padded[5*job_subcarrier +: 5];

  // Rows of f * SCO mod 2^24 with CFO, reduced to two in the first stage. The sign bit
  // of f weighs -16, taken as the inverted SCO shifted by four plus 16.
  logic [23:0] rows [7];
  logic [23:0] level1 [5];
  logic [23:0] level2 [4];
  logic [23:0] level3 [3];
  logic [23:0] level4 [2];
  logic [23:0] job_sum_q;
  logic [23:0] job_carry_q;
  logic        job_valid_q;
  logic [1:0]  job_lane_q;
  logic [23:0] step_next [LANES];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rows[i] = {24{job_freq[i]}} & (sco_q << i);
    end
    rows[4] = {24{job_freq[4]}} & (~sco_q << 4);
    rows[5] = cfo_q;
    rows[6] = {19'd0, job_freq[4], 4'd0};
    level1[0] = rows[0] ^ rows[1] ^ rows[2];
    level1[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    level1[2] = rows[3] ^ rows[4] ^ rows[5];
    level1[3] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    level1[4] = rows[6];
    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
    level2[2] = level1[3];
    level2[3] = level1[4];
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];
    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
    end else begin
      job_valid_q <= job_active;
    end
    job_lane_q <= job_lane;
    job_sum_q <= level4[0];
    job_carry_q <= level4[1];
    for (int j = 0; j < LANES; j++) begin
      if (job_valid_q && job_lane_q == 2'(j)) begin
        step_next[j] <= job_sum_q + job_carry_q;
      end
    end
  end

  // PASS CONTROL
  // report_busy rises only in the cycle after report_start, so the start pulse also holds
  // the next burst back. Pass 1 follows pass 0 without a gap, because pass 0 gives no
  // terms and each round of pass 1 uses a matrix that pass 0 stored a round earlier. The
  // sums_done of pass 0 then comes during pass 1 and is ignored.
  logic       begin_burst;
  logic       read_next;
  logic       last_sample;
  logic       last_round;
  logic       last_pass;

  assign begin_burst = state == IDLE && burst_ready && !report_busy && !report_start;
  assign last_sample = index_q == 8'd255;
  assign last_round = round_q == LAST_ROUND;
  assign last_pass = pass_q == iters_q;
  assign read_next = state == READ;

  always_comb begin
    job_start = 1'b0;
    job_round = 2'd0;
    if (begin_burst) begin
      job_start = 1'b1;
    end
    if (state == SOLVE && solver_done && !last_pass) begin
      job_start = 1'b1;
    end
    if (state == READ && index_q == STEP_AHEAD) begin
      job_start = 1'b1;
      job_round = last_round ? 2'd0 : round_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_q <= 3'd0;
      iters_q <= 3'd0;
      round_q <= 2'd0;
      index_q <= 8'd0;
      tag_q <= 8'd0;
      flags_q <= 2'd0;
      cfo_q <= 24'd0;
      sco_q <= 24'd0;
      burst_start <= 1'b0;
      burst_done <= 1'b0;
      acc_clear <= 1'b0;
      solver_start <= 1'b0;
      report_start <= 1'b0;
    end else begin
      burst_start <= 1'b0;
      burst_done <= 1'b0;
      acc_clear <= 1'b0;
      solver_start <= 1'b0;
      report_start <= 1'b0;
      case (state)
        IDLE: begin
          if (begin_burst) begin
            burst_start <= 1'b1;
            tag_q <= burst_tag;
            iters_q <= burst_iters;
            cfo_q <= burst_cfo;
            sco_q <= burst_sco;
            flags_q <= 2'd0;
            pass_q <= 3'd0;
            state <= PREPARE;
          end
        end
        PREPARE: begin
          if (job_active && job_lane == 2'(LANES - 1)) begin
            round_q <= 2'd0;
            index_q <= 8'd0;
            acc_clear <= 1'b1;
            state <= READ;
          end
        end
        READ: begin
          index_q <= index_q + 8'd1;
          if (last_sample) begin
            round_q <= last_round ? 2'd0 : round_q + 2'd1;
            if (last_round) begin
              if (pass_q == 3'd0) begin
                pass_q <= 3'd1;
                acc_clear <= 1'b1;
              end else begin
                state <= DRAIN;
              end
            end
          end
        end
        DRAIN: begin
          if (sums_done) begin
            solver_start <= 1'b1;
            state <= SOLVE;
          end
        end
        default: begin
          if (solver_done) begin
            cfo_q <= solver_cfo_new;
            sco_q <= solver_sco_new;
            flags_q <= flags_q | {solver_saturated, solver_singular};
            if (last_pass) begin
              burst_done <= 1'b1;
              report_start <= 1'b1;
              state <= IDLE;
            end else begin
              pass_q <= pass_q + 3'd1;
              state <= PREPARE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (begin_burst) begin
      freq_q <= burst_freq;
    end
  end

  // MEMORY READS
  // A read requested in cycle t returns registered data in cycle t+2, so the lane
  // controls pass two register stages to meet it.
  logic       hold_valid;
  logic       hold_first;
  logic       hold_last;
  logic       hold_pass_end;
  logic       hold_terms;
  logic [1:0] hold_round;
  logic [7:0] hold_index;
  logic       read_valid;
  logic       read_first;
  logic       read_last;
  logic       read_pass_end;
  logic       read_terms;
  logic [1:0] read_round;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smem_ce <= 8'd0;
      rmem_ce <= 1'b0;
      read_valid <= 1'b0;
      hold_valid <= 1'b0;
      lane_valid <= '0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_pass_end <= 1'b0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        smem_ce[k] <= read_next && round_q == 2'(k / LANES);
      end
      rmem_ce <= read_next;
      read_valid <= read_next;
      hold_valid <= read_valid;
      for (int j = 0; j < LANES; j++) begin
        lane_valid[j] <= hold_valid && int'(hold_round) * LANES + j < 8;
      end
      lane_first <= hold_valid && hold_first;
      lane_last <= hold_valid && hold_last;
      lane_pass_end <= hold_valid && hold_pass_end;
    end
  end

  always_ff @(posedge clk) begin
    smem_addr <= index_q;
    rmem_addr <= index_q;
    read_first <= index_q == 8'd0;
    read_last <= last_sample;
    read_pass_end <= last_sample && last_round;
    read_terms <= pass_q != 3'd0;
    read_round <= round_q;
    hold_first <= read_first;
    hold_last <= read_last;
    hold_pass_end <= read_pass_end;
    hold_terms <= read_terms;
    hold_round <= read_round;
    hold_index <= smem_addr;
    lane_terms <= hold_terms;
    lane_slot <= hold_round;
    lane_index <= hold_index;
    if (hold_valid && hold_first) begin
      for (int j = 0; j < LANES; j++) begin
        lane_w[24*j +: 24] <= step_next[j];
      end
    end
  end

  // LANE DATA
  // Lane j in round r takes subcarrier r * LANES + j, and a lane past subcarrier 7 gets zeros.
  logic [ROUNDS-1:0] slot_select;

  always_comb begin
    for (int r = 0; r < ROUNDS; r++) begin
      slot_select[r] = lane_slot == 2'(r);
    end
  end

  always_comb begin
    lane_sample = '0;
    lane_ref = '0;
    lane_freq = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int r = 0; r < ROUNDS; r++) begin
        if (r * LANES + j < 8) begin
          lane_sample[32*j +: 32] = lane_sample[32*j +: 32] | ({32{slot_select[r]}} & smem_rdata[32*(r*LANES+j) +: 32]);
          lane_ref[4*j +: 4] = lane_ref[4*j +: 4] | ({4{slot_select[r]}} & rmem_rdata[4*(r*LANES+j) +: 4]);
          lane_freq[5*j +: 5] = lane_freq[5*j +: 5] | ({5{slot_select[r]}} & freq_q[5*(r*LANES+j) +: 5]);
        end
      end
    end
  end

endmodule
