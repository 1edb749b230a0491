// Fabric input port that registers packet words and writes them into the input FIFO.
module bpp_fabric_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,            // no flush under way and the core out of reset

  // PORT
  input  logic        fab_in_valid,
  input  logic        fab_in_last,
  input  logic [31:0] fab_in_data,
  output logic        fab_in_ready,

  // FIFO WRITE SIDE
  input  logic [4:0]  fifo_free,
  output logic        fifo_push,
  output logic [32:0] fifo_word
);

  // PORT REGISTERS
  logic        valid_q;
  logic        last_q;
  logic [31:0] data_q;
  logic        ready_q;
  logic        offered_q;   // ready as the word in valid_q saw it

  always_ff @(posedge clk) begin
    last_q <= fab_in_last;
    data_q <= fab_in_data;
  end

  // PACKET TRACKING
  // After a flush that cut a packet, the rest of that packet is taken and thrown away,
  // so the parser starts on a header. A fabric reset restarts the sender and clears this.
  logic accepted;
  logic open_next;
  logic drop_next;
  logic open_q;     // the sender is inside a packet
  logic drop_q;

  assign accepted = valid_q && offered_q;
  assign open_next = accepted ? !last_q : open_q;
  assign drop_next = (drop_q && !(accepted && last_q)) || (!run && open_next);

  assign fifo_push = accepted && run && !drop_q;
  assign fifo_word = {last_q, data_q};

  // READY
  // A word taken now is written in the next cycle, and one more may be taken while this
  // ready is still out, so room for the pending writes and one more word is needed.
  logic [2:0] room_needed;
  logic       ready_next;

  assign room_needed = 3'd1 + {2'd0, fifo_push} + {2'd0, ready_q};
  assign ready_next = run && fifo_free >= {2'd0, room_needed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      offered_q <= 1'b0;
      ready_q <= 1'b0;
      open_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      valid_q <= fab_in_valid;
      offered_q <= ready_q;
      ready_q <= ready_next;
      open_q <= open_next;
      drop_q <= drop_next;
    end
  end

  assign fab_in_ready = ready_q;

endmodule
