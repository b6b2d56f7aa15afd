// Carries a pointer that jumps by whole frames into another clock by a toggle handshake.
module pointer_cross #(
  parameter int WIDTH = 10
) (
  input  logic             clk_src,
  input  logic             rst_src,
  input  logic             clear_src,   // back to zero and idle
  input  logic [WIDTH-1:0] value_src,
  input  logic             clk_dst,
  input  logic             rst_dst,
  input  logic             hold_dst,    // kept at zero and idle
  output logic [WIDTH-1:0] value_dst
);

  // A Gray pointer only crosses safely in steps of one. A commit moves the
  // pointer by a frame at once, so the value is held still in the source
  // domain and taken by the destination only after the request toggle has
  // passed its synchronizer.
  logic [WIDTH-1:0] held;
  logic             request;
  logic             request_dst;
  logic             acknowledge;
  logic             acknowledge_src;

  // SOURCE
  // The comparison is registered in two steps, bit by bit and then reduced,
  // to keep it off the load enable and shallow whatever the mapper makes of
  // a wide compare. It is two cycles late at most, and a load is never
  // followed by another before the acknowledge returns, so a stale result
  // only delays a load.
  logic [WIDTH-1:0] mismatch;
  logic             differs;

  sync_bit sync_acknowledge (
    .clk (clk_src),
    .rst (rst_src),
    .d   (acknowledge),
    .q   (acknowledge_src)
  );

  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      held     <= '0;
      request  <= 1'b0;
      mismatch <= '0;
      differs  <= 1'b0;
    end else if (clear_src) begin
      held     <= '0;
      request  <= 1'b0;
      mismatch <= '0;
      differs  <= 1'b0;
    end else begin
      mismatch <= held ^ value_src;
      differs  <= |mismatch;
      if (request == acknowledge_src && differs) begin
        held    <= value_src;
        request <= !request;
      end
    end
  end

  // DESTINATION
  sync_bit sync_request (
    .clk (clk_dst),
    .rst (rst_dst),
    .d   (request),
    .q   (request_dst)
  );

  always_ff @(posedge clk_dst or posedge rst_dst) begin
    if (rst_dst) begin
      value_dst   <= '0;
      acknowledge <= 1'b0;
    end else if (hold_dst) begin
      value_dst   <= '0;
      acknowledge <= 1'b0;
    end else if (request_dst != acknowledge) begin
      value_dst   <= held;
      acknowledge <= request_dst;
    end
  end

endmodule
