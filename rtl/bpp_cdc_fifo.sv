// Sixteen-word asynchronous FIFO with Gray pointers that a flush clears on each side.
module bpp_cdc_fifo #(
  parameter int WIDTH = 33
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,   // hold the write pointer at zero
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic [4:0]       wr_free,    // words the writer may still add

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,   // hold the read pointer at zero
  input  logic             rd_en,
  output logic [4:0]       rd_count,   // words the reader may take
  output logic [WIDTH-1:0] rd_data,    // word at the read pointer
  output logic [WIDTH-1:0] rd_next     // word after it
);

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // WRITE POINTER AND WORD STORE
  // The pointers have no reset of their own. The flush clears them once the other side
  // has stopped reading them, because a domain reset alone would show the other side a
  // pointer that jumps back.
  logic [4:0]       wr_ptr_q;
  logic [4:0]       wr_ptr_gray_q;
  logic [WIDTH-1:0] mem_q [16];

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr_q <= 5'd0;
      wr_ptr_gray_q <= 5'd0;
    end else if (wr_en) begin
      wr_ptr_q <= wr_ptr_q + 5'd1;
      wr_ptr_gray_q <= to_gray(wr_ptr_q + 5'd1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_clear) begin
      mem_q[wr_ptr_q[3:0]] <= wr_data;
    end
  end

  // READ POINTER
  logic [4:0] rd_ptr_q;
  logic [4:0] rd_ptr_gray_q;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr_q <= 5'd0;
      rd_ptr_gray_q <= 5'd0;
    end else if (rd_en) begin
      rd_ptr_q <= rd_ptr_q + 5'd1;
      rd_ptr_gray_q <= to_gray(rd_ptr_q + 5'd1);
    end
  end

  // POINTER CROSSINGS
  logic [4:0] rd_gray_seen;
  logic [4:0] wr_gray_seen;
  logic [4:0] rd_ptr_seen_q;
  logic [4:0] wr_ptr_seen_q;

  bpp_sync #(.WIDTH(5)) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_ptr_gray_q),
    .q     (rd_gray_seen)
  );

  bpp_sync #(.WIDTH(5)) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ptr_gray_q),
    .q     (wr_gray_seen)
  );

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      rd_ptr_seen_q <= 5'd0;
    end else begin
      rd_ptr_seen_q <= from_gray(rd_gray_seen);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      wr_ptr_seen_q <= 5'd0;
    end else begin
      wr_ptr_seen_q <= from_gray(wr_gray_seen);
    end
  end

  // LEVELS
  // Both counts lag the other side, so the writer sees too little room and the reader
  // too few words, never the reverse.
  assign wr_free = 5'd16 - (wr_ptr_q - rd_ptr_seen_q);
  assign rd_count = wr_ptr_seen_q - rd_ptr_q;

  // READ WORDS
  assign rd_data = mem_q[rd_ptr_q[3:0]];
  assign rd_next = mem_q[rd_ptr_q[3:0] + 4'd1];

endmodule
