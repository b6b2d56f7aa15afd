// Four-entry dual-clock FIFO in flip-flops for the words on their way to the wire.
module word_fifo #(
  parameter int WIDTH = 68
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic [2:0]       wr_level,
  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  // RESETS
  // A reset of either side clears both, so neither keeps a stale pointer.
  // The read reset reaches the write side through two flops, because the
  // write side's level leads into logic that runs on through it. The read
  // side is then held until the write side has left reset. rd_rst must
  // last three wr_clk cycles, so that the write side is in reset before
  // the read side leaves it.
  logic read_seen;
  logic read_reset;
  logic wr_side_rst;
  logic rd_side_rst;

  keep_ff #(.RESET_VALUE(1'b1)) read_first  (.clk(wr_clk), .rst(1'b0), .d(rd_rst),    .q(read_seen));
  keep_ff #(.RESET_VALUE(1'b1)) read_second (.clk(wr_clk), .rst(1'b0), .d(read_seen), .q(read_reset));

  reset_sync reset_write (.clk(wr_clk), .rst_in(wr_rst | read_reset),  .rst_out(wr_side_rst));
  reset_sync reset_read  (.clk(rd_clk), .rst_in(rd_rst | wr_side_rst), .rst_out(rd_side_rst));

  function automatic logic [2:0] to_gray(logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  logic [WIDTH-1:0] slots [4];
  logic [2:0]       wr_ptr;
  logic [2:0]       wr_gray;
  logic [2:0]       wr_gray_rd;
  logic [2:0]       rd_ptr;
  logic [2:0]       rd_gray;
  logic [2:0]       rd_gray_wr;

  // WRITE SIDE
  // A write beyond four entries is the caller's error and is dropped.
  sync_bit #(.WIDTH(3)) sync_read (
    .clk (wr_clk),
    .rst (wr_side_rst),
    .d   (rd_gray),
    .q   (rd_gray_wr)
  );

  assign wr_level = wr_ptr - from_gray(rd_gray_wr);

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_en && wr_level != 3'd4) begin
      wr_ptr  <= wr_ptr + 3'd1;
      wr_gray <= to_gray(wr_ptr + 3'd1);
    end
  end

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      for (int i = 0; i < 4; i++) slots[i] <= '0;
    end else if (wr_en && wr_level != 3'd4) begin
      slots[wr_ptr[1:0]] <= wr_data;
    end
  end

  // READ SIDE
  sync_bit #(.WIDTH(3)) sync_write (
    .clk (rd_clk),
    .rst (rd_side_rst),
    .d   (wr_gray),
    .q   (wr_gray_rd)
  );

  assign rd_empty = rd_side_rst || (wr_gray_rd == rd_gray);
  assign rd_data  = slots[rd_ptr[1:0]];

  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_ptr  <= rd_ptr + 3'd1;
      rd_gray <= to_gray(rd_ptr + 3'd1);
    end
  end

endmodule
