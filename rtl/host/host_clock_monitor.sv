// Loss detector for a clock, timed in clk_osc.
module host_clock_monitor #(
  parameter int TIMEOUT  = 1024,  // clk_osc cycles without a divider edge
  parameter int TICK_BIT = 7      // divider bit watched in clk_osc
) (
  input  logic clk_watched,
  input  logic clk_osc,
  input  logic rst_osc,
  output logic lost
);

  // WATCHED DOMAIN
  // Each level of the watched bit must outlast a period of the slowest
  // clk_osc, or the samples could alias onto one level of a running clock.
  logic              rst_watched;
  logic [TICK_BIT:0] divider;

  reset_sync watched_reset (.clk(clk_watched), .rst_in(rst_osc), .rst_out(rst_watched));

  always_ff @(posedge clk_watched or posedge rst_watched) begin
    if (rst_watched) divider <= '0;
    else             divider <= divider + 1'b1;
  end

  // OSCILLATOR DOMAIN
  logic                         tick;
  logic                         tick_seen;
  logic [$clog2(TIMEOUT+1)-1:0] idle_count;

  sync_bit tick_sync (.clk(clk_osc), .rst(rst_osc), .d(divider[TICK_BIT]), .q(tick));

  always_ff @(posedge clk_osc or posedge rst_osc) begin
    if (rst_osc) begin
      tick_seen  <= 1'b0;
      idle_count <= '0;
      lost       <= 1'b0;
    end else begin
      tick_seen <= tick;
      if (tick != tick_seen) begin
        idle_count <= '0;
        lost       <= 1'b0;
      end else if (idle_count == $bits(idle_count)'(TIMEOUT)) begin
        lost <= 1'b1;
      end else begin
        idle_count <= idle_count + 1'b1;
      end
    end
  end

endmodule
