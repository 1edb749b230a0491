// Report sender that streams the offsets and the lane matrices to the equalizer in 13 beats.
module bpp_report #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic [7:0]          tag,
  input  logic [1:0]          flags,
  input  logic [2:0]          iters,
  input  logic [23:0]         cfo,
  input  logic [23:0]         sco,
  input  logic [LANES*96-1:0] mat_value,
  input  logic                rpt_ready,
  output logic [1:0]          mat_slot,
  output logic                busy,
  output logic                rpt_valid,
  output logic                rpt_last,
  output logic [63:0]         rpt_data,
  output logic                status_req,
  output logic [7:0]          status_tag,
  output logic [1:0]          status_flags
);

  // The output registers load whenever they are empty or their beat is taken, and
  // rpt_ready reaches that enable, here the enable of their clock gate, without a
  // register in between.
  logic advance;
  logic load_beat;

  assign advance = !rpt_valid || rpt_ready;
  assign load_beat = rpt_valid ? rpt_ready : start;
  assign busy = rpt_valid;

  // CLOCK GATE
  logic gate_enable;
  logic gclk;

  assign gate_enable = !rst_n || load_beat;

  bpp_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // BEAT POINTER
  // Beats 3m+1 to 3m+3 carry subcarriers 2m and 2m+1. The middle beat joins the top
  // third of subcarrier 2m, kept in carry_q, to the bottom third of subcarrier 2m+1,
  // which may sit in another slot. The pointer stops at subcarrier 7 so that mat_slot
  // never names a slot that the lanes do not have.
  logic [3:0] beat_q;    // next beat to load
  logic [1:0] third_q;   // its position among the three beats of a pair
  logic [1:0] lane_q;    // lane holding its subcarrier
  logic       step_subcarrier;

  assign step_subcarrier = third_q != 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 4'd1;
      third_q <= 2'd0;
      lane_q <= 2'd0;
      mat_slot <= 2'd0;
    end else if (advance) begin
      if (!rpt_valid) begin
        beat_q <= 4'd1;
        third_q <= 2'd0;
        lane_q <= 2'd0;
        mat_slot <= 2'd0;
      end else if (beat_q < 4'd12) begin
        beat_q <= beat_q + 4'd1;
        third_q <= (third_q == 2'd2) ? 2'd0 : third_q + 2'd1;
        if (step_subcarrier) begin
          if (lane_q == 2'(LANES - 1)) begin
            lane_q <= 2'd0;
            mat_slot <= mat_slot + 2'd1;
          end else begin
            lane_q <= lane_q + 2'd1;
          end
        end
      end else begin
        beat_q <= 4'd13;
      end
    end
  end

  // BEAT DATA
  logic [95:0] subcarrier;
  logic [63:0] first_beat;
  logic [63:0] next_beat;
  logic [31:0] carry_q;

  always_comb begin
    subcarrier = '0;
    for (int j = 0; j < LANES; j++) begin
      subcarrier = subcarrier | (mat_value[96*j +: 96] & {96{lane_q == 2'(j)}});
    end
  end

  always_comb begin
    next_beat = ({64{third_q == 2'd0}} & subcarrier[63:0])
              | ({64{third_q == 2'd1}} & {subcarrier[31:0], carry_q})
              | ({64{third_q == 2'd2}} & subcarrier[95:32]);
  end

  assign first_beat = {tag, 2'b00, flags, 1'b0, iters, cfo, sco};

  always_ff @(posedge gclk) begin
    rpt_data <= rpt_valid ? next_beat : first_beat;
    if (third_q == 2'd0) begin
      carry_q <= subcarrier[95:64];
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
      status_req <= 1'b0;
    end else begin
      status_req <= rpt_valid && rpt_ready && rpt_last;
      if (!rpt_valid) begin
        rpt_valid <= start;
      end else if (rpt_ready && rpt_last) begin
        rpt_valid <= 1'b0;
      end
      if (advance) begin
        rpt_last <= rpt_valid && beat_q == 4'd12;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_tag <= 8'd0;
      status_flags <= 2'd0;
    end else if (start && !rpt_valid) begin
      status_tag <= tag;
      status_flags <= flags;
    end
  end

endmodule
