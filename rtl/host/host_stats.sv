// Event counters of one clock domain, snapshotted for reading from clk_ctrl.
module host_stats #(
  parameter int               COUNT        = 4,     // counter slots, 4 to 127
  parameter logic [COUNT-1:0] USED         = '1,    // slots with an event input
  parameter int               STATUS_WIDTH = 1,
  parameter int               TIMEOUT      = 1024,  // clk_ctrl cycles
  parameter bit               BLOCK_RAMS   = 1'b1,  // counters and shadow in block RAM, else in LUTs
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
  // Events are registered before they are counted, because some come
  // through deep logic in other units. A visit therefore counts the events
  // up to the cycle before it, and clears the pending count.
  // A pending count is a shift register with XNOR feedback that steps once
  // per event, so it needs no carry chain. Its state and the event held in
  // the visit cycle are turned into a number by a ROM after the select.
  // The selects are taken modulo COUNT only to keep them in range for the
  // padding slots, which the first condition already excludes.
  localparam int TAP = (PEND_BITS == 3) ? 1 : (PEND_BITS == 4) ? 2 : (PEND_BITS == 5) ? 2 :
                       (PEND_BITS == 6) ? 4 : 5;   // taps of a maximal-length sequence

  function automatic logic [PEND_BITS-1:0] step(input logic [PEND_BITS-1:0] state);
    return {state[PEND_BITS-2:0], ~(state[PEND_BITS-1] ^ state[TAP])};
  endfunction

  function automatic bit sequence_repeats();
    logic [PEND_BITS-1:0] state = '0;
    logic [PEND_BITS-1:0] later;
    for (int k = 0; k < COUNT; k++) begin
      later = state;
      for (int j = k + 1; j < COUNT; j++) begin
        later = step(later);
        if (later == state) return 1'b1;
      end
      state = step(state);
    end
    return 1'b0;
  endfunction

  if (PEND_BITS > 7 || sequence_repeats()) begin : sequence_check
    $error("host_stats: no pending-count sequence of %0d states at %0d bits", COUNT, PEND_BITS);
  end

  logic [PEND_BITS:0] visited [16*GROUPS];   // event and state, padded to whole groups

  for (genvar i = 0; i < 16 * GROUPS; i++) begin : slot
    if (i < COUNT && USED[i % COUNT]) begin : counted
      logic                 event_held;
      logic [PEND_BITS-1:0] pending;

      always_ff @(posedge clk_src or posedge rst_src) begin
        if (rst_src) event_held <= 1'b0;
        else         event_held <= events[i % COUNT];
      end

      assign visited[i] = {event_held, pending};

      // The visit clears the count through the data input, not the
      // flops' set/reset, and an event steps it through an XOR rather than
      // a hold, which synthesis would turn into a clock enable. Every slot
      // thus shares the domain reset as its only control set.
      logic [PEND_BITS-1:0] change;

      assign change = {PEND_BITS{event_held}} & (pending ^ step(pending));

      always_ff @(posedge clk_src or posedge rst_src) begin
        if (rst_src) pending <= '0;
        else         pending <= visit[i % COUNT] ? '0 : pending ^ change;
      end
    end else begin : empty
      assign visited[i] = '0;
    end
  end

  // AMOUNT SELECT
  // The visit vector is one-hot, so an OR tree selects the visited slot.
  logic [16*GROUPS-1:0] visit_padded;
  logic [PEND_BITS:0]   group_selected [GROUPS];
  logic [PEND_BITS:0]   group_state [GROUPS];
  logic [PEND_BITS:0]   all_selected;

  assign visit_padded = (16*GROUPS)'(visit);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_selected[g] = '0;
      for (int k = 0; k < 16; k++) begin
        if (visit_padded[16*g + k]) group_selected[g] = group_selected[g] | visited[16*g + k];
      end
    end

    all_selected = '0;
    for (int g = 0; g < GROUPS; g++) all_selected = all_selected | group_state[g];
  end

  always_ff @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      for (int g = 0; g < GROUPS; g++) group_state[g] <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) group_state[g] <= group_selected[g];
    end
  end

  // AMOUNT DECODE
  // The decode is read in two registered stages, the second of which is
  // amount_held. Neither has a reset, because the group registers clear to
  // a state that reads as 0.
  (* rom_style = "logic" *) logic [PEND_BITS-1:0] decode [2**(PEND_BITS+1)];
  logic [PEND_BITS-1:0] amount_held;

  initial begin
    logic [PEND_BITS-1:0] state;
    for (int a = 0; a < 2**(PEND_BITS+1); a++) decode[a] = '0;
    state = '0;
    for (int k = 0; k < COUNT; k++) begin
      decode[{1'b0, state}] = PEND_BITS'(k);
      decode[{1'b1, state}] = PEND_BITS'(k + 1);
      state = step(state);
    end
  end

`ifdef SYNTHESIS
  // Words of the decode as the block RAM's INITVAL rows of 16 x 18 bits.
  function automatic logic [319:0] rows(input int group);
    logic [319:0]         values = '0;
    logic [PEND_BITS-1:0] state = '0;
    int                   address;
    for (int k = 0; k < COUNT; k++) begin
      for (int e = 0; e < 2; e++) begin
        address = e * 2**PEND_BITS + int'(state);
        if (address / 16 == group) values[(address % 16) * 20 +: 18] = 18'(k + e);
      end
      state = step(state);
    end
    return values;
  endfunction

  localparam bit DECODE_BLOCK = PEND_BITS > 4;
`else
  localparam bit DECODE_BLOCK = 1'b0;
`endif

  if (!DECODE_BLOCK) begin : decode_logic
    logic [PEND_BITS-1:0] amount;

    always_ff @(posedge clk_src) begin
      amount      <= decode[all_selected];
      amount_held <= amount;
    end
  end
`ifdef SYNTHESIS
  else begin : decode_block
    // A large decode is a block RAM with its output register, instantiated
    // because Yosys does not infer that register. An unregistered read
    // would leave about 2 ns for the route to the next flop.
    logic [13:0] address;
    logic [17:0] dout;

    assign address     = 14'(all_selected) << 4;
    assign amount_held = dout[PEND_BITS-1:0];

    DP16KD #(
      .DATA_WIDTH_A        (18),
      .DATA_WIDTH_B        (18),
      .REGMODE_A           ("NOREG"),
      .REGMODE_B           ("OUTREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A          ("0b000"),
      .CSDECODE_B          ("0b000"),
      .WRITEMODE_A         ("NORMAL"),
      .WRITEMODE_B         ("NORMAL"),
      .GSR                 ("DISABLED"),
      .INITVAL_00 (rows(0)),  .INITVAL_01 (rows(1)),  .INITVAL_02 (rows(2)),  .INITVAL_03 (rows(3)),
      .INITVAL_04 (rows(4)),  .INITVAL_05 (rows(5)),  .INITVAL_06 (rows(6)),  .INITVAL_07 (rows(7)),
      .INITVAL_08 (rows(8)),  .INITVAL_09 (rows(9)),  .INITVAL_0A (rows(10)), .INITVAL_0B (rows(11)),
      .INITVAL_0C (rows(12)), .INITVAL_0D (rows(13)), .INITVAL_0E (rows(14)), .INITVAL_0F (rows(15))
    ) rom (
      .CLKA (clk_src), .CEA (1'b0), .OCEA (1'b0), .WEA (1'b0), .RSTA (1'b0),
      .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
      .ADA0 (1'b0),  .ADA1 (1'b0),  .ADA2 (1'b0),  .ADA3 (1'b0),  .ADA4 (1'b0),  .ADA5 (1'b0),  .ADA6 (1'b0),
      .ADA7 (1'b0),  .ADA8 (1'b0),  .ADA9 (1'b0),  .ADA10 (1'b0), .ADA11 (1'b0), .ADA12 (1'b0), .ADA13 (1'b0),
      .DIA0 (1'b0),  .DIA1 (1'b0),  .DIA2 (1'b0),  .DIA3 (1'b0),  .DIA4 (1'b0),  .DIA5 (1'b0),  .DIA6 (1'b0),
      .DIA7 (1'b0),  .DIA8 (1'b0),  .DIA9 (1'b0),  .DIA10 (1'b0), .DIA11 (1'b0), .DIA12 (1'b0), .DIA13 (1'b0),
      .DIA14 (1'b0), .DIA15 (1'b0), .DIA16 (1'b0), .DIA17 (1'b0),

      .CLKB (clk_src), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
      .ADB0 (address[0]),   .ADB1 (address[1]),   .ADB2 (address[2]),   .ADB3 (address[3]),
      .ADB4 (address[4]),   .ADB5 (address[5]),   .ADB6 (address[6]),   .ADB7 (address[7]),
      .ADB8 (address[8]),   .ADB9 (address[9]),   .ADB10 (address[10]), .ADB11 (address[11]),
      .ADB12 (address[12]), .ADB13 (address[13]),
      .DOB0 (dout[0]),   .DOB1 (dout[1]),   .DOB2 (dout[2]),   .DOB3 (dout[3]),   .DOB4 (dout[4]),
      .DOB5 (dout[5]),   .DOB6 (dout[6]),   .DOB7 (dout[7]),   .DOB8 (dout[8]),   .DOB9 (dout[9]),
      .DOB10 (dout[10]), .DOB11 (dout[11]), .DOB12 (dout[12]), .DOB13 (dout[13]), .DOB14 (dout[14]),
      .DOB15 (dout[15]), .DOB16 (dout[16]), .DOB17 (dout[17])
    );
  end
`endif

  // COUNTER UPDATE
  // Counters wrap at 2^32. A slot's first pass after reset ignores the RAM,
  // which clears it. The RAM is read through the block RAM's output
  // register, because the clock-to-output of an unregistered read alone
  // takes about 4 ns. It is 1,024 deep only because that register needs the
  // x18 mode. The scan never reads a slot in the cycle it is written.
  logic [31:0] count_held;
  logic [31:0] count_sum;

  if (BLOCK_RAMS) begin : block_counters
    dc_ram #(.WIDTH(32), .DEPTH_LOG2(10), .OUTPUT_REG(1'b1)) counter_ram (
      .wr_clk  (clk_src),
      .wr_en   (1'b1),
      .wr_addr (10'(index[4])),
      .wr_data (count_sum),
      .rd_clk  (clk_src),
      .rd_en   (1'b1),
      .rd_addr (10'(index[1])),
      .rd_data (count_held)
    );

  // The same two read stages in LUT RAM and a flop.
  end else begin : lut_counters
    logic [31:0] count_read;

    dc_ram #(.WIDTH(32), .DEPTH_LOG2(ADDR_BITS)) counter_ram (
      .wr_clk  (clk_src),
      .wr_en   (1'b1),
      .wr_addr (index[4]),
      .wr_data (count_sum),
      .rd_clk  (clk_src),
      .rd_en   (1'b1),
      .rd_addr (index[1]),
      .rd_data (count_read)
    );

    always_ff @(posedge clk_src) count_held <= count_read;
  end

  always_ff @(posedge clk_src) count_sum <= (clearing[3] ? 32'd0 : count_held) + 32'(amount_held);

  // With BLOCK_RAMS the shadow goes into block RAM even at 4 slots, to
  // keep it out of the LUTs.
  dc_ram #(.WIDTH(32), .DEPTH_LOG2(ADDR_BITS), .RAM_STYLE(BLOCK_RAMS ? "block" : "auto")) shadow_ram (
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
