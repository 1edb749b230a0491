// Fabric output port that sends each message whole from its own buffer.
module bpp_fabric_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,            // no flush under way and the core out of reset

  // FIFO READ SIDE
  input  logic [4:0]  fifo_count,
  input  logic [32:0] fifo_word,
  input  logic [32:0] fifo_next,
  output logic        fifo_pop,

  // PORT
  output logic        fab_out_valid,
  output logic        fab_out_last,
  output logic [31:0] fab_out_data,
  input  logic        fab_out_ready
);

  // MESSAGE START
  // A message has one or two words. It starts only when all of it is in the FIFO and
  // both words are copied out at once, so a flush or a core reset that follows can't
  // cut it. The second pointer step is skipped if a flush has begun, since the flush
  // clears the pointer anyway.
  logic        valid_q;
  logic        last_q;
  logic [31:0] data_q;
  logic        second_q;        // second word waits in the buffer
  logic [31:0] second_data_q;
  logic        owe_q;           // read pointer still owes the second step
  logic        whole;
  logic        start;
  logic        advance;

  assign whole = fifo_count != 5'd0 && (fifo_word[32] || fifo_count >= 5'd2);
  assign start = run && whole && !valid_q && !second_q && !owe_q;
  assign fifo_pop = start || (owe_q && run);

  // fab_out_ready reaches the load enable of the output registers directly.
  assign advance = fab_out_ready || !valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      second_q <= 1'b0;
      owe_q <= 1'b0;
    end else begin
      owe_q <= start && !fifo_word[32];
      if (start) begin
        valid_q <= 1'b1;
        last_q <= fifo_word[32];
        second_q <= !fifo_word[32];
      end else if (advance) begin
        valid_q <= second_q;
        last_q <= second_q;
        second_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q <= 32'd0;
    end else if (start) begin
      data_q <= fifo_word[31:0];
    end else if (advance && second_q) begin
      data_q <= second_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      second_data_q <= fifo_next[31:0];
    end
  end

  assign fab_out_valid = valid_q;
  assign fab_out_last = last_q;
  assign fab_out_data = data_q;

endmodule
