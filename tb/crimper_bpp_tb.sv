module crimper_bpp_tb;

  // SETTINGS
  localparam int LANES_DEFAULT = 3;       // the +lanes plusarg overrides it for the four-lane build
  localparam int BEATS         = 13;
  localparam int MAX_SETS      = 32;
  localparam int MAX_REFS      = 8;
  localparam int MAX_CASES     = 48;
  localparam int NUM_CASES     = 38;
  localparam int NUM_SETS      = 26;
  localparam int NUM_REFS      = 7;
  localparam int TB_SLACK      = 4;       // words the timebase may lag the bus by
  localparam int ORDER_WINDOW  = 100;     // cycles within which two messages may swap
  localparam int MAX_ERRORS    = 25;
  localparam int NUM_WINDOWS   = 8;

  // message classes
  localparam int REQUIRED = 0;
  localparam int MAY_DROP = 1;            // dropped for lack of room or in a reset, and counted
  localparam int MAY_LOSE = 2;            // flushed with a FIFO, and not counted

  // burst states
  localparam int ST_IDLE      = 0;
  localparam int ST_ARMED     = 1;
  localparam int ST_CAPTURED  = 2;
  localparam int ST_REPORTED  = 3;
  localparam int ST_CANCELLED = 4;

  // grant outcomes
  localparam int OUT_CAPTURE = 0;
  localparam int OUT_OVERRUN = 1;
  localparam int OUT_BUSY    = 2;
  localparam int OUT_LATE    = 3;
  localparam int OUT_EARLY   = 4;
  localparam int OUT_ARMED   = 5;         // accepted, then cleared by a core reset
  localparam int OUT_QUIET   = 6;         // the caller sets what it expects

  // error codes
  localparam int E_BUSY    = 1;
  localparam int E_LATE    = 2;
  localparam int E_EARLY   = 3;
  localparam int E_OVERRUN = 4;
  localparam int E_TYPE    = 5;
  localparam int E_LENGTH  = 6;
  localparam int E_RANGE   = 7;

  // ready and valid patterns
  localparam int MODE_HIGH   = 0;
  localparam int MODE_LOW    = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_STALL  = 3;         // report only: ready falls after a number of beats
  localparam int MODE_DELAY  = 4;         // report only: ready is held low for a number of cycles at beat 0
  localparam int CHAN_CONTINUOUS = 0;
  localparam int CHAN_GAPS       = 1;
  localparam int CHAN_HOLD       = 2;

  // CASES
  // The numbering is shared with tests/gen_cases.py.
  localparam int C_WL0       = 0;         // to 4: workload
  localparam int C_CF_N1_A   = 5;
  localparam int C_CF_N1_B   = 6;
  localparam int C_CF_N5_A   = 7;
  localparam int C_CF_N5_B   = 8;
  localparam int C_CF_DEF    = 9;
  localparam int C_BP0       = 10;        // to 12: backpressure
  localparam int C_N2_0      = 13;        // N = 2, second frequency set
  localparam int C_D0        = 14;        // reset values of CONFIG
  localparam int C_D1        = 15;
  localparam int C_D2        = 16;
  localparam int C_D3        = 17;
  localparam int C_D4        = 18;
  localparam int C_N1_0      = 19;        // to 22: N = 1, third frequency set
  localparam int C_RL_ALT    = 23;
  localparam int C_RL_MAIN0  = 24;
  localparam int C_RL_MAIN1  = 25;
  localparam int C_RL_ALT2   = 26;
  localparam int C_RL_MERGED = 27;
  localparam int C_FS_WORST  = 28;
  localparam int C_FS_MIN    = 29;
  localparam int C_SINGULAR  = 30;
  localparam int C_FS_CONST  = 31;
  localparam int C_SATURATE  = 32;
  localparam int C_SAT_NEG   = 33;
  localparam int C_Q_CLAMP   = 34;        // N = 3, nearly one frequency index
  localparam int C_NEAR_SING = 35;
  localparam int C_WEAK      = 36;        // weak bursts with small sums
  localparam int C_WEAK_A    = 37;

  // REFERENCE SETS
  localparam int R_MAIN   = 0;
  localparam int R_ALT    = 1;
  localparam int R_ALT2   = 2;
  localparam int R_SRC    = 3;
  localparam int R_WORST  = 5;
  localparam int R_CONST  = 6;

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         chan_valid = 1'b0;
  logic [255:0] chan_data = '0;
  logic         rpt_valid;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         rpt_ready = 1'b0;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         fab_in_valid = 1'b0;
  logic         fab_in_last = 1'b0;
  logic [31:0]  fab_in_data = '0;
  logic         fab_in_ready;
  logic         fab_out_valid;
  logic         fab_out_last;
  logic [31:0]  fab_out_data;
  logic         fab_out_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  crimper_bpp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .chan_valid    (chan_valid),
    .chan_data     (chan_data),
    .rpt_valid     (rpt_valid),
    .rpt_last      (rpt_last),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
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

  // RUN STATE
  real    core_period_ns = 1.0;
  real    fab_period_ns = 2.0;
  real    fab_phase_ns = 0.37;            // keeps the fabric edges off the core edges
  string  test_name = "workload";
  int     lanes = LANES_DEFAULT;
  int     errors = 0;
  int     check_count = 0;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  longint fab_pos_count = 0;
  event   core_tick;
  event   fab_tick;
  event   message_start;
  event   message_done;
  logic [31:0] rng_core = 32'h1234_5671;
  logic [31:0] rng_fab = 32'h7654_3219;

  // CASE DATA
  logic [255:0] sample_mem [0:MAX_SETS*256-1];
  logic [31:0]  ref_mem [0:MAX_REFS*256-1];
  logic [127:0] case_mem [0:MAX_CASES];
  logic [63:0]  expect_mem [0:MAX_CASES*BEATS-1];

  // CORE SIDE STATE
  int     chan_mode = CHAN_CONTINUOUS;
  logic   chan_garbage = 1'b0;            // drive valid words during a core reset and its release
  int     chan_quiet = 0;
  longint tb_count = 0;                   // valid words since the end of the core reset
  int     tb_epoch = 0;
  logic   core_rst_hit = 1'b0;
  logic   core_in_reset = 1'b0;
  logic   core_seen_release = 1'b0;
  longint core_release_cycle = 0;
  longint core_pos_count = 0;
  longint core_rst_fall_pos = 2;          // the reset at time zero has no falling edge
  longint core_rst_fab_pos = 0;

  logic   core_reset_event = 1'b0;        // a core reset since the previous falling edge
  logic   rpt_held = 1'b0;
  logic   rpt_held_last = 1'b0;
  logic [63:0] rpt_held_data = '0;

  int     rpt_mode = MODE_HIGH;
  int     rpt_stall_after = 0;
  int     rpt_delay_left = 0;
  int     rpt_beat = 0;
  int     rpt_cur = -1;
  longint rpt_beats_total = 0;

  longint win_start [NUM_WINDOWS];
  int     win_set [NUM_WINDOWS];
  int     win_tag [NUM_WINDOWS];
  int     win_kind [NUM_WINDOWS];         // 0 free, 1 capture, 2 overrun

  int     tag_state [256];
  int     tag_case [256];
  longint tag_last_cycle [256];
  longint tag_cycles [256];
  logic   measure = 1'b0;
  longint worst_cycles = 0;
  int     measured = 0;

  // FABRIC SIDE STATE
  logic [32:0] fabq [$];                  // last flag and word
  logic   fab_presenting = 1'b0;
  logic   fab_in_mid = 1'b0;
  logic   fab_in_gaps = 1'b0;
  longint fab_in_words = 0;
  logic   fab_rst_hit = 1'b0;
  logic   fab_in_reset = 1'b0;
  logic   fab_seen_release = 1'b0;
  longint fab_rst_fall_pos = 2;
  longint fab_flush_until = 0;            // core cycle until which a message may still meet a flush
  logic   fab_in_ready_low_seen = 1'b0;
  logic   stamp_pops = 1'b0;
  longint pop_tb [$];                     // timebase at each input word taken while stamp_pops is set

  // timed GRANT, whose start word is written as it goes out
  int     timed_state = 0;                // 0 none, 1 waiting, 2 start placed, 3 last word taken
  longint timed_index = 0;                // input word number of its header
  int     timed_tag = 0;
  int     timed_case = 0;
  int     timed_ahead = 0;
  longint timed_start = 0;
  longint timed_accept = 0;

  logic   fab_reset_event = 1'b0;
  logic   out_held = 1'b0;
  logic   out_held_last = 1'b0;
  logic [31:0] out_held_data = '0;

  int     fab_out_mode = MODE_HIGH;
  logic [31:0] out_words [$];
  logic [31:0] received [$];              // first word of every message taken
  longint messages_received = 0;
  longint errors_received = 0;
  logic   out_drop_ok = 1'b0;

  typedef struct packed {
    logic [3:0]  kind;
    logic [31:0] word;
    logic [31:0] other;                   // a second allowed word, or zero
    logic [63:0] tb_lo;
    logic [15:0] epoch;
    logic [1:0]  cls;
    logic [63:0] cycle;
  } message_t;

  message_t exp_q [$];
  int       drops_lo = 0;
  int       drops_hi = 0;

  // REPORTING
  function automatic void verdict();
    $display("checks %0d, report beats %0d, messages %0d, fabric words in %0d, errors %0d",
             check_count, rpt_beats_total, messages_received, fab_in_words, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%0.3f ns, core cycle %0d] %s", $realtime, core_cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      verdict();
      $finish;
    end
  endfunction

  function automatic void info(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // CASE FIELDS
  function automatic int case_set(int c);
    return int'(case_mem[c + 1][127:120]);
  endfunction

  function automatic int case_iters(int c);
    return int'(case_mem[c + 1][111:104]);
  endfunction

  function automatic logic [23:0] case_cfo(int c);
    return case_mem[c + 1][95:72];
  endfunction

  function automatic logic [23:0] case_sco(int c);
    return case_mem[c + 1][71:48];
  endfunction

  function automatic logic [7:0] case_freq(int c, int k);
    logic [5:0] f;
    f = case_mem[c + 1][6*k +: 6];
    return {{2{f[5]}}, f};
  endfunction

  function automatic logic [63:0] case_beat(int c, int b);
    return expect_mem[c*BEATS + b];
  endfunction

  function automatic logic [255:0] filler(longint i);
    logic [31:0] h;
    logic [255:0] w;
    h = i[31:0] * 32'h9E37_79B1 ^ 32'h5BD1_E995;
    for (int k = 0; k < 8; k++) begin
      h ^= h << 13;
      h ^= h >> 17;
      h ^= h << 5;
      w[32*k +: 32] = h;
    end
    return w;
  endfunction

  // EXPECTED MESSAGES
  function automatic int message_class();
    if (out_drop_ok || !fab_rst_n || fab_in_reset || core_cycle < fab_flush_until) return MAY_DROP;
    return REQUIRED;
  endfunction

  function automatic void expect_error(int code, logic [3:0] ptype, logic [7:0] low);
    message_t m;
    m.kind  = 4'h9;
    m.word  = {4'h9, 4'(code), 12'h000, ptype, low};
    m.other = 32'h0;
    m.tb_lo = 0;
    m.epoch = 16'(tb_epoch);
    m.cls   = 2'(message_class());
    m.cycle = core_cycle;
    exp_q.push_back(m);
  endfunction

  function automatic void expect_status(int tag, logic [1:0] flags);
    message_t m;
    m.kind  = 4'h8;
    m.word  = {4'h8, 2'b00, flags, 8'h00, 8'h00, 8'(tag)};
    m.other = 32'h0;
    m.tb_lo = (tb_count > TB_SLACK) ? 64'(tb_count - TB_SLACK) : 64'd0;
    m.epoch = 16'(tb_epoch);
    m.cls   = 2'(message_class());
    m.cycle = core_cycle;
    exp_q.push_back(m);
  endfunction

  // an ERROR whose code depends on which of two requests is seen first
  function automatic void expect_either(int code, int other, logic [3:0] ptype, logic [7:0] low);
    expect_error(code, ptype, low);
    exp_q[exp_q.size() - 1].other = {4'h9, 4'(other), 12'h000, ptype, low};
  endfunction

  // Packets held behind a REFLOAD form their messages only when the hold ends, so their
  // expected cycle is moved up to then for the order window.
  function automatic void restamp_pending();
    foreach (exp_q[i]) if (exp_q[i].cls == REQUIRED) exp_q[i].cycle = core_cycle;
  endfunction

  function automatic int required_pending();
    int n;
    n = 0;
    foreach (exp_q[i]) if (exp_q[i].cls == REQUIRED) n++;
    return n;
  endfunction

  function automatic string message_text(message_t m);
    if (m.kind == 4'h8) return $sformatf("STATUS tag %02h flags %0d", m.word[7:0], m.word[25:24]);
    return $sformatf("ERROR %08h", m.word);
  endfunction

  function automatic void take_message();
    logic [31:0] w0;
    int found;
    int lo;
    int hi;
    int drops;
    message_t keep [$];
    w0 = out_words[0];
    received.push_back(w0);
    messages_received++;
    check_count++;
    found = -1;
    if (w0[31:28] == 4'h8) begin
      if (out_words.size() != 2) fail($sformatf("STATUS message of %0d words", out_words.size()));
      if (w0[27:26] != 2'b00 || w0[15:8] != 8'h00) fail($sformatf("STATUS word %08h has unlisted bits set", w0));
      foreach (exp_q[i]) begin
        if (found < 0 && exp_q[i].kind == 4'h8 && exp_q[i].word[7:0] == w0[7:0] && exp_q[i].word[25:24] == w0[25:24])
          found = i;
      end
    end else if (w0[31:28] == 4'h9) begin
      errors_received++;
      if (out_words.size() != 1) fail($sformatf("ERROR message of %0d words", out_words.size()));
      foreach (exp_q[i]) begin
        if (found < 0 && exp_q[i].kind == 4'h9 && (exp_q[i].word == w0 || (exp_q[i].other != 0 && exp_q[i].other == w0)))
          found = i;
      end
    end else begin
      fail($sformatf("message of unknown type, first word %08h", w0));
      return;
    end
    if (found < 0) begin
      fail($sformatf("unexpected message %08h%s", w0,
                     (out_words.size() > 1) ? $sformatf(" %08h", out_words[1]) : ""));
      return;
    end

    // messages skipped over
    lo = drops_lo;
    hi = drops_hi;
    for (int i = 0; i < exp_q.size(); i++) begin
      if (i < found) begin
        if (exp_q[i].cls == REQUIRED) begin
          if (exp_q[i].cycle + ORDER_WINDOW >= exp_q[found].cycle) keep.push_back(exp_q[i]);
          else fail($sformatf("message missing or out of order: %s", message_text(exp_q[i])));
        end else if (exp_q[i].cls == MAY_DROP) begin
          lo++;
          hi++;
        end else begin
          hi++;
        end
      end else if (i > found) begin
        keep.push_back(exp_q[i]);
      end
    end

    if (w0[31:28] == 4'h8) begin
      drops = int'(w0[23:16]);
      if (lo > 255) lo = 255;
      if (hi > 255) hi = 255;
      if (drops < lo || drops > hi)
        fail($sformatf("STATUS tag %02h counts %0d dropped messages, expected %0d to %0d", w0[7:0], drops, lo, hi));
      if (out_words.size() == 2) begin
        if (out_words[1] < exp_q[found].tb_lo[31:0] ||
            (exp_q[found].epoch == 16'(tb_epoch) && 64'(out_words[1]) > tb_count))
          fail($sformatf("STATUS tag %02h timebase %0d outside %0d to %0d", w0[7:0], out_words[1],
                         exp_q[found].tb_lo, tb_count));
      end
      drops_lo = 0;
      drops_hi = 0;
    end else begin
      drops_lo = lo;
      drops_hi = hi;
    end
    exp_q = keep;
  endfunction

  // CORE RESET SEEN
  function automatic void on_core_reset();
    logic started;
    info("core reset");
    tb_epoch++;
    tb_count = 0;
    for (int t = 0; t < 256; t++) begin
      if (tag_state[t] == ST_ARMED || tag_state[t] == ST_CAPTURED) tag_state[t] = ST_CANCELLED;
    end
    for (int w = 0; w < NUM_WINDOWS; w++) win_kind[w] = 0;
    rpt_beat = 0;
    rpt_cur = -1;
    started = fab_out_valid || (out_words.size() != 0);
    foreach (exp_q[i]) begin
      if (!(i == 0 && started)) exp_q[i].cls = 2'(MAY_LOSE);
    end
    drops_lo = 0;   // a core reset clears the count
    drops_hi = 0;
  endfunction

  always @(negedge core_rst_n) begin
    core_rst_hit = 1'b1;
    core_rst_fall_pos = core_pos_count;
    core_rst_fab_pos = fab_pos_count;
  end

  always @(posedge core_clk) core_pos_count++;

  // CHANNELIZER BUS
  function automatic void chan_step();
    logic drive;
    logic [255:0] word;
    int best;

    if (core_rst_hit || !core_rst_n || core_in_reset) begin
      if (!core_in_reset) on_core_reset();
      core_in_reset = 1'b1;
      chan_valid = chan_garbage;
      chan_data = ~filler(core_cycle);
      tb_count = 0;
      if (!core_rst_n) return;

      // released since the last edge
      core_rst_hit = 1'b0;
      core_in_reset = 1'b0;
      core_seen_release = 1'b1;
      core_release_cycle = core_cycle;
      chan_quiet = chan_garbage ? 0 : 8;
      // this word falls on the second edge and is ignored
      if (!scan_mode) return;
      // In test mode the port reset bypasses the synchronizer, so the word of the last edge
      // has already counted and this one counts as well.
      tb_count = chan_garbage ? 1 : 0;
    end

    if (chan_quiet > 0) begin
      chan_quiet--;
      chan_valid = 1'b0;
      chan_data = filler(-core_cycle);
      return;
    end

    case (chan_mode)
      CHAN_CONTINUOUS: drive = 1'b1;
      CHAN_GAPS: begin
        rng_core = xorshift(rng_core);
        drive = rng_core[2:0] != 3'b000;
      end
      default:         drive = 1'b0;
    endcase
    if (!drive) begin
      chan_valid = 1'b0;
      chan_data = filler(-core_cycle);
      return;
    end

    // the earliest window that covers this word supplies it
    best = -1;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      if (win_kind[w] != 0 && tb_count >= win_start[w] && tb_count < win_start[w] + 256) begin
        if (best < 0 || win_start[w] < win_start[best]) best = w;
      end
    end
    word = filler(tb_count);
    if (best >= 0) word = sample_mem[win_set[best]*256 + int'(tb_count - win_start[best])];

    for (int w = 0; w < NUM_WINDOWS; w++) begin
      if (win_kind[w] == 2 && tb_count == win_start[w]) expect_error(E_OVERRUN, 4'h1, 8'(win_tag[w]));
      if (win_kind[w] != 0 && tb_count == win_start[w] + 255) begin
        if (win_kind[w] == 1) begin
          tag_state[win_tag[w]] = ST_CAPTURED;
          tag_last_cycle[win_tag[w]] = core_cycle;
        end
        win_kind[w] = 0;
      end
    end

    chan_valid = 1'b1;
    chan_data = word;
    tb_count++;
  endfunction

  // REPORT STREAM
  function automatic void report_beat(logic [63:0] data, logic last);
    logic [63:0] expected;
    int tag;
    rpt_beats_total++;
    check_count++;
    if (rpt_beat == 0) begin
      tag = int'(data[63:56]);
      if (tag_state[tag] != ST_CAPTURED) begin
        fail($sformatf("report for tag %02h, which has no captured burst (state %0d)", tag, tag_state[tag]));
        rpt_cur = -1;
      end else begin
        rpt_cur = tag;
      end
    end
    if (rpt_cur >= 0) begin
      expected = case_beat(tag_case[rpt_cur], rpt_beat);
      if (rpt_beat == 0) expected[63:56] = 8'(rpt_cur);
      if (data !== expected)
        fail($sformatf("tag %02h beat %0d is %016h, expected %016h", rpt_cur, rpt_beat, data, expected));
    end
    if (last !== (rpt_beat == BEATS - 1))
      fail($sformatf("rpt_last is %0b on beat %0d", last, rpt_beat));
    if (rpt_beat == BEATS - 1 || last) begin
      if (rpt_cur >= 0) begin
        tag_state[rpt_cur] = ST_REPORTED;
        tag_cycles[rpt_cur] = core_cycle - tag_last_cycle[rpt_cur];
        if (measure) begin
          measured++;
          if (tag_cycles[rpt_cur] > worst_cycles) worst_cycles = tag_cycles[rpt_cur];
        end
        info($sformatf("report tag %02h accepted, %0d cycles after its last sample",
                       rpt_cur, tag_cycles[rpt_cur]));
        expected = case_beat(tag_case[rpt_cur], 0);
        expect_status(rpt_cur, expected[53:52]);
      end
      rpt_beat = 0;
      rpt_cur = -1;
    end else begin
      rpt_beat++;
    end
  endfunction

  function automatic void report_step();
    // after a cycle with valid and not ready the outputs must hold
    if (rpt_held && !core_reset_event) begin
      check_count++;
      if (rpt_valid !== 1'b1) fail("rpt_valid fell without a transfer");
      else if (rpt_data !== rpt_held_data || rpt_last !== rpt_held_last)
        fail($sformatf("report beat changed while not ready: %016h/%0b, was %016h/%0b",
                       rpt_data, rpt_last, rpt_held_data, rpt_held_last));
    end
    rpt_held = 1'b0;

    case (rpt_mode)
      MODE_HIGH:   rpt_ready = 1'b1;
      MODE_LOW:    rpt_ready = 1'b0;
      MODE_RANDOM: begin
        rng_core = xorshift(rng_core);
        rpt_ready = rng_core[4];
      end
      MODE_DELAY:  begin
        rpt_ready = !(rpt_valid === 1'b1 && rpt_beat == 0 && rpt_delay_left > 0);
        if (!rpt_ready) rpt_delay_left--;
      end
      default:     rpt_ready = (rpt_beat < rpt_stall_after);
    endcase

    // the first core edge after the reset is asserted clears the report
    if (!core_rst_n && core_pos_count > core_rst_fall_pos) begin
      if (rpt_valid !== 1'b0) fail("rpt_valid is not low during the core reset");
    end
    if (core_in_reset || !core_rst_n || !core_seen_release) return;

    if (core_cycle > core_release_cycle + 2) begin
      if ($isunknown({rpt_valid, rpt_last})) fail("report control output unknown after reset");
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) fail("rpt_data unknown in a valid beat");
    end
    if (rpt_valid === 1'b1 && rpt_ready) report_beat(rpt_data, rpt_last);
    rpt_held = !core_reset_event && rpt_valid === 1'b1 && !rpt_ready;
    rpt_held_data = rpt_data;
    rpt_held_last = rpt_last;
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    core_reset_event = core_rst_hit || !core_rst_n || core_in_reset;
    chan_step();
    report_step();
    -> core_tick;
  end

  // FABRIC RESET SEEN
  function automatic void on_fab_reset();
    info("fabric reset");
    if (fab_in_mid) begin
      // the sender restarts on a header
      while (fabq.size() != 0) begin
        logic [32:0] entry;
        entry = fabq.pop_front();
        if (entry[32]) break;
      end
    end
    fab_in_mid = 1'b0;
    fab_presenting = 1'b0;
    out_words.delete();
    foreach (exp_q[i]) exp_q[i].cls = 2'(MAY_LOSE);
  endfunction

  always @(negedge fab_rst_n) begin
    fab_rst_hit = 1'b1;
    fab_rst_fall_pos = fab_pos_count;
  end

  always @(posedge fab_clk) fab_pos_count++;

  // FABRIC STREAMS
  function automatic void fab_step();
    logic gap;

    if (fab_rst_hit || !fab_rst_n || fab_in_reset) begin
      if (!fab_in_reset) on_fab_reset();
      fab_in_reset = 1'b1;
      fab_flush_until = core_cycle + 200;
      if (!fab_rst_n && fab_pos_count > fab_rst_fall_pos) begin
        if (fab_in_ready !== 1'b0) fail("fab_in_ready is not low during the fabric reset");
        if (fab_out_valid !== 1'b0) fail("fab_out_valid is not low during the fabric reset");
      end
      if (!fab_rst_n) begin
        fab_in_valid = 1'b0;
        fab_out_ready = 1'b1;
        return;
      end
      // released: the sender offers its next header at once
      fab_rst_hit = 1'b0;
      fab_in_reset = 1'b0;
      fab_seen_release = 1'b1;
    end
    if (!fab_seen_release) return;

    // a core reset stops the input within three fabric cycles
    if (!core_rst_n && fab_pos_count - core_rst_fab_pos >= 3 && fab_in_ready !== 1'b0)
      fail("fab_in_ready is high three fabric cycles into a core reset");
    if ($isunknown({fab_in_ready, fab_out_valid, fab_out_last})) fail("fabric control output unknown after reset");
    if (fab_in_ready === 1'b0) fab_in_ready_low_seen = 1'b1;

    // output stream, which holds after a cycle with valid and not ready
    if (out_held && !fab_reset_event) begin
      check_count++;
      if (fab_out_valid !== 1'b1) fail("fab_out_valid fell without a transfer");
      else if (fab_out_data !== out_held_data || fab_out_last !== out_held_last)
        fail($sformatf("fab_out word changed while not ready: %08h/%0b, was %08h/%0b",
                       fab_out_data, fab_out_last, out_held_data, out_held_last));
    end
    if (fab_out_valid === 1'b1 && $isunknown(fab_out_data)) fail("fab_out_data unknown in a valid word");
    case (fab_out_mode)
      MODE_HIGH: fab_out_ready = 1'b1;
      MODE_LOW:  fab_out_ready = 1'b0;
      default: begin
        rng_fab = xorshift(rng_fab);
        fab_out_ready = rng_fab[7];
      end
    endcase
    out_held = !fab_reset_event && fab_out_valid === 1'b1 && !fab_out_ready;
    out_held_data = fab_out_data;
    out_held_last = fab_out_last;
    if (fab_out_valid === 1'b1 && fab_out_ready) begin
      out_words.push_back(fab_out_data);
      if (fab_out_last) begin
        take_message();
        out_words.delete();
      end else if (out_words.size() > 2) begin
        fail("message longer than two words");
        out_words.delete();
      end
    end

    // input stream
    if (!fab_presenting) begin
      rng_fab = xorshift(rng_fab);
      gap = fab_in_gaps && (rng_fab[12:11] == 2'b00);
      // a timed start word waits for fab_in_ready, so that the cycle in which it is taken is known
      if (fabq.size() != 0 && !gap && timed_state == 1 && fab_in_words == timed_index + 1) begin
        if (fab_in_ready === 1'b1) place_timed_start();
        else gap = 1'b1;
      end
      if (fabq.size() != 0 && !gap) begin
        fab_presenting = 1'b1;
        fab_in_valid = 1'b1;
        fab_in_last = fabq[0][32];
        fab_in_data = fabq[0][31:0];
      end else begin
        fab_in_valid = 1'b0;
        fab_in_last = 1'b0;
        fab_in_data = rng_fab;
      end
    end
    if (fab_presenting && fab_in_ready === 1'b1) begin
      logic [32:0] entry;
      entry = fabq.pop_front();
      fab_in_mid = !entry[32];
      if (stamp_pops) pop_tb.push_back(tb_count);
      if (timed_state == 2 && fab_in_words == timed_index + 3) begin
        timed_accept = tb_count;
        timed_state = 3;
      end
      fab_in_words++;
      fab_presenting = 1'b0;
    end
  endfunction

  always @(negedge fab_clk) begin
    fab_cycle++;
    fab_reset_event = fab_rst_hit || !fab_rst_n || fab_in_reset;
    fab_step();
    -> fab_tick;
  end

  // WAITING
  task automatic finish_now();
    verdict();
    $finish;
  endtask

  task automatic tick(int n);
    repeat (n) @(core_tick);
  endtask

  task automatic wait_tb(longint t);
    longint limit;
    limit = core_cycle + 2 * (t - tb_count) + 1000;
    while (tb_count < t) begin
      @(core_tick);
      if (core_cycle > limit) begin
        fail($sformatf("timebase did not reach %0d", t));
        finish_now();
      end
    end
  endtask

  task automatic wait_fab_idle();
    longint limit;
    limit = core_cycle + 20000;
    while (fabq.size() != 0) begin
      @(core_tick);
      if (core_cycle > limit) begin
        fail($sformatf("fabric input stalled with %0d words left", fabq.size()));
        finish_now();
      end
    end
  endtask

  task automatic wait_state(int tag, int state, int cycles);
    longint limit;
    limit = core_cycle + cycles;
    while (tag_state[tag] != state) begin
      @(core_tick);
      if (core_cycle > limit) begin
        fail($sformatf("tag %02h did not reach state %0d (state %0d)", tag, state, tag_state[tag]));
        finish_now();
      end
    end
  endtask

  task automatic wait_reported(int tag);
    wait_state(tag, ST_REPORTED, 30000);
  endtask

  task automatic wait_messages();
    longint limit;
    limit = core_cycle + 3000;
    while (required_pending() != 0) begin
      @(core_tick);
      if (core_cycle > limit) begin
        foreach (exp_q[i]) if (exp_q[i].cls == REQUIRED) fail($sformatf("message never came: %s", message_text(exp_q[i])));
        finish_now();
      end
    end
  endtask

  task automatic wait_report_start();
    longint limit;
    limit = core_cycle + 30000;
    while (rpt_valid !== 1'b1) begin
      @(core_tick);
      if (core_cycle > limit) begin
        fail("no report started");
        finish_now();
      end
    end
  endtask

  function automatic string message_name(message_t m);
    if (m.kind == 4'h8) return message_text(m);
    return $sformatf("ERROR %08h (code %0d, type %0h, low byte %02h)", m.word, m.word[27:24], m.word[11:8], m.word[7:0]);
  endfunction

  // Each message still missing is named and then forgotten, so that the run goes on and
  // the next STATUS is still held to a dropped count of zero.
  task automatic settle_messages(string label, int cycles);
    longint limit;
    message_t keep [$];
    limit = core_cycle + cycles;
    while (required_pending() != 0 && core_cycle < limit) @(core_tick);
    foreach (exp_q[i]) begin
      if (exp_q[i].cls == REQUIRED) fail($sformatf("%s: %s never reached fab_out", label, message_name(exp_q[i])));
      else keep.push_back(exp_q[i]);
    end
    exp_q = keep;
  endtask

  // RESETS
  // Both kinds of release fall in the first half of a core cycle, so the bench knows
  // which words the reset synchronizer hides.
  task automatic core_reset(int cycles);
    @(core_tick);
    #(0.1 * core_period_ns) core_rst_n = 1'b0;
    #(cycles * core_period_ns) core_rst_n = 1'b1;
    @(core_tick);
    @(fab_tick);
  endtask

  task automatic core_pulse(real fraction);
    @(core_tick);
    #(0.05 * core_period_ns) core_rst_n = 1'b0;
    #(fraction * core_period_ns) core_rst_n = 1'b1;
    @(core_tick);
    @(fab_tick);
  endtask

  task automatic fab_reset(int cycles);
    @(fab_tick);
    #(0.1 * fab_period_ns) fab_rst_n = 1'b0;
    #(cycles * fab_period_ns) fab_rst_n = 1'b1;
    @(fab_tick);
    @(core_tick);
  endtask

  task automatic fab_pulse(real offset_ns, real width_ns);
    @(fab_tick);
    #(offset_ns) fab_rst_n = 1'b0;
    #(width_ns) fab_rst_n = 1'b1;
    @(fab_tick);
    @(core_tick);
  endtask

  task automatic start_up(int refs);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(16 * fab_period_ns);
    @(fab_tick);
    #(0.3) fab_rst_n = 1'b1;
    tick(3);
    #(0.1 * core_period_ns) core_rst_n = 1'b1;
    tick(40);
    refload(8'h00, refs, 256);
    wait_fab_idle();
    tick(60);
  endtask

  // PACKETS
  function automatic void push_word(logic [31:0] word, logic last);
    fabq.push_back({last, word});
  endfunction

  function automatic void refload(logic [7:0] addr, int refs, int count);
    push_word({4'h2, 20'h3C0A5, addr}, 1'b0);
    for (int i = 0; i < count; i++)
      push_word(ref_mem[refs*256 + ((int'(addr) + i) % 256)], i == count - 1);
  endfunction

  function automatic void junk_refload(logic [7:0] addr, int count);
    // payload words read as headers of an unknown type, so a stale word shows as an ERROR
    push_word({4'h2, 20'h00000, addr}, 1'b0);
    for (int i = 0; i < count; i++) push_word({4'hF, 20'hEEEEE, 8'(i)}, i == count - 1);
  endfunction

  function automatic logic [31:0] freq_word(int c, int first);
    return {case_freq(c, first + 3), case_freq(c, first + 2), case_freq(c, first + 1), case_freq(c, first)};
  endfunction

  function automatic void config_case(int c);
    push_word({4'h3, 20'h7E1D2, 8'h00}, 1'b0);
    push_word(32'(case_iters(c)), 1'b0);
    push_word(freq_word(c, 0), 1'b0);
    push_word(freq_word(c, 4), 1'b1);
  endfunction

  function automatic void config_raw(logic [7:0] low, logic [31:0] iters, logic [31:0] f_low, logic [31:0] f_high,
                                     int code);
    push_word({4'h3, 20'h12345, low}, 1'b0);
    push_word(iters, 1'b0);
    push_word(f_low, 1'b0);
    push_word(f_high, 1'b1);
    if (code != 0) expect_error(code, 4'h3, low);
  endfunction

  function automatic void bad_type(logic [3:0] ptype, logic [7:0] low, int payload);
    push_word({ptype, 20'hABCDE, low}, payload == 0);
    for (int i = 0; i < payload; i++) push_word(32'h1000_0000 * i + 32'h0123_4567, i == payload - 1);
    expect_error(E_TYPE, ptype, low);
  endfunction

  function automatic void open_window(longint start, int set, int tag, int kind);
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      if (win_kind[w] == 0) begin
        win_start[w] = start;
        win_set[w] = set;
        win_tag[w] = tag;
        win_kind[w] = kind;
        return;
      end
    end
    fail("bench: no free sample window");
  endfunction

  function automatic void grant(int tag, int c, longint start, int outcome);
    push_word({4'h1, 20'(tag * 32'h9E37 + 32'h51), 8'(tag)}, 1'b0);
    push_word(start[31:0], 1'b0);
    push_word({8'hA5, case_cfo(c)}, 1'b0);
    push_word({8'h5A, case_sco(c)}, 1'b1);
    case (outcome)
      OUT_CAPTURE: begin
        tag_state[tag] = ST_ARMED;
        tag_case[tag] = c;
        open_window(start, case_set(c), tag, 1);
      end
      OUT_OVERRUN: open_window(start, case_set(c), tag, 2);
      OUT_BUSY:    expect_error(E_BUSY, 4'h1, 8'(tag));
      OUT_LATE:    expect_error(E_LATE, 4'h1, 8'(tag));
      OUT_EARLY:   expect_error(E_EARLY, 4'h1, 8'(tag));
      OUT_QUIET:   ;
      default:     tag_state[tag] = ST_ARMED;
    endcase
  endfunction

  // The start word is written only as it goes out, so that the start time lies a given
  // number of valid words after the timebase at which the last word is taken.
  function automatic void timed_grant(int tag, int c, int ahead);
    timed_index = fab_in_words + fabq.size();
    timed_state = 1;
    timed_tag = tag;
    timed_case = c;
    timed_ahead = ahead;
    tag_state[tag] = ST_ARMED;
    tag_case[tag] = c;
    grant(tag, c, 0, OUT_QUIET);
  endfunction

  // The start word and the two words behind it should be taken on consecutive fabric
  // cycles, in which the timebase moves by four. The run checks that they were.
  function automatic void place_timed_start();
    timed_start = tb_count + 4 + timed_ahead;
    fabq[0] = {fabq[0][32], timed_start[31:0]};
    open_window(timed_start, case_set(timed_case), timed_tag, 1);
    timed_state = 2;
  endfunction

  function automatic longint burst(int tag, int c, int lead);
    longint start;
    start = tb_count + lead;
    grant(tag, c, start, OUT_CAPTURE);
    return start;
  endfunction

  task automatic finish_test();
    longint limit;
    limit = core_cycle + 40000;
    for (int t = 0; t < 256; t++) begin
      while (tag_state[t] == ST_ARMED || tag_state[t] == ST_CAPTURED) begin
        @(core_tick);
        if (core_cycle > limit) begin
          fail($sformatf("burst %02h never reported (state %0d)", t, tag_state[t]));
          finish_now();
        end
      end
    end
    wait_messages();
    tick(400);
    foreach (exp_q[i]) if (exp_q[i].cls == REQUIRED) fail($sformatf("message never came: %s", message_text(exp_q[i])));
    if (rpt_beat != 0) fail("a report ended part way");
  endtask

  // TESTS
  task automatic test_workload();
    longint first;
    int bound;
    start_up(R_MAIN);
    measure = 1'b1;
    first = tb_count + 500;
    for (int b = 0; b < 5; b++) begin
      if (b > 0) wait_tb(first + 4000 * (b - 1) + 300);
      grant(8'h10 + b, C_WL0 + b, first + 4000 * b, OUT_CAPTURE);
    end
    finish_test();
    bound = ((8 + lanes - 1) / lanes) * 1024 + 350;
    if (measured != 5) fail($sformatf("measured %0d bursts of 5", measured));
    if (worst_cycles > bound) fail($sformatf("worst burst took %0d cycles, bound %0d", worst_cycles, bound));
    $display("FIGURE report_cycles %0d", worst_cycles);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic test_config();
    longint start;
    longint now;
    start_up(R_MAIN);
    chan_mode = CHAN_GAPS;

    // iteration count and frequency indices, and a CONFIG during a capture
    config_case(C_CF_N1_A);
    tick(100);
    void'(burst(8'h21, C_CF_N1_A, 800));
    wait_reported(8'h21);
    start = burst(8'h22, C_CF_N1_B, 800);
    wait_tb(start + 100);
    config_case(C_CF_N5_A);
    wait_reported(8'h22);
    tick(50);
    void'(burst(8'h23, C_CF_N5_A, 800));
    wait_reported(8'h23);
    wait_messages();

    // malformed packets, with type checked before length and length before range
    bad_type(4'h0, 8'hC0, 0);
    bad_type(4'hF, 8'hC1, 3);
    bad_type(4'h4, 8'hC2, 1);
    bad_type(4'hE, 8'hC3, 5);
    push_word({4'h1, 20'h00000, 8'hC4}, 1'b0);
    push_word(32'h0000_1000, 1'b0);
    push_word(32'h0000_0000, 1'b1);
    expect_error(E_LENGTH, 4'h1, 8'hC4);
    push_word({4'h1, 20'h00000, 8'hC5}, 1'b0);
    for (int i = 0; i < 4; i++) push_word(32'h0000_1000, i == 3);
    expect_error(E_LENGTH, 4'h1, 8'hC5);
    push_word({4'h1, 20'h00000, 8'hC6}, 1'b1);
    expect_error(E_LENGTH, 4'h1, 8'hC6);
    push_word({4'h3, 20'h00000, 8'hC7}, 1'b0);
    push_word(32'd2, 1'b0);
    push_word(32'h0, 1'b1);
    expect_error(E_LENGTH, 4'h3, 8'hC7);
    push_word({4'h3, 20'h00000, 8'hC8}, 1'b0);
    for (int i = 0; i < 4; i++) push_word(32'd2, i == 3);
    expect_error(E_LENGTH, 4'h3, 8'hC8);
    push_word({4'h3, 20'h00000, 8'hC9}, 1'b1);
    expect_error(E_LENGTH, 4'h3, 8'hC9);
    push_word({4'h3, 20'h00000, 8'hCA}, 1'b0);
    for (int i = 0; i < 4; i++) push_word(32'd0, i == 3);
    expect_error(E_LENGTH, 4'h3, 8'hCA);
    push_word({4'h2, 20'h00000, 8'hCB}, 1'b1);
    expect_error(E_LENGTH, 4'h2, 8'hCB);
    config_raw(8'hCC, 32'd0, 32'h0, 32'h0, E_RANGE);
    config_raw(8'hCD, 32'd8, 32'h0, 32'h0, E_RANGE);
    config_raw(8'hCE, 32'h8000_0003, 32'h0, 32'h0, E_RANGE);
    config_raw(8'hCF, 32'h0000_0103, 32'h0, 32'h0, E_RANGE);
    config_raw(8'hD0, 32'd3, 32'hF001_0203, 32'h0, E_RANGE);
    config_raw(8'hD1, 32'd3, 32'h0, 32'h0010_0000, E_RANGE);
    config_raw(8'hD2, 32'd3, 32'h0, 32'h7F00_0000, E_RANGE);
    config_raw(8'hD3, 32'd3, 32'h8000_0000, 32'h0, E_RANGE);
    // a long REFLOAD whose extra word repeats its first, so the memory ends the same either way
    refload(8'h10, R_MAIN, 257);
    expect_error(E_LENGTH, 4'h2, 8'h10);
    refload(8'h80, R_MAIN, 260);
    expect_error(E_LENGTH, 4'h2, 8'h80);
    // accepted packets that change nothing
    refload(8'h33, R_MAIN, 1);
    wait_fab_idle();
    wait_messages();

    // duplicate and colliding grants, then a start inside the capture
    start = tb_count + 1500;
    grant(8'h30, C_CF_N5_B, start, OUT_CAPTURE);
    tick(100);
    grant(8'h30, C_CF_N5_B, start, OUT_BUSY);
    grant(8'h31, C_CF_N5_B, start + 10, OUT_BUSY);
    wait_messages();
    wait_tb(start + 20);
    grant(8'h32, C_CF_DEF, start + 200, OUT_OVERRUN);
    wait_tb(start + 300);
    now = tb_count;
    grant(8'h37, C_CF_DEF, now - 500, OUT_LATE);
    grant(8'h38, C_CF_DEF, now + 64'h8000_0000 + 200, OUT_LATE);
    grant(8'h39, C_CF_DEF, now + 64'h0100_0000 + 600, OUT_EARLY);
    grant(8'h3A, C_CF_DEF, now + 64'h7FFF_FFFF - 100, OUT_EARLY);
    wait_reported(8'h30);
    wait_messages();

    // the early limit exactly, with the timebase held
    chan_mode = CHAN_HOLD;
    tick(20);
    now = tb_count;
    grant(8'h33, C_CF_DEF, now + 64'h0100_0001, OUT_EARLY);
    wait_fab_idle();
    wait_messages();
    grant(8'h34, C_CF_DEF, now + 64'h0100_0000, OUT_ARMED);
    wait_fab_idle();
    tick(200);
    grant(8'h35, C_CF_DEF, now + 3000, OUT_BUSY);
    wait_messages();

    // a core reset empties the slot and restores CONFIG
    core_reset(20);
    chan_mode = CHAN_GAPS;
    tick(30);
    void'(burst(8'h36, C_CF_DEF, 800));
    finish_test();
  endtask

  task automatic test_backpressure();
    // a fabric clock 0.65% slow walks its edges through every phase of the core clock
    fab_period_ns = 2.013;
    start_up(R_MAIN);
    rpt_mode = MODE_RANDOM;
    fab_out_mode = MODE_RANDOM;
    fab_in_gaps = 1'b1;
    chan_mode = CHAN_GAPS;
    for (int b = 0; b < 3; b++) begin
      void'(burst(8'h40 + b, C_BP0 + b, 900));
      tick(40);
      bad_type(4'h0, 8'hC0 + 8'(b), 0);
      bad_type(4'h7, 8'hD0 + 8'(b), 2);
      wait_reported(8'h40 + b);
    end
    finish_test();
  endtask

  task automatic test_core_reset();
    longint start;
    longint words;
    start_up(R_MAIN);
    chan_garbage = 1'b1;
    config_case(C_N2_0);
    tick(100);
    void'(burst(8'h50, C_N2_0, 800));
    wait_reported(8'h50);
    wait_messages();

    // mid-packet: a REFLOAD of the same references is cut, and its tail must be dropped
    words = fab_in_words;
    refload(8'h00, R_MAIN, 256);
    while (fab_in_words < words + 100) tick(1);
    core_reset(16);
    void'(burst(8'h51, C_D0, 1500));
    wait_reported(8'h51);

    // mid-capture, then a grant offered as the reset ends
    start = burst(8'h52, C_D1, 700);
    wait_tb(start + 100);
    core_reset(12);
    void'(burst(8'h53, C_D2, 700));
    wait_reported(8'h53);

    // mid-pass
    void'(burst(8'h54, C_D3, 700));
    wait_state(8'h54, ST_CAPTURED, 5000);
    tick(900);
    core_reset(12);
    void'(burst(8'h55, C_D4, 700));
    wait_reported(8'h55);
    wait_messages();

    // mid-report
    rpt_mode = MODE_STALL;
    rpt_stall_after = 5;
    void'(burst(8'h56, C_D0, 700));
    wait_state(8'h56, ST_CAPTURED, 5000);
    while (!(rpt_beat == 5 && rpt_valid === 1'b1)) tick(1);
    tick(50);
    core_reset(12);
    rpt_mode = MODE_HIGH;
    void'(burst(8'h57, C_D1, 700));
    wait_reported(8'h57);
    wait_messages();

    // mid-message: a STATUS is held at the output with an ERROR queued behind it
    fab_out_mode = MODE_LOW;
    void'(burst(8'h58, C_D2, 700));
    wait_reported(8'h58);
    while (fab_out_valid !== 1'b1) tick(1);
    tick(20);
    bad_type(4'h0, 8'hC8, 0);
    wait_fab_idle();
    tick(100);
    core_reset(12);
    tick(20);
    fab_out_mode = MODE_HIGH;
    bad_type(4'h0, 8'hC9, 0);
    wait_messages();
    void'(burst(8'h59, C_D3, 700));
    wait_reported(8'h59);
    wait_messages();

    // in test mode, then a grant offered as the reset ends
    scan_mode = 1'b1;
    tick(10);
    core_reset(12);
    void'(burst(8'h5A, C_D4, 700));
    wait_reported(8'h5A);
    scan_mode = 1'b0;
    finish_test();
  endtask

  task automatic test_fab_reset();
    longint start;
    longint words;
    start_up(R_MAIN);
    config_case(C_N2_0);
    tick(100);
    void'(burst(8'h60, C_N2_0, 800));
    wait_reported(8'h60);
    wait_messages();

    // mid-packet: the sender restarts on the CONFIG behind a cut REFLOAD of the same references
    words = fab_in_words;
    refload(8'h00, R_MAIN, 256);
    config_case(C_N1_0);
    while (fab_in_words < words + 100) tick(1);
    fab_reset(10);
    wait_fab_idle();
    tick(100);

    // mid-capture and mid-pass, which the burst must not notice
    start = burst(8'h61, C_N1_0, 800);
    wait_tb(start + 100);
    fab_reset(6);
    wait_state(8'h61, ST_CAPTURED, 5000);
    tick(300);
    fab_reset(6);
    wait_reported(8'h61);
    wait_messages();

    // mid-report, held until the STATUS has been dropped, with a grant offered at the release
    rpt_mode = MODE_STALL;
    rpt_stall_after = 3;
    void'(burst(8'h62, C_N1_0 + 1, 700));
    wait_state(8'h62, ST_CAPTURED, 5000);
    while (!(rpt_beat == 3 && rpt_valid === 1'b1)) tick(1);
    tick(20);
    @(fab_tick);
    #(0.2) fab_rst_n = 1'b0;
    tick(30);
    rpt_mode = MODE_HIGH;
    wait_reported(8'h62);
    void'(burst(8'h63, C_N1_0 + 2, 900));
    tick(100);
    @(fab_tick);
    #(0.2) fab_rst_n = 1'b1;
    wait_reported(8'h63);
    wait_messages();

    // mid-message
    fab_out_mode = MODE_LOW;
    void'(burst(8'h64, C_N1_0 + 3, 700));
    wait_reported(8'h64);
    while (fab_out_valid !== 1'b1) tick(1);
    tick(20);
    fab_reset(8);
    fab_out_mode = MODE_HIGH;
    bad_type(4'h0, 8'hCA, 0);
    wait_messages();
    void'(burst(8'h65, C_N1_0, 700));
    finish_test();
  endtask

  task automatic test_short_reset();
    start_up(R_MAIN);
    chan_garbage = 1'b1;
    void'(burst(8'h70, C_D0, 800));
    wait_reported(8'h70);
    wait_messages();

    // core pulse with a REFLOAD held in the input FIFO behind an armed grant
    void'(burst(8'h71, C_D1, 3000));
    tick(100);
    fab_in_ready_low_seen = 1'b0;
    junk_refload(8'h00, 256);
    tick(300);
    if (!fab_in_ready_low_seen) fail("fab_in_ready never fell behind a held REFLOAD");
    core_pulse(0.4);
    void'(burst(8'h72, C_D2, 1500));
    wait_reported(8'h72);
    wait_messages();

    // core pulse with messages waiting in the output FIFO
    fab_out_mode = MODE_LOW;
    for (int i = 0; i < 6; i++) bad_type(4'h0, 8'hC0 + 8'(i), 0);
    wait_fab_idle();
    tick(100);
    core_pulse(1.3);
    tick(20);
    fab_out_mode = MODE_HIGH;
    bad_type(4'h0, 8'hC6, 0);
    bad_type(4'h0, 8'hC7, 0);
    wait_messages();

    // fabric pulse with a REFLOAD held in the input FIFO; the armed grant stands
    void'(burst(8'h73, C_D3, 3000));
    tick(100);
    junk_refload(8'h00, 256);
    tick(300);
    fab_pulse(0.1 * fab_period_ns, 0.65 * fab_period_ns);
    wait_reported(8'h73);
    wait_messages();

    // fabric pulse between two fabric edges with messages waiting
    fab_out_mode = MODE_LOW;
    for (int i = 0; i < 6; i++) bad_type(4'h0, 8'hC8 + 8'(i), 0);
    wait_fab_idle();
    tick(100);
    fab_pulse(0.55 * fab_period_ns, 0.3 * fab_period_ns);
    tick(20);
    fab_out_mode = MODE_HIGH;
    bad_type(4'h0, 8'hCE, 0);
    bad_type(4'h0, 8'hCF, 0);
    wait_messages();
    void'(burst(8'h74, C_D4, 800));
    finish_test();
  endtask

  task automatic test_report_stall();
    longint first;
    start_up(R_MAIN);
    rpt_mode = MODE_LOW;
    first = tb_count + 600;
    grant(8'h80, C_D0, first, OUT_CAPTURE);
    wait_tb(first + 300);
    grant(8'h81, C_D1, first + 4000, OUT_CAPTURE);
    wait_tb(first + 4300);
    grant(8'h82, C_D2, first + 8000, OUT_OVERRUN);
    wait_tb(first + 9000);
    if (tag_state[8'h80] != ST_CAPTURED || rpt_beats_total != 0) fail("report moved while rpt_ready was low");
    rpt_mode = MODE_HIGH;
    finish_test();
  endtask

  task automatic test_refload();
    longint start;
    longint words;
    longint held;
    start_up(R_MAIN);

    // REFLOAD and CONFIG behind an armed grant wait for its burst
    void'(burst(8'h90, C_D0, 1500));
    words = fab_in_words;
    wait_fab_idle();
    tick(50);

    // The parser decodes the header and loads the first payload word into its word register,
    // so 16 more words fill the empty FIFO. Ready may fall and rise while the pointers cross,
    // so the count is read once it has settled.
    held = fab_in_words;
    refload(8'h00, R_ALT, 256);
    config_case(C_RL_ALT);
    tick(100);
    repeat (100) @(fab_tick);
    info($sformatf("%0d words taken up to a held REFLOAD", fab_in_words - held));
    if (fab_in_words - held != 18)
      fail($sformatf("%0d words taken up to a held REFLOAD with the FIFO empty, expected 18 (its header and 17 more)",
                     fab_in_words - held));
    wait_state(8'h90, ST_CAPTURED, 5000);
    if (fab_in_words - words > 64) fail($sformatf("%0d words taken behind a held REFLOAD", fab_in_words - words));
    wait_reported(8'h90);
    wait_fab_idle();
    tick(100);

    // REFLOAD that would run into the next capture
    start = burst(8'h91, C_RL_ALT, 500);
    wait_tb(start - 150);
    refload(8'h00, R_MAIN, 256);
    wait_reported(8'h91);
    wait_fab_idle();
    tick(100);

    // REFLOAD arriving while a captured burst waits for the previous report
    rpt_mode = MODE_LOW;
    start = burst(8'h92, C_RL_MAIN0, 600);
    wait_tb(start + 300);
    grant(8'h93, C_RL_MAIN1, start + 4000, OUT_CAPTURE);
    wait_state(8'h93, ST_CAPTURED, 6000);
    refload(8'h00, R_ALT2, 256);
    tick(300);
    rpt_mode = MODE_HIGH;
    wait_reported(8'h93);
    wait_fab_idle();
    tick(100);
    // a short REFLOAD of the same words and two packets behind it, all held and then
    // parsed back to back from the FIFO
    void'(burst(8'h94, C_RL_ALT2, 800));
    tick(100);
    refload(8'd50, R_ALT2, 6);
    bad_type(4'h6, 8'hC4, 0);
    config_case(C_RL_ALT2);
    wait_reported(8'h94);
    wait_fab_idle();
    wait_messages();

    // partial REFLOAD wrapping past address 255, which leaves the fifth reference set
    refload(8'd200, R_SRC, 100);
    wait_fab_idle();
    tick(100);
    void'(burst(8'h95, C_RL_MERGED, 800));
    finish_test();
  endtask

  task automatic test_fullscale();
    start_up(R_WORST);
    config_case(C_FS_WORST);
    tick(100);
    void'(burst(8'hA0, C_FS_WORST, 800));
    wait_reported(8'hA0);
    void'(burst(8'hA1, C_FS_MIN, 800));
    wait_reported(8'hA1);
    void'(burst(8'hA2, C_SINGULAR, 800));
    wait_reported(8'hA2);
    refload(8'h00, R_CONST, 256);
    wait_fab_idle();
    tick(60);
    void'(burst(8'hA3, C_FS_CONST, 800));
    wait_reported(8'hA3);
    refload(8'h00, R_MAIN, 256);
    wait_fab_idle();
    tick(60);
    void'(burst(8'hA4, C_SATURATE, 800));
    wait_reported(8'hA4);
    void'(burst(8'hA5, C_SAT_NEG, 800));
    wait_reported(8'hA5);

    // a quotient at its clamp, and a det that normalization takes to zero
    config_case(C_Q_CLAMP);
    tick(100);
    void'(burst(8'hA6, C_Q_CLAMP, 800));
    wait_reported(8'hA6);
    void'(burst(8'hA7, C_NEAR_SING, 800));
    wait_reported(8'hA7);

    // weak bursts, whose small sums bring the low bits of every accumulator into the offsets
    config_case(C_WEAK);
    tick(100);
    void'(burst(8'hA8, C_WEAK, 800));
    wait_reported(8'hA8);
    config_case(C_WEAK_A);
    tick(100);
    void'(burst(8'hA9, C_WEAK_A, 800));
    finish_test();
  endtask

  task automatic test_fifo_full();
    longint start;
    longint sent;
    longint held_from;
    int bound;
    start_up(R_MAIN);
    fab_out_mode = MODE_LOW;
    out_drop_ok = 1'b1;
    start = burst(8'hB0, C_D0, 700);
    wait_tb(start + 20);

    // more messages than the output FIFO holds; the parser must keep going
    sent = core_cycle;
    for (int i = 0; i < 24; i++) bad_type(4'h0, 8'hC0 + 8'(i), 0);
    grant(8'hB1, C_D1, start + 4000, OUT_CAPTURE);
    wait_fab_idle();
    if (core_cycle - sent > 200) fail($sformatf("input took %0d cycles for 28 words", core_cycle - sent));
    wait_reported(8'hB0);
    bound = ((8 + lanes - 1) / lanes) * 1024 + 350;
    if (tag_cycles[8'hB0] > bound) fail($sformatf("burst took %0d cycles with the output FIFO full", tag_cycles[8'hB0]));
    tick(100);

    held_from = messages_received;
    out_drop_ok = 1'b0;
    fab_out_mode = MODE_HIGH;
    tick(200);
    if (messages_received - held_from < 16)
      fail($sformatf("only %0d one-word messages were held", messages_received - held_from));
    info($sformatf("%0d messages were held while the output was stopped", messages_received - held_from));
    wait_reported(8'hB1);
    wait_messages();

    // more than 255 drops before the next STATUS, which must show 255
    fab_out_mode = MODE_LOW;
    out_drop_ok = 1'b1;
    for (int i = 0; i < 300; i++) bad_type(4'hD, 8'(i), 0);
    wait_fab_idle();
    tick(200);
    out_drop_ok = 1'b0;
    fab_out_mode = MODE_HIGH;
    tick(200);
    void'(burst(8'hB2, C_D2, 700));
    finish_test();
  endtask

  // MESSAGE RUNS
  // These runs start from their own initial block, so that Verilator builds them in a
  // function and a file of their own. The compile time of the main block grows faster than
  // its size. Their loop bounds are variables, because Verilator unrolls a loop with a
  // constant bound and copies every helper called in it into each pass.
  task automatic test_message_order();
    int payload [$] = '{2, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 1, 1};
    int delay [$]   = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 2};
    int packets = 12;
    int tag;
    int base;
    int first;
    int seen;
    int next;
    int after;
    int after_low;
    int after_high;
    logic [31:0] word;
    start_up(R_MAIN);
    config_case(C_N1_0);
    tick(100);
    after_low = 99;
    after_high = -1;

    // The STATUS of each burst is formed while the parser works off twelve one-word packets
    // queued behind a held REFLOAD. The REFLOAD length moves the packets and the report delay
    // moves the STATUS, so that the two meet at every place in the run of ERRORs.
    for (int r = 0; r < payload.size(); r++) begin
      tag = r + 1;
      base = 16 * r;
      first = received.size();
      rpt_mode = (delay[r] > 0) ? MODE_DELAY : MODE_HIGH;
      rpt_delay_left = delay[r];
      void'(burst(tag, C_N1_0 + r % 4, 800));
      tick(60);
      refload(8'(base), R_MAIN, payload[r]);
      for (int i = 0; i < packets; i++) bad_type(4'h0, 8'(base + i), 0);
      wait_report_start();
      restamp_pending();
      wait_reported(tag);
      settle_messages($sformatf("repetition %0d", r), 500);

      // ERRORs in order, and the place of the STATUS among them
      seen = 0;
      next = 0;
      after = -1;
      for (int i = first; i < received.size(); i++) begin
        word = received[i];
        if (word[31:28] == 4'h9 && int'(word[7:0]) >= base && int'(word[7:0]) < base + packets) begin
          if (int'(word[7:0]) - base < next)
            fail($sformatf("repetition %0d: ERROR %08h came out of order", r, word));
          next = int'(word[7:0]) - base + 1;
          seen++;
        end
        if (word[31:28] == 4'h8 && word[7:0] == 8'(tag)) after = seen;
      end
      info($sformatf("repetition %0d: REFLOAD of %0d words, report held %0d cycles, %0d of %0d ERRORs, STATUS %02h after %0d of them",
                     r, payload[r], delay[r], seen, packets, tag, after));
      if (after >= 0 && after < after_low) after_low = after;
      if (after > after_high) after_high = after;
    end

    // the next STATUS counts what the last repetition dropped
    rpt_mode = MODE_HIGH;
    void'(burst(8'h20, C_N1_0, 800));
    finish_test();
    $display("FIGURE order_repetitions %0d", payload.size());
    $display("FIGURE order_messages %0d", messages_received);
    $display("FIGURE status_after_errors_least %0d", after_low);
    $display("FIGURE status_after_errors_most %0d", after_high);
  endtask

  // An overrun and a GRANT ERROR meet among one-word packets sent on every fabric cycle.
  // Word p of the stream is taken at timebase t0 + 2(p + 1), and the overrunning start time
  // lies delta valid words after the timebase at which the erring GRANT's last word is taken.
  task automatic overrun_alignment(int index, int delta);
    longint t0;
    longint overrun_at;
    int first;
    int over_tag;
    int other_tag;
    int other_code;
    int code;
    int place;
    int words = 10;
    logic [31:0] word;
    over_tag = 8'h40 + index;
    other_tag = 8'h60 + index;
    other_code = (index % 2 == 0) ? E_LATE : E_EARLY;
    wait_fab_idle();
    wait_messages();
    first = received.size();
    @(fab_tick);
    t0 = tb_count;
    pop_tb.delete();
    stamp_pops = 1'b1;
    overrun_at = t0 + 44 + delta;
    grant(over_tag, C_D0, overrun_at, OUT_OVERRUN);
    repeat (2) config_case(C_D0);

    // busy while the overrunning grant is armed, late or early once its slot has emptied
    for (int i = 0; i < words; i++) begin
      if (i == 6) begin
        grant(other_tag, C_D0, (other_code == E_LATE) ? t0 - 1000 : t0 + 64'h0100_0000 + 1000, OUT_QUIET);
        expect_either(E_BUSY, other_code, 4'h1, 8'(other_tag));
      end else begin
        bad_type(4'h7, 8'(16 * index + i), 0);
      end
    end
    wait_fab_idle();
    stamp_pops = 1'b0;
    if (pop_tb.size() != 25 || pop_tb[3] != t0 + 8 || pop_tb[21] != t0 + 44)
      fail($sformatf("bench: alignment %0d was not taken one word per fabric cycle", index));
    wait_tb(overrun_at + 1);
    wait_messages();

    code = -1;
    place = -1;
    for (int i = first; i < received.size(); i++) begin
      word = received[i];
      if (word[31:28] == 4'h9 && word[7:0] == 8'(other_tag) && word[11:8] == 4'h1) code = int'(word[27:24]);
      if (word[31:28] == 4'h9 && word[7:0] == 8'(over_tag) && word[27:24] == 4'(E_OVERRUN)) place = i - first;
    end
    info($sformatf("alignment %0d: overrun %0d words after GRANT %02h, which was answered with code %0d; overrun is message %0d of %0d",
                   index, delta, other_tag, code, place, received.size() - first));
  endtask

  // The first 17 words behind a held REFLOAD header wait in the input FIFO and are parsed
  // one each core cycle once the hold ends. Even rounds place late and early GRANTs among
  // one-word packets, with the timed GRANT right behind them, and odd rounds a busy GRANT.
  task automatic backlog_round(int index, int delay);
    localparam int ONE_WORD = 0;
    localparam int LATE     = 1;
    localparam int EARLY    = 2;
    localparam int ARMED    = 3;
    localparam int BUSY     = 4;
    localparam int TIMED    = 5;
    localparam int NONE     = 6;
    int even_layout [$] = '{ONE_WORD, ONE_WORD, LATE, ONE_WORD, EARLY, ONE_WORD, ONE_WORD, ONE_WORD,
                             ONE_WORD, ONE_WORD, TIMED, ONE_WORD, ONE_WORD, ONE_WORD, ONE_WORD};
    int odd_layout [$]  = '{ARMED, ONE_WORD, ONE_WORD, BUSY, ONE_WORD, ONE_WORD, ONE_WORD, ONE_WORD,
                             ONE_WORD, ONE_WORD, ONE_WORD, ONE_WORD, ONE_WORD, ONE_WORD, NONE};
    int kind;
    int tag;
    int next_tag;
    int base;
    int packets;
    int first;
    int rounds;
    int outcome;
    int follow_tag;
    longint start;
    longint done_by;
    string label;
    tag = 1 + 8 * index;
    base = 32 * index;
    rounds = (8 + lanes - 1) / lanes;
    first = received.size();
    label = $sformatf("backlog round %0d, %s GRANTs, report held %0d cycles", index,
                      (index % 2 == 0) ? "late and early" : "armed and busy", delay);
    rpt_mode = (delay > 0) ? MODE_DELAY : MODE_HIGH;
    rpt_delay_left = delay;
    start = burst(tag, C_N1_0 + index % 4, 800);
    // past the last solver update of an N = 1 burst
    done_by = start + 256 + 2 * rounds * 256 + 200;
    tick(60);
    refload(8'(base), R_MAIN, 1);

    next_tag = tag + 1;
    packets = 0;
    follow_tag = 0;
    for (int p = 0; p < even_layout.size(); p++) begin
      kind = (index % 2 == 0) ? even_layout[p] : odd_layout[p];
      outcome = -1;
      case (kind)
        ONE_WORD: begin
          bad_type(4'h0, 8'(base + packets), 0);
          packets++;
        end
        TIMED: begin
          follow_tag = next_tag;
          timed_grant(next_tag, C_N1_0 + 2, 32);
          next_tag++;
        end
        LATE: begin
          start = tb_count - 500;
          outcome = OUT_LATE;
        end
        EARLY: begin
          start = tb_count + 64'h0100_0000 + 100000;
          outcome = OUT_EARLY;
        end
        ARMED: begin
          start = done_by + 400;
          outcome = OUT_CAPTURE;
          follow_tag = next_tag;
        end
        BUSY: begin
          start = done_by + 800;
          outcome = OUT_BUSY;
        end
        default: ;
      endcase
      if (outcome >= 0) begin
        grant(next_tag, C_N1_0, start, outcome);
        next_tag++;
      end
    end

    // With the report held, the backlog is checked before its STATUS is due.
    wait_report_start();
    restamp_pending();
    if (delay > 0) settle_messages(label, delay - 20);
    wait_reported(tag);
    if (delay == 0) settle_messages(label, 500);
    info($sformatf("%s: %0d messages", label, received.size() - first));

    wait_reported(follow_tag);
    if (timed_state != 0) begin
      if (timed_state != 3) fail("bench: the timed GRANT was not sent");
      else if (timed_start - timed_accept != 32)
        fail($sformatf("bench: GRANT %02h was taken %0d valid words before its start time, not 32",
                       timed_tag, timed_start - timed_accept));
      info($sformatf("GRANT %02h taken behind the backlog at timebase %0d, start time %0d", timed_tag, timed_accept, timed_start));
      timed_state = 0;
    end
    rpt_mode = MODE_HIGH;
  endtask

  task automatic test_message_rate();
    int alignments = 15;
    int first_offset = -2;
    int rounds;
    int index;
    int tag;
    longint start;
    longint busy_until;
    start_up(R_MAIN);
    rounds = (8 + lanes - 1) / lanes;
    config_case(C_N1_0);
    tick(100);

    // GRANT ERRORS IN A BACKLOG
    // A report held for 200 cycles takes the STATUS out of the way, so that the GRANT
    // ERRORs alone meet the parser.
    for (int round = 0; round < 4; round++) backlog_round(round, (round < 2) ? 0 : 200);

    // OVERRUNS AT THE FABRIC RATE
    // The passes alone keep the sample memories busy until busy_until, so every overrun of
    // an alignment started well before then meets a burst ahead of its last solver update.
    config_case(C_D0);
    tick(100);
    index = 0;
    tag = 8'h30;
    while (index < alignments) begin
      start = burst(tag, C_D0 + (tag % 5), 600);
      busy_until = start + 256 + 4 * rounds * 256;
      wait_tb(start + 20);
      while (index < alignments && tb_count + 150 < busy_until) begin
        overrun_alignment(index, first_offset + index);
        index++;
      end
      wait_reported(tag);
      tag++;
    end
    finish_test();
    $display("FIGURE rate_messages %0d", messages_received);
    $display("FIGURE backlog_rounds 4");
    $display("FIGURE overrun_offset_first %0d", first_offset);
    $display("FIGURE overrun_offset_last %0d", first_offset + alignments - 1);
    $display("FIGURE timed_grant_lead %0d", timed_start - timed_accept);
  endtask

  initial begin
    @(message_start);
    if (test_name == "message_order") test_message_order();
    else test_message_rate();
    -> message_done;
  end

  // MAIN
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fab_period_ns=%f", fab_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lanes=%d", lanes));
    fork
      forever begin
        #(core_period_ns / 2.0) core_clk = ~core_clk;
      end
      begin
        #(fab_phase_ns);
        forever begin
          #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
        end
      end
    join_none
  end

  initial begin
    int limit_us;
    for (int t = 0; t < 256; t++) begin
      tag_state[t] = ST_IDLE;
      tag_case[t] = 0;
      tag_last_cycle[t] = 0;
      tag_cycles[t] = 0;
    end
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      win_kind[w] = 0;
      win_start[w] = 0;
      win_set[w] = 0;
      win_tag[w] = 0;
    end
    for (int i = 0; i <= MAX_CASES; i++) case_mem[i] = '0;
    $readmemh("tests/cases/cases.memh", case_mem);
    $readmemh("tests/cases/samples.memh", sample_mem);
    $readmemh("tests/cases/refs.memh", ref_mem);
    $readmemh("tests/cases/expect.memh", expect_mem);
    if (case_mem[0] !== {32'hB9B0_0001, 32'(NUM_CASES), 32'(NUM_SETS), 32'(NUM_REFS)}) begin
      fail($sformatf("case files do not match the bench (header %032h)", case_mem[0]));
      finish_now();
    end
    for (int c = 0; c < NUM_CASES; c++) begin
      if (int'(case_mem[c + 1][103:96]) != c) begin
        fail($sformatf("case record %0d is out of order", c));
        finish_now();
      end
    end

    #1;
    info($sformatf("test %s, core %.3f ns, fabric %.3f ns, lanes %0d", test_name, core_period_ns, fab_period_ns, lanes));
    limit_us = 120;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        finish_now();
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "config":       test_config();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "fab_reset":    test_fab_reset();
      "short_reset":  test_short_reset();
      "report_stall": test_report_stall();
      "refload":      test_refload();
      "fullscale":    test_fullscale();
      "fifo_full":    test_fifo_full();
      "message_order", "message_rate": begin
        -> message_start;
        @(message_done);
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_now();
  end

endmodule
