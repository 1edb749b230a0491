// Packet parser and message composer between the fabric FIFOs and the core.
module bpp_packet (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_run,       // no flush under way

  // INPUT FIFO, READ SIDE
  input  logic [4:0]  in_count,
  input  logic [32:0] in_word,
  output logic        in_pop,

  // OUTPUT FIFO, WRITE SIDE
  input  logic [4:0]  out_free,
  output logic        out_push,
  output logic [32:0] out_word,

  // CAPTURE
  output logic        grant_valid,
  output logic [7:0]  grant_tag,
  output logic [31:0] grant_start,
  output logic [23:0] grant_cfo,
  output logic [23:0] grant_sco,
  input  logic        grant_result,
  input  logic [2:0]  grant_code,
  input  logic        overrun,
  input  logic [7:0]  overrun_tag,
  input  logic        grant_armed,
  input  logic        mem_busy,
  input  logic [31:0] timebase,
  output logic [2:0]  cfg_iters,
  output logic [39:0] cfg_freq,

  // REFERENCE MEMORY
  output logic        ref_we,
  output logic [7:0]  ref_addr,
  output logic [31:0] ref_wdata,

  // REPORT
  input  logic        status_req,
  input  logic [7:0]  status_tag,
  input  logic [1:0]  status_flags
);

  localparam logic [3:0] TYPE_GRANT = 4'd1;
  localparam logic [3:0] TYPE_REFLOAD = 4'd2;
  localparam logic [3:0] TYPE_CONFIG = 4'd3;
  localparam logic [3:0] TYPE_STATUS = 4'd8;
  localparam logic [3:0] TYPE_ERROR = 4'd9;

  localparam logic [3:0] ERROR_OVERRUN = 4'd4;
  localparam logic [3:0] ERROR_TYPE = 4'd5;
  localparam logic [3:0] ERROR_LENGTH = 4'd6;
  localparam logic [3:0] ERROR_RANGE = 4'd7;

  typedef enum logic [2:0] {
    HEADER,
    GRANT,
    CONFIG,
    REF_WAIT,
    REF_DATA,
    DISCARD
  } state_t;

  // WORD REGISTER
  // A FIFO word is taken only when the synchronized write pointer shows it.
  logic        word_valid_q;
  logic [32:0] word_q;
  logic        take;
  logic        word_last;
  logic [31:0] word;

  assign in_pop = link_run && in_count != 5'd0 && (!word_valid_q || take);
  assign word_last = word_q[32];
  assign word = word_q[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else if (!link_run) begin
      word_valid_q <= 1'b0;
    end else if (in_pop) begin
      word_valid_q <= 1'b1;
    end else if (take) begin
      word_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      word_q <= in_word;
    end
  end

  // PARSER
  state_t      state_q;
  logic [1:0]  index_q;         // payload word of a GRANT or CONFIG
  logic [8:0]  ref_count_q;     // REFLOAD payload words so far
  logic [7:0]  ref_start_q;
  logic        header_last_q;
  logic [3:0]  header_type_q;
  logic [7:0]  header_low_q;
  logic [3:0]  discard_code_q;
  logic        range_bad_q;
  logic [2:0]  iters_q;
  logic [19:0] freq_low_q;
  logic [7:0]  result_tag_q;    // tag of the GRANT that capture is deciding

  // range checks
  logic        iters_ok;
  logic [3:0]  bytes_ok;
  logic [19:0] freq_packed;

  assign iters_ok = word[31:3] == 29'd0 && word[2:0] != 3'd0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bytes_ok[b] = word[8*b+7 -: 4] == 4'h0 || (word[8*b+7 -: 4] == 4'hF && word[8*b+3 -: 4] != 4'h0);
      freq_packed[5*b +: 5] = word[8*b +: 5];
    end
  end

  // The parser takes a word in every cycle except while a REFLOAD waits at its header or
  // a new message finds the last one still waiting for the composer.
  logic ref_free;
  logic parse_hold;

  assign ref_free = !grant_armed && !mem_busy;
  assign take = word_valid_q && state_q != REF_WAIT && !parse_hold;

  // error to the composer
  logic       perr_q;
  logic [3:0] perr_code_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= HEADER;
      index_q <= 2'd0;
      ref_count_q <= 9'd0;
      discard_code_q <= 4'd0;
      range_bad_q <= 1'b0;
      header_last_q <= 1'b0;
      header_type_q <= 4'd0;
      header_low_q <= 8'd0;
      grant_valid <= 1'b0;
      ref_we <= 1'b0;
      perr_q <= 1'b0;
      perr_code_q <= 4'd0;
      cfg_iters <= 3'd3;
      cfg_freq <= {5'd7, 5'd5, 5'd3, 5'd1, 5'h1F, 5'h1D, 5'h1B, 5'h19};
    end else begin
      grant_valid <= 1'b0;
      ref_we <= 1'b0;
      if (!parse_hold) begin
        perr_q <= 1'b0;
      end
      if (!link_run) begin
        state_q <= HEADER;
      end else if (!parse_hold) begin
        case (state_q)
          HEADER: begin
            if (take) begin
              header_last_q <= word_last;
              header_type_q <= word[31:28];
              header_low_q <= word[7:0];
              index_q <= 2'd0;
              ref_count_q <= 9'd0;
              range_bad_q <= 1'b0;
              if (word[31:28] == TYPE_REFLOAD) begin
                state_q <= REF_WAIT;
              end else if (word[31:28] != TYPE_GRANT && word[31:28] != TYPE_CONFIG) begin
                if (word_last) begin
                  perr_q <= 1'b1;
                  perr_code_q <= ERROR_TYPE;
                end else begin
                  discard_code_q <= ERROR_TYPE;
                  state_q <= DISCARD;
                end
              end else if (word_last) begin
                perr_q <= 1'b1;
                perr_code_q <= ERROR_LENGTH;
              end else if (word[31:28] == TYPE_GRANT) begin
                state_q <= GRANT;
              end else begin
                state_q <= CONFIG;
              end
            end
          end
          GRANT: begin
            if (take) begin
              index_q <= index_q + 2'd1;
              if (index_q == 2'd2 && word_last) begin
                grant_valid <= 1'b1;
                state_q <= HEADER;
              end else if (word_last) begin
                perr_q <= 1'b1;
                perr_code_q <= ERROR_LENGTH;
                state_q <= HEADER;
              end else if (index_q == 2'd2) begin
                discard_code_q <= ERROR_LENGTH;
                state_q <= DISCARD;
              end
            end
          end
          CONFIG: begin
            if (take) begin
              index_q <= index_q + 2'd1;
              if (index_q == 2'd0 && !iters_ok) begin
                range_bad_q <= 1'b1;
              end
              if (index_q != 2'd0 && bytes_ok != 4'hF) begin
                range_bad_q <= 1'b1;
              end
              if (index_q == 2'd2 && word_last) begin
                if (range_bad_q || bytes_ok != 4'hF) begin
                  perr_q <= 1'b1;
                  perr_code_q <= ERROR_RANGE;
                end else begin
                  cfg_iters <= iters_q;
                  cfg_freq <= {freq_packed, freq_low_q};
                end
                state_q <= HEADER;
              end else if (word_last) begin
                perr_q <= 1'b1;
                perr_code_q <= ERROR_LENGTH;
                state_q <= HEADER;
              end else if (index_q == 2'd2) begin
                discard_code_q <= ERROR_LENGTH;
                state_q <= DISCARD;
              end
            end
          end
          REF_WAIT: begin
            if (ref_free) begin
              if (header_last_q) begin
                perr_q <= 1'b1;
                perr_code_q <= ERROR_LENGTH;
                state_q <= HEADER;
              end else begin
                state_q <= REF_DATA;
              end
            end
          end
          REF_DATA: begin
            if (take) begin
              ref_count_q <= ref_count_q + 9'd1;
              if (ref_count_q == 9'd256) begin
                if (word_last) begin
                  perr_q <= 1'b1;
                  perr_code_q <= ERROR_LENGTH;
                  state_q <= HEADER;
                end else begin
                  discard_code_q <= ERROR_LENGTH;
                  state_q <= DISCARD;
                end
              end else begin
                ref_we <= 1'b1;
                if (word_last) begin
                  state_q <= HEADER;
                end
              end
            end
          end
          DISCARD: begin
            if (take && word_last) begin
              perr_q <= 1'b1;
              perr_code_q <= discard_code_q;
              state_q <= HEADER;
            end
          end
          default: begin
            state_q <= HEADER;
          end
        endcase
      end
    end
  end

  // PAYLOAD REGISTERS
  always_ff @(posedge clk) begin
    if (take && state_q == GRANT) begin
      case (index_q)
        2'd0: grant_start <= word;
        2'd1: grant_cfo <= word[23:0];
        default: grant_sco <= word[23:0];
      endcase
    end
    if (take && state_q == HEADER && word[31:28] == TYPE_GRANT) begin
      grant_tag <= word[7:0];
    end
    if (grant_valid) begin
      result_tag_q <= grant_tag;
    end
    if (take && state_q == CONFIG && index_q == 2'd0) begin
      iters_q <= word[2:0];
    end
    if (take && state_q == CONFIG && index_q == 2'd1) begin
      freq_low_q <= freq_packed;
    end
    if (take && state_q == REF_DATA) begin
      ref_addr <= ref_start_q + ref_count_q[7:0];
      ref_wdata <= word;
    end
    if (take && state_q == HEADER) begin
      ref_start_q <= word[7:0];
    end
  end

  // MESSAGE SOURCES
  // Each source holds one pending message, and the composer serves one message a cycle.
  // Overrun ERRORs come at least two cycles apart and grant ERRORs at least four, so
  // with the priority below neither source forms a message while its last one waits. A
  // parser message that would find its slot still full holds the parser instead.
  logic        status_pend_q;
  logic [7:0]  status_tag_q;
  logic [1:0]  status_flags_q;
  logic [31:0] status_time_q;
  logic        overrun_pend_q;
  logic [7:0]  overrun_tag_q;
  logic        grant_pend_q;
  logic [3:0]  grant_err_q;
  logic [7:0]  grant_err_tag_q;
  logic        parse_pend_q;
  logic [31:0] parse_word_q;

  logic        grant_error;

  assign grant_error = grant_result && grant_code != 3'd0;

  // COMPOSER
  logic        second_q;        // STATUS word 1 goes out this cycle
  logic [31:0] second_word_q;
  logic [7:0]  dropped_q;
  logic [4:0]  room;
  logic        serve_status;
  logic        serve_overrun;
  logic        serve_grant;
  logic        serve_parse;
  logic        room_one;
  logic        room_two;
  logic        send;
  logic [31:0] send_word;

  // A word pushed last cycle is not yet in the free count.
  assign room = out_free - {4'd0, out_push};
  assign room_one = link_run && room >= 5'd1;
  assign room_two = link_run && room >= 5'd2;

  // overrun, grant, STATUS, parser
  assign serve_overrun = !second_q && overrun_pend_q;
  assign serve_grant = !second_q && !overrun_pend_q && grant_pend_q;
  assign serve_status = !second_q && !overrun_pend_q && !grant_pend_q && status_pend_q;
  assign serve_parse = !second_q && !overrun_pend_q && !grant_pend_q && !status_pend_q && parse_pend_q;
  assign parse_hold = perr_q && parse_pend_q && !serve_parse;

  always_comb begin
    send = 1'b0;
    send_word = 32'd0;
    if (serve_overrun) begin
      send = room_one;
      send_word = {TYPE_ERROR, ERROR_OVERRUN, 12'd0, TYPE_GRANT, overrun_tag_q};
    end else if (serve_grant) begin
      send = room_one;
      send_word = {TYPE_ERROR, grant_err_q, 12'd0, TYPE_GRANT, grant_err_tag_q};
    end else if (serve_status) begin
      send = room_two;
      send_word = {TYPE_STATUS, 2'b00, status_flags_q, dropped_q, 8'd0, status_tag_q};
    end else if (serve_parse) begin
      send = room_one;
      send_word = parse_word_q;
    end
  end

  // dropped message of this cycle
  logic served;
  logic drop;

  assign served = serve_status || serve_overrun || serve_grant || serve_parse;
  assign drop = served && !send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pend_q <= 1'b0;
      overrun_pend_q <= 1'b0;
      grant_pend_q <= 1'b0;
      parse_pend_q <= 1'b0;
      second_q <= 1'b0;
      dropped_q <= 8'd0;
      out_push <= 1'b0;
    end else begin
      if (status_req) begin
        status_pend_q <= 1'b1;
      end else if (serve_status) begin
        status_pend_q <= 1'b0;
      end
      if (overrun) begin
        overrun_pend_q <= 1'b1;
      end else if (serve_overrun) begin
        overrun_pend_q <= 1'b0;
      end
      if (grant_error) begin
        grant_pend_q <= 1'b1;
      end else if (serve_grant) begin
        grant_pend_q <= 1'b0;
      end
      if (perr_q && !parse_hold) begin
        parse_pend_q <= 1'b1;
      end else if (serve_parse) begin
        parse_pend_q <= 1'b0;
      end

      second_q <= serve_status && send;
      out_push <= send || (second_q && link_run);

      // STATUS restarts the count
      if (serve_status && send) begin
        dropped_q <= 8'd0;
      end else if (drop && dropped_q != 8'd255) begin
        dropped_q <= dropped_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_req) begin
      status_tag_q <= status_tag;
      status_flags_q <= status_flags;
      status_time_q <= timebase;
    end
    if (overrun) begin
      overrun_tag_q <= overrun_tag;
    end
    if (grant_error) begin
      grant_err_q <= {1'b0, grant_code};
      grant_err_tag_q <= result_tag_q;
    end
    if (perr_q && !parse_hold) begin
      parse_word_q <= {TYPE_ERROR, perr_code_q, 12'd0, header_type_q, header_low_q};
    end
    if (serve_status && send) begin
      second_word_q <= status_time_q;
    end
    if (send) begin
      out_word <= {!serve_status, send_word};
    end else begin
      out_word <= {1'b1, second_word_q};
    end
  end

endmodule
