// Event counters of one clock domain, snapshotted for reading from clk_ctrl.
module host_stats #(
  parameter int               COUNT        = 4,     // counter slots, at least 4
  parameter logic [COUNT-1:0] USED         = '1,    // slots with an event input
  parameter int               STATUS_WIDTH = 1,
  parameter int               TIMEOUT      = 1024,  // clk_ctrl cycles
  parameter int               ADDR_BITS    = $clog2(COUNT)
) (
  // SOURCE DOMAIN
  input  logic                    clk_src,
  input  logic                    rst_src,
  // Slots outside USED have no counter, so their event bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COUNT-1:0]        events,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STATUS_WIDTH-1:0] status_src,

  // CONTROL DOMAIN
  input  logic                    clk_ctrl,
  input  logic                    rst_ctrl,
  input  logic                    snap_start,
  output logic                    snap_busy,
  output logic                    snap_stale,
  output logic                    snap_fresh,
  input  logic [ADDR_BITS-1:0]    rd_addr,
  output logic [31:0]             rd_data,
  output logic [STATUS_WIDTH-1:0] status_ctrl
);

  localparam int PEND_BITS = $clog2(COUNT + 1);
  localparam int GROUPS    = (COUNT + 15) / 16;
  localparam logic [ADDR_BITS-1:0] LAST = ADDR_BITS'(COUNT - 1);

  // SCAN POSITION
  // Each slot is visited once every COUNT cycles. Its pending events are
  // added to its RAM word in a five-stage read-modify-write, so no slot is
  // read again before its previous sum is written.
  logic [COUNT-1:0]     visit;
  logic [ADDR_BITS-1:0] index [5];
  logic [3:1]           clearing;                // aligned with index[1..3]
  logic [4:1]           snapping;
  logic                 pass_active;
  logic                 first_pass;
  logic                 req_src;
  logic                 req;
  logic                 ack;
  logic [STATUS_WIDTH-1:0] status_shadow;

  sync_bit req_sync (.clk(clk_src), .rst(rst_src), .d(req), .q(req_src));

  // A pass starts only when the previous one has left the pipeline.
  logic pass_start;

  assign pass_start = req_src && !ack && !pass_active && snapping == '0;

  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      visit       <= COUNT'(1);
      for (int s = 0; s < 5; s++) index[s] <= '0;
      clearing    <= '0;
      snapping    <= '0;
      pass_active <= 1'b0;
      first_pass  <= 1'b1;
      ack         <= 1'b0;
    end else begin
      visit    <= {visit[COUNT-2:0], visit[COUNT-1]};
      index[0] <= (index[0] == LAST) ? '0 : index[0] + 1'b1;
      for (int s = 1; s < 5; s++) index[s] <= index[s-1];
      clearing <= {clearing[2:1], first_pass};
      snapping <= {snapping[3:1], pass_active};

      if (index[0] == LAST) begin
        first_pass  <= 1'b0;
        pass_active <= pass_start;
      end

      if (snapping[4] && index[4] == LAST) ack <= 1'b1;
      else if (!req_src)                    ack <= 1'b0;
    end
  end

  // Status words are taken in the cycle after the snapshot pass starts,
  // through a registered enable, because they fan out wide.
  logic status_load;

  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) status_load <= 1'b0;
    else         status_load <= index[0] == LAST && pass_start;
  end

  always_ff @(posedge clk_src) begin
    if (status_load) status_shadow <= status_src;
  end

  // PENDING EVENTS
  // Events are registered before the adder, because some come through deep
  // logic in other units. A visit therefore counts the events up to the
  // cycle before it, and clears the pending count.
  // The selects are taken modulo COUNT only to keep them in range for the
  // padding slots, which the first condition already excludes.
  logic [PEND_BITS-1:0] pending_sum [16*GROUPS];   // padded to whole groups

  for (genvar i = 0; i < 16 * GROUPS; i++) begin : slot
    if (i < COUNT && USED[i % COUNT]) begin : counted
      logic                 event_held;
      logic [PEND_BITS-1:0] pending;

      always_ff @(posedge clk_src or posedge rst_src) begin
        if (rst_src) event_held <= 1'b0;
        else         event_held <= events[i % COUNT];
      end

      assign pending_sum[i] = pending + PEND_BITS'(event_held);

      // The visit clears the count through the data input, not the
      // flops' set/reset, so every slot shares the domain reset as its only
      // control set and the counters pack with their adders.
      always_ff @(posedge clk_src or posedge rst_src) begin
        if (rst_src) pending <= '0;
        else         pending <= visit[i % COUNT] ? '0 : pending_sum[i];
      end
    end else begin : empty
      assign pending_sum[i] = '0;
    end
  end

  // AMOUNT SELECT
  // The visit vector is one-hot, so an OR tree selects the visited slot.
  logic [16*GROUPS-1:0] visit_padded;
  logic [PEND_BITS-1:0] group_selected [GROUPS];
  logic [PEND_BITS-1:0] group_amount [GROUPS];
  logic [PEND_BITS-1:0] all_selected;
  logic [PEND_BITS-1:0] amount;

  assign visit_padded = (16*GROUPS)'(visit);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_selected[g] = '0;
      for (int k = 0; k < 16; k++) begin
        if (visit_padded[16*g + k]) group_selected[g] = group_selected[g] | pending_sum[16*g + k];
      end
    end

    all_selected = '0;
    for (int g = 0; g < GROUPS; g++) all_selected = all_selected | group_amount[g];
  end

  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      for (int g = 0; g < GROUPS; g++) group_amount[g] <= '0;
      amount <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) group_amount[g] <= group_selected[g];
      amount <= all_selected;
    end
  end

  // COUNTER UPDATE
  // Counters wrap at 2^32. A slot's first pass after reset ignores the RAM,
  // which clears it. The RAM output is registered before the adder because
  // the block RAM's clock-to-output alone takes about 4 ns.
  logic [31:0]          count_read;
  logic [31:0]          count_held;
  logic [PEND_BITS-1:0] amount_held;
  logic [31:0]          count_sum;

  // The scan never reads a slot in the cycle it is written, so the RAM is
  // marked to need no read-during-write bypass, which would add a LUT
  // behind the block RAM output.
  (* no_rw_check *) logic [31:0] counter_ram [2**ADDR_BITS];

  always_ff @(posedge clk_src) begin
    counter_ram[index[4]] <= count_sum;
    count_read <= counter_ram[index[1]];
  end

  always_ff @(posedge clk_src) begin
    count_held  <= count_read;
    amount_held <= amount;
    count_sum   <= (clearing[3] ? 32'd0 : count_held) + 32'(amount_held);
  end

  dc_ram #(.WIDTH(32), .DEPTH_LOG2(ADDR_BITS)) shadow_ram (
    .wr_clk  (clk_src),
    .wr_en   (snapping[4]),
    .wr_addr (index[4]),
    .wr_data (count_sum),
    .rd_clk  (clk_ctrl),
    .rd_en   (1'b1),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  assign status_ctrl = status_shadow;

  // CONTROL SIDE
  // The acknowledge stages have no reset, so after a clk_ctrl reset a new
  // request waits for the real acknowledge to fall.
  typedef enum logic [1:0] {IDLE, REQUEST, RELEASE} state_t;

  state_t      state;
  logic [1:0]  ack_stages;
  logic        ack_ctrl;
  logic        pending_request;
  logic        in_flight;
  logic [$clog2(TIMEOUT+1)-1:0] timer;

  always_ff @(posedge clk_ctrl) ack_stages <= {ack_stages[0], ack};
  assign ack_ctrl = ack_stages[1];

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      state           <= IDLE;
      req             <= 1'b0;
      pending_request <= 1'b0;
      in_flight       <= 1'b0;
      timer           <= '0;
      snap_stale      <= 1'b0;
      snap_fresh      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pending_request && !ack_ctrl) begin
            req             <= 1'b1;
            pending_request <= 1'b0;
            in_flight       <= 1'b1;
            state           <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_ctrl) begin
            req        <= 1'b0;
            in_flight  <= 1'b0;
            snap_stale <= 1'b0;
            snap_fresh <= 1'b1;
            state      <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack_ctrl) state <= IDLE;
        end
        default: state <= IDLE;
      endcase

      // timeout
      if (snap_start) begin
        pending_request <= 1'b1;
        timer           <= '0;
      end else if (pending_request || in_flight) begin
        if (timer == $bits(timer)'(TIMEOUT)) begin
          snap_stale      <= 1'b1;
          pending_request <= 1'b0;
          in_flight       <= 1'b0;
        end else begin
          timer <= timer + 1'b1;
        end
      end
    end
  end

  assign snap_busy = pending_request || in_flight;

endmodule
