// Power-on and lock sequencer on the internal oscillator, and the per-domain resets.
module resets #(
  parameter int POR_CYCLES    = 64,      // clk_osc cycles, about 103 ns each
  parameter int LOCK_TIMEOUT  = 262144,  // 27 ms, above the PLL lock time
  parameter int LOCK_STABLE   = 64,
  parameter int ALIGN_TIMEOUT = 2048,    // 210 us
  parameter int STEP_CYCLES   = 8,       // hold time of each divider sync step
  parameter int REF_TICK_BIT  = 4,       // 640 ns a level
  parameter int RXC_TICK_BIT  = 7,       // 1.02 us a level
  parameter int QUIET_LIMIT   = 128      // clk_osc cycles without a change of the watched bit
) (
  input  logic       clk_osc,
  input  logic       clk_ref,

  // CLOCKING
  /* verilator lint_off PROCASSINIT */
  output logic       pll_reset     = 1'b1,
  output logic       eclk_stop     = 1'b1,
  output logic       divider_reset = 1'b1,
  output logic       align_reset   = 1'b1,
  output logic       lanes_start   = 1'b0,  // clk_osc level, retimed by lane_io
  /* verilator lint_on PROCASSINIT */
  input  logic       pll_locked,
  input  logic       aligned_left,      // clk_radio
  input  logic       aligned_right,     // clk_lane_right
  input  logic       align_failed_left,
  input  logic       align_failed_right,

  // DOMAIN CLOCKS
  input  logic       clk_radio,
  input  logic       clk_lane_right,
  input  logic       clk_packet,
  input  logic       clk_ctrl,
  input  logic       clk_rgmii_tx,
  input  logic [3:0] clk_rgmii_rx,

  // SOFT RESETS FROM THE HOST (flop outputs, any domain)
  input  logic       soft_reset_all,
  input  logic       soft_reset_radio,
  input  logic       soft_reset_packet,
  input  logic       soft_reset_rgmii_tx,
  input  logic       soft_reset_ref,
  input  logic [3:0] soft_reset_port,

  // DOMAIN RESETS
  output logic       rst_ref,
  output logic       rst_ctrl,
  output logic       rst_packet,
  output logic       rst_rgmii_tx,
  output logic [3:0] rst_rgmii_tx_port,
  output logic [3:0] rst_rgmii_rx,
  output logic       rst_radio,
  output logic       rst_gearing_left,  // clk_radio
  output logic       rst_gearing_right, // clk_lane_right
  output logic       rst_lanes,         // mesochronous FIFO, asynchronous

  // STATUS (clk_osc)
  output logic       rst_osc,           // power-on only, kept through relocks
  output logic       ref_present,
  output logic       locked_osc,
  output logic       aligned_osc,
  output logic       align_failed_osc,
  output logic [3:0] rxc_present
);

  // POWER-ON
  // The count and the flag have no reset and start from their configuration
  // values. Every other flop of the sequencer is declared with its reset
  // value as a start value too, which is what GSR gives it in the device, so
  // that no release in simulation waits on a random start value.
  /* verilator lint_off PROCASSINIT */
  logic [$clog2(POR_CYCLES+1)-1:0] por_count = '0;
  logic                            por       = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_osc) begin
    if (por_count != POR_CYCLES[$bits(por_count)-1:0]) por_count <= por_count + 1'b1;
    por <= (por_count != POR_CYCLES[$bits(por_count)-1:0]);
  end

  assign rst_osc = por;

  // REFERENCE PRESENCE
  // clk_ref is divided in its own domain and the watched bit must keep
  // changing in clk_osc, which works whether or not clk_ref runs. A level of
  // the bit outlasts the slowest clk_osc period, so a running clock is never
  // sampled on one level only, and the quiet limit outlasts a level at the
  // fastest clk_osc, so a running clock is never declared lost.
  /* verilator lint_off PROCASSINIT */
  logic                  rst_ref_divider;
  logic [REF_TICK_BIT:0] ref_divider       = '0;
  logic                  ref_slow;
  logic                  ref_slow_previous = 1'b0;
  logic [7:0]            ref_quiet         = '1;
  /* verilator lint_on PROCASSINIT */

  reset_sync ref_divider_reset (.clk(clk_ref), .rst_in(por), .rst_out(rst_ref_divider));

  always_ff @(posedge clk_ref or posedge rst_ref_divider) begin
    if (rst_ref_divider) ref_divider <= '0;
    else                 ref_divider <= ref_divider + 1'b1;
  end

  sync_bit ref_slow_sync (.clk(clk_osc), .rst(por), .d(ref_divider[REF_TICK_BIT]), .q(ref_slow));

  always_ff @(posedge clk_osc or posedge por) begin
    if (por) begin
      ref_slow_previous <= 1'b0;
      ref_quiet         <= '1;
    end else begin
      ref_slow_previous <= ref_slow;
      if (ref_slow != ref_slow_previous) ref_quiet <= '0;
      else if (ref_quiet != '1)          ref_quiet <= ref_quiet + 1'b1;
    end
  end

  assign ref_present = (ref_quiet < 8'(QUIET_LIMIT));

  // RECEIVE CLOCK PRESENCE
  for (genvar p = 0; p < 4; p++) begin : g_rxc
    /* verilator lint_off PROCASSINIT */
    logic                  rst_rxc_divider;
    logic [RXC_TICK_BIT:0] rxc_divider       = '0;
    logic                  rxc_slow;
    logic                  rxc_slow_previous = 1'b0;
    logic [7:0]            rxc_quiet         = '1;
    /* verilator lint_on PROCASSINIT */

    reset_sync rxc_divider_reset (.clk(clk_rgmii_rx[p]), .rst_in(por), .rst_out(rst_rxc_divider));

    always_ff @(posedge clk_rgmii_rx[p] or posedge rst_rxc_divider) begin
      if (rst_rxc_divider) rxc_divider <= '0;
      else                 rxc_divider <= rxc_divider + 1'b1;
    end

    sync_bit rxc_slow_sync (.clk(clk_osc), .rst(por), .d(rxc_divider[RXC_TICK_BIT]), .q(rxc_slow));

    always_ff @(posedge clk_osc or posedge por) begin
      if (por) begin
        rxc_slow_previous <= 1'b0;
        rxc_quiet         <= '1;
      end else begin
        rxc_slow_previous <= rxc_slow;
        if (rxc_slow != rxc_slow_previous) rxc_quiet <= '0;
        else if (rxc_quiet != '1)          rxc_quiet <= rxc_quiet + 1'b1;
      end
    end

    assign rxc_present[p] = (rxc_quiet < 8'(QUIET_LIMIT));
  end

  // INPUTS TO clk_osc
  logic full_reset_request;
  logic left_done;
  logic right_done;
  logic left_failed;
  logic right_failed;

  sync_bit #(.WIDTH(6)) status_sync (
    .clk (clk_osc),
    .rst (por),
    .d   ({soft_reset_all, pll_locked, aligned_left, aligned_right, align_failed_left, align_failed_right}),
    .q   ({full_reset_request, locked_osc, left_done, right_done, left_failed, right_failed})
  );

  assign aligned_osc      = left_done & right_done;
  assign align_failed_osc = left_failed | right_failed;

  // SEQUENCER
  typedef enum logic [3:0] {
    WAIT_REF, PLL_RESET, WAIT_LOCK, STOP_EDGE, RESET_DIVIDER, RELEASE_DIVIDER,
    START_EDGE, ALIGN, START_LANES, RUN
  } state_t;

  /* verilator lint_off PROCASSINIT */
  state_t      state  = WAIT_REF;
  logic [17:0] timer  = '0;
  logic [7:0]  stable = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_osc or posedge por) begin
    if (por) begin
      state  <= WAIT_REF;
      timer  <= '0;
      stable <= '0;
    end else begin
      timer <= timer + 1'b1;

      if (!ref_present) begin
        state <= WAIT_REF;
        timer <= '0;
      end else if (state > WAIT_LOCK && (!locked_osc || full_reset_request)) begin
        state <= PLL_RESET;
        timer <= '0;
      end else begin
        case (state)
          WAIT_REF: begin
            state <= PLL_RESET;
            timer <= '0;
          end

          PLL_RESET: begin
            if (timer == 18'(STEP_CYCLES)) begin
              state  <= WAIT_LOCK;
              timer  <= '0;
              stable <= '0;
            end
          end

          WAIT_LOCK: begin
            stable <= locked_osc ? stable + 1'b1 : '0;
            if (stable == 8'(LOCK_STABLE)) begin
              state <= STOP_EDGE;
              timer <= '0;
            end else if (timer == 18'(LOCK_TIMEOUT - 1)) begin
              state <= PLL_RESET;
              timer <= '0;
            end
          end

          // Edge clock stop, divider reset and restart, as the gearing needs.
          STOP_EDGE, RESET_DIVIDER, RELEASE_DIVIDER, START_EDGE: begin
            if (timer == 18'(STEP_CYCLES)) begin
              state <= state_t'(state + 1'b1);
              timer <= '0;
            end
          end

          ALIGN: begin
            if (left_done && right_done) begin
              state <= START_LANES;
              timer <= '0;
            end else if (left_failed || right_failed || timer == 18'(ALIGN_TIMEOUT)) begin
              state <= STOP_EDGE;
              timer <= '0;
            end
          end

          START_LANES: begin
            if (timer == 18'(STEP_CYCLES)) begin
              state <= RUN;
              timer <= '0;
            end
          end

          default: timer <= '0;
        endcase
      end
    end
  end

  // Decoded from the state into flops, because they drive asynchronous
  // resets and must not glitch.
  /* verilator lint_off PROCASSINIT */
  logic ref_down    = 1'b1;
  logic clocks_down = 1'b1;
  /* verilator lint_off SYNCASYNCNET */
  logic lanes_down  = 1'b1;
  /* verilator lint_on SYNCASYNCNET */
  logic radio_down  = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_osc or posedge por) begin
    if (por) begin
      pll_reset     <= 1'b1;
      eclk_stop     <= 1'b1;
      divider_reset <= 1'b1;
      align_reset   <= 1'b1;
      lanes_start   <= 1'b0;
      ref_down      <= 1'b1;
      clocks_down   <= 1'b1;
      lanes_down    <= 1'b1;
      radio_down    <= 1'b1;
    end else begin
      pll_reset     <= (state == WAIT_REF) || (state == PLL_RESET);
      eclk_stop     <= (state <= RELEASE_DIVIDER);
      divider_reset <= (state <= RESET_DIVIDER);
      align_reset   <= (state < ALIGN);
      lanes_start   <= (state >= START_LANES);
      ref_down      <= (state == WAIT_REF);
      clocks_down   <= (state < STOP_EDGE);
      lanes_down    <= (state < START_LANES);
      radio_down    <= (state < RUN);
    end
  end

  // DOMAIN RESETS
  // Each is asserted asynchronously and released on its own clock.
  logic rst_ctrl_local;
  logic rst_packet_local;
  logic rst_radio_local;

  reset_sync ref_reset       (.clk(clk_ref),        .rst_in(ref_down || soft_reset_ref),             .rst_out(rst_ref));
  reset_sync ctrl_reset      (.clk(clk_ctrl),       .rst_in(clocks_down),                          .rst_out(rst_ctrl_local));
  reset_sync packet_reset    (.clk(clk_packet),     .rst_in(clocks_down || soft_reset_packet),     .rst_out(rst_packet_local));
  reset_sync rgmii_tx_reset  (.clk(clk_rgmii_tx),   .rst_in(clocks_down || soft_reset_rgmii_tx),   .rst_out(rst_rgmii_tx));
  reset_sync radio_reset     (.clk(clk_radio),      .rst_in(radio_down || soft_reset_radio),       .rst_out(rst_radio_local));
  reset_sync gearing_left    (.clk(clk_radio),      .rst_in(lanes_down),                           .rst_out(rst_gearing_left));
  reset_sync gearing_right   (.clk(clk_lane_right), .rst_in(lanes_down),                           .rst_out(rst_gearing_right));

  assign rst_lanes = lanes_down;

  // GLOBAL RESET BUFFERS
  // The packet and radio resets reach most flops of the design. On fabric
  // routing their release crossed the die and failed setup, so each runs on
  // a global network like a clock. The ctrl reset (2,200 flops) joins them,
  // because its fabric tree sat in the congested middle of the die, where
  // nextpnr had left it when it promoted the two larger resets.
  DCCA ctrl_reset_buffer   (.CLKI(rst_ctrl_local),   .CE(1'b1), .CLKO(rst_ctrl));
  DCCA packet_reset_buffer (.CLKI(rst_packet_local), .CE(1'b1), .CLKO(rst_packet));
  DCCA radio_reset_buffer  (.CLKI(rst_radio_local),  .CE(1'b1), .CLKO(rst_radio));

  for (genvar p = 0; p < 4; p++) begin : g_port
    reset_sync tx_reset (
      .clk     (clk_rgmii_tx),
      .rst_in  (clocks_down || soft_reset_rgmii_tx || soft_reset_port[p]),
      .rst_out (rst_rgmii_tx_port[p])
    );

    reset_sync rx_reset (
      .clk     (clk_rgmii_rx[p]),
      .rst_in  (clocks_down || soft_reset_port[p]),
      .rst_out (rst_rgmii_rx[p])
    );
  end

endmodule
