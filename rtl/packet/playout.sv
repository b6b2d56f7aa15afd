// Playout ring that stores one link's radio frames by sequence and releases them at their presentation time.
module playout
  import roe_pkg::*;
#(
  parameter int RELEASE_WINDOW_NS = 8      // slot time against running position
) (
  // PACKET SIDE
  input  logic        clk_packet,
  input  logic        rst_packet,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic        in_valid,
  input  logic [7:0]  flow,
  // The ring's packet-side reset, read as a level by the classifier
  /* verilator lint_off SYNCASYNCNET */
  output logic        in_down,
  /* verilator lint_on SYNCASYNCNET */
  output logic        ev_accept,
  output logic        ev_late,
  output logic        ev_early,
  output logic        ev_duplicate,
  output logic        ev_misdirected,
  output logic        ev_ecc_corrected,
  output logic        ev_ecc_uncorrected,

  // RADIO SIDE
  input  logic        clk_radio,
  input  logic        rst_radio,
  input  logic [63:0] time_ns,
  input  logic        time_jump,            // the counter was loaded off its count
  input  logic [LENGTH_BITS-1:0] slot_length, // counter time of a slot, 1/32 ns
  output logic [31:0] word,
  output logic        word_idle,
  output logic [5:0]  word_bf,
  output logic [3:0]  word_index,
  output logic [63:0] word_time,
  output logic        word_align,
  output logic        word_valid,
  input  logic        word_ready,
  output logic        ev_idle_slot,
  output logic        ev_realign,
  output logic        ev_discard,
  output logic        ev_fill_word
);

  // RELEASE MARGINS
  // A slot starts once its time is less than 2**START_LEAD_LOG2 ns ahead.
  // One closer than 2**STALE_LEAD_LOG2 ns can no longer start on time and
  // is dropped at realignment. The stale margin covers TX_LEAD_CYCLES and
  // the pipeline even with 10 ns counter steps, and the gap between the two
  // covers one scan pass. Powers of two keep these compares off carry
  // chains. An output word 2**OUTPUT_STALE_LOG2 ns past or more than one
  // slot ahead of the counter forces a realignment.
  // A realignment starts only on a slot at basic frame 0, so the first word
  // after it carries K28.5 for a radio unit that aligns on commas alone. A
  // slot at basic frame 16, 32 or 48 that a scan finds less than
  // 2**QUARTER_LEAD_LOG2 ns ahead can no longer follow such a start and is
  // discarded. That margin exceeds the start lead by more than one pass.
  localparam int     STALE_LEAD_LOG2   = 10;
  localparam int     START_LEAD_LOG2   = 11;
  localparam int     QUARTER_LEAD_LOG2 = 12;
  localparam int     OUTPUT_STALE_LOG2 = 8;
  localparam longint WINDOW_AHEAD_NS   = (longint'(SLOTS) - 1) * longint'(PACKET_NS);
  localparam longint WINDOW_NS         = longint'(RELEASE_WINDOW_NS);
  localparam int     WINDOW_LOG2       = $clog2(RELEASE_WINDOW_NS);

  if ((1 << WINDOW_LOG2) != RELEASE_WINDOW_NS) begin : window_check
    $error("release window not a power of two");
  end

  if ((1 << STALE_LEAD_LOG2) < (TX_LEAD_CYCLES + 16) * 10) begin : lead_check
    $error("stale margin shorter than the transmit lead");
  end
  localparam logic [7:0] LAST_BEAT = 8'(FRAME_BEATS - 1);

  // signed value below 2**log2
  function automatic logic below_power(input logic [31:0] value, input int log2);
    logic high_zero = 1'b1;
    for (int b = 0; b < 31; b++) if (b >= log2 && value[b]) high_zero = 1'b0;
    return value[31] || high_zero;
  endfunction

  // signed value from -RELEASE_WINDOW_NS to RELEASE_WINDOW_NS, a power of two
  function automatic logic within_window(input logic [31:0] value);
    logic high_zero = 1'b1;
    logic high_one  = 1'b1;
    logic low_zero  = 1'b1;
    for (int b = 0; b < 32; b++) begin
      if (b > WINDOW_LOG2 && value[b])   high_zero = 1'b0;
      if (b >= WINDOW_LOG2 && !value[b]) high_one  = 1'b0;
      if (b < WINDOW_LOG2 && value[b])   low_zero  = 1'b0;
    end
    return (high_zero && (!value[WINDOW_LOG2] || low_zero)) || high_one;
  endfunction

  // signed value below a constant
  // The sign of a 33-bit difference comes off a carry chain. Synthesis
  // would map the plain compare to a ripple of LUTs, six deep here.
  function automatic logic signed_below(input logic [31:0] value, input logic [32:0] limit);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [32:0] difference = {value[31], value} - limit;
    /* verilator lint_on UNUSEDSIGNAL */
    return difference[32];
  endfunction

  typedef enum logic [1:0] {
    RESULT_ACCEPT,
    RESULT_LATE,
    RESULT_EARLY,
    RESULT_DUPLICATE
  } result_t;

  // RESETS
  // Either side's reset clears both, so the slot flags on the two sides
  // agree. The packet side's reset is in_down, and the classifier drops
  // frames for the ring while it is high.
  // A packet reset reaches the radio side through a synchronizer and one
  // more flop, and word_valid is low from the cycle before that clear,
  // because link_tx runs on through a packet reset and must never take a
  // word that the clear reaches out of step with clk_radio.
  // The assertions below are disabled by the resets as well.
  /* verilator lint_off SYNCASYNCNET */
  logic packet_rst;
  logic radio_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic packet_seen;
  logic packet_down;                // rst_packet in clk_radio
  logic packet_clear;

  reset_sync packet_reset (.clk(clk_packet), .rst_in(rst_packet | rst_radio), .rst_out(packet_rst));

  keep_ff #(.RESET_VALUE(1'b1)) packet_first  (.clk(clk_radio), .rst(rst_radio), .d(rst_packet),  .q(packet_seen));
  keep_ff #(.RESET_VALUE(1'b1)) packet_second (.clk(clk_radio), .rst(rst_radio), .d(packet_seen), .q(packet_down));
  keep_ff #(.RESET_VALUE(1'b1)) packet_third  (.clk(clk_radio), .rst(rst_radio), .d(packet_down), .q(packet_clear));

  reset_sync radio_reset (.clk(clk_radio), .rst_in(rst_radio | packet_clear), .rst_out(radio_rst));

  assign in_down = packet_rst;

  // FRAME BOUNDARIES
  // The classifier sends a ring only whole frames from their first beat,
  // and stops in mid-frame when the ring goes down, so the frame tracking
  // restarts with the ring's own reset.
  logic frame_open;
  logic frame_start;

  always_ff @(posedge clk_packet or posedge packet_rst) begin
    if (packet_rst)    frame_open <= 1'b0;
    else if (in_valid) frame_open <= !in_last;
  end

  assign frame_start = in_valid && !frame_open;

  // SLOT FLAGS
  // A slot is empty for the writer while its fill and free toggles agree.
  logic [SLOTS-1:0] fill;
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] free_packet;

  sync_bit #(.WIDTH(SLOTS)) free_sync (.clk(clk_packet), .rst(packet_rst), .d(free), .q(free_packet));

  // HEADER PARSE
  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_HEADER,
    PARSE_PAYLOAD,
    PARSE_SKIP
  } parse_t;

  parse_t     parse;
  logic       result_seen;          // commit result back from clk_radio
  logic       result_take;
  result_t    result_code;
  logic       header_duplicate;
  logic [7:0] beat;
  logic       type_ok;
  logic       flow_ok;
  logic [3:0] frame_slot;
  logic [31:0] time_high;
  logic [63:0] frame_time;
  logic [1:0] frame_quarter;
  logic       frame_cut;            // link down or fill flag
  logic       header_bad;
  logic       slot_busy;
  logic       payload_write;
  logic       payload_last;
  logic       frame_bad_end;

  assign header_bad = !type_ok || !flow_ok || in_data[51:48] != 4'd0 || in_data[55:54] != 2'd0;
  assign slot_busy  = fill[frame_slot] != free_packet[frame_slot];

  assign header_duplicate = in_valid && parse == PARSE_HEADER && beat == 8'd3 && !in_last && !header_bad
                            && slot_busy;

  // A duplicate result from clk_radio waits a cycle when the header check
  // finds one in the same cycle, so both are counted.
  assign result_take = result_seen && !(result_code == RESULT_DUPLICATE && header_duplicate);

  always_ff @(posedge clk_packet or posedge packet_rst) begin
    if (packet_rst) begin
      parse          <= PARSE_IDLE;
      beat           <= '0;
      ev_misdirected <= 1'b0;
      ev_duplicate   <= 1'b0;
      payload_write  <= 1'b0;
      payload_last   <= 1'b0;
    end else begin
      ev_misdirected <= 1'b0;
      payload_write  <= 1'b0;
      payload_last   <= 1'b0;
      ev_duplicate   <= header_duplicate || (result_take && result_code == RESULT_DUPLICATE);

      if (in_valid) begin
        beat <= beat + 1'b1;

        case (parse)
          PARSE_IDLE: begin
            if (frame_start) begin
              beat  <= 8'd1;
              parse <= parse_t'(in_last ? PARSE_IDLE : PARSE_HEADER);
              if (in_last) ev_misdirected <= 1'b1;
            end
          end

          PARSE_HEADER: begin
            if (in_last) begin
              parse          <= PARSE_IDLE;
              ev_misdirected <= 1'b1;
            end else if (beat == 8'd3) begin
              if (header_bad) begin
                parse          <= PARSE_SKIP;
                ev_misdirected <= 1'b1;
              end else if (slot_busy) begin
                parse <= PARSE_SKIP;
              end else begin
                parse <= PARSE_PAYLOAD;
              end
            end
          end

          PARSE_PAYLOAD: begin
            payload_write <= 1'b1;
            if (in_last || beat == LAST_BEAT) begin
              parse          <= parse_t'(in_last ? PARSE_IDLE : PARSE_SKIP);
              payload_last   <= frame_bad_end ? 1'b0 : 1'b1;
              ev_misdirected <= frame_bad_end;
            end
          end

          PARSE_SKIP: begin
            if (in_last) parse <= PARSE_IDLE;
          end

          default: parse <= PARSE_IDLE;
        endcase
      end
    end
  end

  // a radio frame ends exactly on its last beat, full
  assign frame_bad_end = !(in_last && beat == LAST_BEAT && in_keep == 8'hFF);

  always_ff @(posedge clk_packet) begin
    if (in_valid && parse == PARSE_HEADER) begin
      if (beat == 8'd1) begin
        type_ok <= {in_data[39:32], in_data[47:40]} == ETHERTYPE && in_data[55:48] == VERSION_TYPE;
        flow_ok <= in_data[63:56] == flow;
      end
      if (beat == 8'd2) begin
        frame_slot <= in_data[27:24];
        time_high  <= {in_data[39:32], in_data[47:40], in_data[55:48], in_data[63:56]};
      end
      if (beat == 8'd3) begin
        frame_time    <= {time_high, in_data[7:0], in_data[15:8], in_data[23:16], in_data[31:24]};
        frame_quarter <= in_data[53:52];
        frame_cut     <= in_data[56] || in_data[58];
      end
    end
  end

  // PAYLOAD WRITE
  logic [63:0] write_data;
  logic [10:0] write_addr;
  logic [71:0] write_code;
  logic [71:0] ram_write_code;
  logic [10:0] ram_write_addr;
  logic        ram_write;
  logic        ram_write_last;
  logic        ram_high_data;        // word written has a non-zero high half
  logic        ram_low_data;

  // Every playout sees the same stream, so registers loaded on every cycle
  // would be merged by synthesis into one set driving all eight rings.
  // Loading only on this ring's own beats keeps them apart.
  always_ff @(posedge clk_packet) begin
    if (in_valid) begin
      write_data <= in_data;
      write_addr <= {frame_slot, 7'(beat - 8'd4)};
    end
    if (payload_write) begin
      ram_write_code <= write_code;
      ram_write_addr <= write_addr;
      ram_high_data  <= write_data[63:32] != '0;
      ram_low_data   <= write_data[31:0] != '0;
    end
  end

  secded_enc64 encoder (.data(write_data), .code(write_code));

  // FILL OF A CUT PACKET
  // A packet flagged link down or fill is released as idle from the word
  // after its last non-zero one, because the near end fills a cut packet
  // with zero words. The end is found a cycle behind the write, from the
  // zero tests registered with the RAM write, because the tests and the
  // address increment behind the write register left no time.
  logic [8:0] data_end;             // words up to the last non-zero one
  logic [8:0] data_end_next;

  always_comb begin
    data_end_next = data_end;
    if (ram_high_data)     data_end_next = {8'(ram_write_addr[6:0]) + 8'd1, 1'b0};
    else if (ram_low_data) data_end_next = {1'b0, ram_write_addr[6:0], 1'b1};
  end

  // A header beat of the next frame can meet the last word's update, and
  // the clear wins there, because hold_fill has taken data_end_next in the
  // same cycle.
  always_ff @(posedge clk_packet) begin
    if (in_valid && parse == PARSE_HEADER) data_end <= '0;
    else if (ram_write)                    data_end <= data_end_next;
  end

  always_ff @(posedge clk_packet or posedge packet_rst) begin
    if (packet_rst) begin
      ram_write      <= 1'b0;
      ram_write_last <= 1'b0;
    end else begin
      ram_write      <= payload_write;
      ram_write_last <= payload_last;
    end
  end

  // COMMIT
  // The slot, time and quarter are held from the last beat until the next
  // frame's commit, at least 132 cycles, so clk_radio reads them settled
  // after the toggle has crossed.
  logic        commit_toggle;
  logic [3:0]  hold_slot;
  logic [63:0] hold_time;
  logic [1:0]  hold_quarter;
  logic [8:0]  hold_fill;            // first fill word, 256 for none

  always_ff @(posedge clk_packet) begin
    if (payload_last) begin
      hold_slot    <= frame_slot;
      hold_time    <= frame_time;
      hold_quarter <= frame_quarter;
    end
    if (ram_write_last) hold_fill <= frame_cut ? data_end_next : 9'd256;
  end

  always_ff @(posedge clk_packet or posedge packet_rst) begin
    if (packet_rst) begin
      commit_toggle <= 1'b0;
      fill          <= '0;
    end else if (ram_write_last) begin
      commit_toggle         <= ~commit_toggle;
      fill[hold_slot]       <= ~fill[hold_slot];
    end
  end

  // RESULTS
  logic    ack_toggle;
  logic    ack_packet;
  logic    ack_seen;
  result_t result_radio;

  sync_bit ack_sync (.clk(clk_packet), .rst(packet_rst), .d(ack_toggle), .q(ack_packet));

  assign result_seen = ack_packet != ack_seen;
  assign result_code = result_radio;

  always_ff @(posedge clk_packet or posedge packet_rst) begin
    if (packet_rst) begin
      ack_seen  <= 1'b0;
      ev_accept <= 1'b0;
      ev_late   <= 1'b0;
      ev_early  <= 1'b0;
    end else begin
      if (result_take) ack_seen <= ack_packet;

      // Only a duplicate result is ever held back, so these three need not
      // wait for the header check.
      ev_accept <= result_seen && result_code == RESULT_ACCEPT;
      ev_late   <= result_seen && result_code == RESULT_LATE;
      ev_early  <= result_seen && result_code == RESULT_EARLY;
    end
  end

  // Frames of 132 beats keep the hold registers far longer than the radio
  // side takes to load them, and every commit is answered before the next.
  // synthesis translate_off
  always @(posedge clk_packet) begin
    if (!packet_rst && ram_write_last && commit_toggle != ack_seen)
      $error("commit before the last one was answered");
  end
  // synthesis translate_on

  // RING
  logic        read_enable;
  logic [10:0] read_addr;
  logic [71:0] read_code;

  dc_ram #(.WIDTH(72), .DEPTH_LOG2(11), .OUTPUT_REG(1'b1)) ring (
    .wr_clk  (clk_packet),
    .wr_en   (ram_write),
    .wr_addr (ram_write_addr),
    .wr_data (ram_write_code),
    .rd_clk  (clk_radio),
    .rd_en   (read_enable),
    .rd_addr (read_addr),
    .rd_data (read_code)
  );

  // RADIO SIDE
  // The counter is copied for each user to keep its fanout low. The copies
  // for the commit and slot tests (commit_base, slot_now) load only in the
  // step before their use, where they equal this one, and their enables
  // keep synthesis from merging them.
  logic [31:0] now;

  always_ff @(posedge clk_radio) now <= time_ns[31:0];

  // SLOT STATE
  logic [SLOTS-1:0] valid;
  logic [42:0]      slot_mem [SLOTS];     // presentation time bits 31:0, quarter, first fill word

  // COMMIT ARRIVAL
  logic commit_radio;
  logic commit_seen;
  logic commit_new;

  sync_bit commit_sync (.clk(clk_radio), .rst(radio_rst), .d(commit_toggle), .q(commit_radio));

  assign commit_new = commit_radio != commit_seen;

  // SEQUENCER
  // Commit checks, slot starts and scan steps take a few cycles each and
  // never overlap, so each one sees the slot flags and the running
  // position as one consistent state.
  typedef enum logic [1:0] {
    MODE_SCAN,      // not aligned, looking for the earliest slot
    MODE_RUN,       // releasing slot after slot
    MODE_DRAIN      // realignment, waiting for the output to empty
  } mode_t;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_COMMIT_LOAD,
    STEP_COMMIT_DIFF,
    STEP_COMMIT_TEST,
    STEP_COMMIT_ACT,
    STEP_NEXT_READ,
    STEP_NEXT_DIFF,
    STEP_NEXT_TEST,
    STEP_NEXT_ACT,
    STEP_SCAN_READ,
    STEP_SCAN_DIFF,
    STEP_SCAN_TEST,
    STEP_SCAN_ACT,
    STEP_ALIGN_DIFF,
    STEP_ALIGN_TEST,
    STEP_ALIGN_ACT
  } step_t;

  mode_t       mode;
  step_t       step;

  logic [3:0]  ahead_slot;           // next slot to start
  logic [3:0]  read_slot;            // slot read in the next step
  logic [31:0] ahead_time;           // its time on the running position
  logic [LENGTH_FRACTION-1:0] ahead_fraction;
  logic [31:0] ahead_next;           // ahead_time plus the slot length
  logic [LENGTH_FRACTION-1:0] ahead_next_fraction;
  logic [31:0] idle_start;           // ahead_next less one nominal slot
  logic [1:0]  ahead_quarter;
  logic [31:0] start_time;           // time of the slot started last


  logic [3:0]  commit_slot;
  logic [63:0] commit_time;
  logic [1:0]  commit_quarter;
  logic [8:0]  commit_fill;
  logic [31:0] commit_base;          // running position less the window, or counter
  logic [31:0] commit_diff;
  logic [31:0] ahead_early;          // ahead_time less the window
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] commit_span_full;     // bits 63:28 of the time less those of the counter
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0] commit_span;
  logic        commit_near;          // time within 2**30 ns of the counter
  logic        commit_acting;        // step is STEP_COMMIT_ACT
  logic        commit_accept;        // acting, and the commit is taken
  logic        commit_near_test;
  logic        commit_late_test;
  logic        commit_early_test;
  logic        commit_inside_test;
  logic [SLOTS-1:0] commit_hot;      // commit_slot one-hot
  logic        commit_late;
  logic        commit_early;
  logic        commit_inside;        // within a slot before the running position
  logic        commit_current;

  logic        slot_valid;           // slot read for a start or scan step
  logic [31:0] slot_time;
  logic [31:0] slot_after;           // slot_time plus the slot length
  logic [LENGTH_FRACTION-1:0] slot_after_fraction;
  logic [1:0]  slot_quarter;
  logic [8:0]  slot_fill;
  logic [31:0] slot_now;             // counter copy for the slot tests
  logic [31:0] slot_diff;            // against the counter, in a scan
  logic [31:0] next_diff;            // against the running position
  logic        slot_stale;
  logic        slot_best;            // slot beats the best start so far
  logic        slot_fits;
  logic        slot_quarter_ok;
  logic        slot_before_best;
  logic [SLOTS-1:0] scan_drop;       // slot the scan or sweep drops
  logic        slot_old;             // scan slot written before the last time load
  logic        slot_fetching;        // scan slot is the one being fetched

  logic [3:0]  scan_slot;
  logic [SLOTS-1:0] scan_hot;        // scan_slot one-hot
  logic        best_found;           // earliest slot at basic frame 0
  logic [3:0]  best_slot;
  logic [31:0] best_time;
  logic [31:0] slot_now_high;        // counter bits 63:32 beside slot_now
  logic [31:0] align_high;           // bits 63:32 of the best start
  logic [31:0] best_diff;

  logic        fetch_active;
  logic        fetch_data;
  logic [3:0]  fetch_slot;
  logic [SLOTS-1:0] fetch_hot;       // fetch_slot one-hot
  logic [6:0]  fetch_beat;
  logic [8:0]  fetch_fill;
  logic        fetch_last;           // fetch_beat is 127
  logic        align_pending;
  logic        pipe_empty;
  logic        output_stale;
  logic        fetch_issue;
  logic        flush;                // drop the queue after a stale output word
  logic        fetch_done;
  logic        align_now;
  logic        tail_pending;         // end of a full slot still queued
  logic        discard_again;        // second discard of one flush
  logic        time_jump_seen;
  logic        jump_pending;         // time load not yet acted on
  logic [SLOTS-1:0] old;             // slots written before the last time load

  logic [SLOTS-1:0] valid_set;
  logic [SLOTS-1:0] valid_clear;
  logic [SLOTS-1:0] free_flip;

  assign fetch_done = fetch_issue && fetch_last;

  always_ff @(posedge clk_radio or posedge radio_rst) begin
    if (radio_rst) begin
      mode          <= MODE_SCAN;
      step          <= STEP_IDLE;
      commit_seen   <= 1'b0;
      ack_toggle    <= 1'b0;
      result_radio  <= RESULT_ACCEPT;
      ahead_slot    <= '0;
      read_slot     <= '0;
      ahead_time    <= '0;
      ahead_quarter <= '0;
      scan_slot     <= '0;
      best_found    <= 1'b0;
      fetch_active  <= 1'b0;
      fetch_data    <= 1'b0;
      fetch_slot    <= '0;
      fetch_fill    <= '0;
      fetch_hot     <= '0;
      fetch_beat    <= '0;
      fetch_last    <= 1'b0;
      align_pending <= 1'b0;
      discard_again <= 1'b0;
      jump_pending  <= 1'b0;
      start_time    <= '0;
      ahead_fraction <= '0;
      commit_acting <= 1'b0;
      commit_accept <= 1'b0;
      ev_idle_slot  <= 1'b0;
      ev_realign    <= 1'b0;
      ev_discard    <= 1'b0;
    end else begin
      ev_idle_slot  <= 1'b0;
      ev_realign    <= 1'b0;
      ev_discard    <= discard_again;
      discard_again <= 1'b0;

      // The accept gate drives the flags and times of every slot, so it is
      // registered from the results of the test step.
      commit_acting <= step == STEP_COMMIT_TEST;
      commit_accept <= step == STEP_COMMIT_TEST && !commit_current && commit_near_test && !commit_late_test
                       && !commit_early_test;

      if (fetch_issue) begin
        fetch_beat    <= fetch_beat + 1'b1;
        fetch_last    <= fetch_beat == 7'd126;
        align_pending <= 1'b0;
        if (fetch_done) fetch_active <= 1'b0;
      end

      // A time load is acted on at the next idle step that no commit claims.
      // A running ring is flushed there, and a scan starts its pass again.
      if (time_jump_seen)                                           jump_pending <= 1'b1;
      else if (step == STEP_IDLE && !commit_new && mode == MODE_SCAN) jump_pending <= 1'b0;
      else if (flush)                                               jump_pending <= 1'b0;

      case (step)
        STEP_IDLE: begin
          if (commit_new) begin
            step <= STEP_COMMIT_LOAD;
          end else if (mode != MODE_SCAN && output_stale) begin
            // The word at the output has long passed (link_tx stopped
            // taking words) or lies far ahead (the counter stepped back),
            // or the time was loaded, so the queue is dropped and the ring
            // realigned.
            mode          <= MODE_SCAN;
            scan_slot     <= '0;
            best_found    <= 1'b0;
            fetch_active  <= 1'b0;
            ev_realign    <= 1'b1;
            ev_discard    <= (fetch_active && fetch_data) || tail_pending;
            discard_again <= fetch_active && fetch_data && tail_pending;
          end else if (mode == MODE_SCAN && jump_pending) begin
            scan_slot  <= '0;
            best_found <= 1'b0;
          end else if (mode == MODE_RUN && !fetch_active) begin
            step      <= STEP_NEXT_READ;
            read_slot <= ahead_slot;
          end else if (mode == MODE_DRAIN && pipe_empty) begin
            mode       <= MODE_SCAN;
            scan_slot  <= '0;
            best_found <= 1'b0;
          end else if (mode == MODE_SCAN || (mode == MODE_RUN && fetch_data)) begin
            step      <= STEP_SCAN_READ;
            read_slot <= scan_slot;
          end
        end

        // COMMIT CHECK
        STEP_COMMIT_LOAD: begin
          commit_seen <= commit_radio;
          step        <= STEP_COMMIT_DIFF;
        end

        STEP_COMMIT_DIFF: step <= STEP_COMMIT_TEST;
        STEP_COMMIT_TEST: step <= STEP_COMMIT_ACT;

        STEP_COMMIT_ACT: begin
          ack_toggle <= ~ack_toggle;
          // A late packet whose time falls inside the slot being released
          // is off the running grid, and its stream would stay late for good.
          if (mode == MODE_RUN && commit_near && commit_late && commit_inside) begin
            mode       <= MODE_DRAIN;
            ev_realign <= 1'b1;
          end
          if (!commit_near)        result_radio <= result_t'(commit_span[33] ? RESULT_LATE : RESULT_EARLY);
          else if (commit_late)    result_radio <= RESULT_LATE;
          else if (commit_early)   result_radio <= RESULT_EARLY;
          else if (commit_current) result_radio <= RESULT_DUPLICATE;
          else                     result_radio <= RESULT_ACCEPT;
          step <= STEP_IDLE;
        end

        // SLOT START WHILE RUNNING
        STEP_NEXT_READ: step <= STEP_NEXT_DIFF;
        STEP_NEXT_DIFF: step <= STEP_NEXT_TEST;
        STEP_NEXT_TEST: step <= STEP_NEXT_ACT;

        STEP_NEXT_ACT: begin
          step <= STEP_IDLE;
          if (!slot_valid || (slot_fits && slot_quarter_ok)) begin
            fetch_active  <= 1'b1;
            fetch_data    <= slot_valid;
            fetch_slot    <= ahead_slot;
            fetch_fill    <= slot_fill;
            fetch_hot     <= SLOTS'(1) << ahead_slot;
            fetch_beat    <= '0;
            fetch_last    <= 1'b0;
            ahead_slot    <= ahead_slot + 1'b1;
            ahead_quarter <= ahead_quarter + 1'b1;
            ev_idle_slot  <= !slot_valid;

            // An idle slot ends where the next slot is due, so link_tx
            // finds the next packet exactly as far off as the start test.
            if (slot_valid) begin
              {ahead_time, ahead_fraction} <= {slot_after, slot_after_fraction};
              start_time                   <= slot_time;
            end else begin
              {ahead_time, ahead_fraction} <= {ahead_next, ahead_next_fraction};
              start_time                   <= idle_start;
            end
          end else begin
            mode       <= MODE_DRAIN;
            ev_realign <= 1'b1;
          end
        end

        // SCAN STEP
        STEP_SCAN_READ: step <= STEP_SCAN_DIFF;
        STEP_SCAN_DIFF: step <= STEP_SCAN_TEST;
        STEP_SCAN_TEST: step <= STEP_SCAN_ACT;

        // A running ring sweeps its slots through the same steps while it
        // fetches a slot with data, and drops each one whose time has passed
        // by more than a slot. Such a slot lies off the running grid (stamped
        // before a time load and looped back, say), and left in place it
        // would refuse the packet that is due there a ring later. The sweep
        // stops while idle slots go out, so that a restarted stream still
        // realigns the ring when its first slot comes round.
        STEP_SCAN_ACT: begin
          scan_slot <= scan_slot + 1'b1;
          step      <= step_t'((scan_slot == 4'(SLOTS - 1) && mode == MODE_SCAN) ? STEP_ALIGN_DIFF : STEP_IDLE);
          if (slot_valid && slot_stale) begin
            ev_discard <= 1'b1;
          end else if (slot_best) begin
            best_found <= 1'b1;
            best_slot  <= scan_slot;
            best_time  <= slot_time;
          end
        end

        // ALIGNMENT AT THE END OF A PASS
        STEP_ALIGN_DIFF: step <= STEP_ALIGN_TEST;
        STEP_ALIGN_TEST: step <= STEP_ALIGN_ACT;

        STEP_ALIGN_ACT: begin
          best_found <= 1'b0;
          if (align_now) begin
            mode          <= MODE_RUN;
            ahead_slot    <= best_slot;
            ahead_time    <= best_time;
            ahead_fraction <= '0;
            ahead_quarter <= 2'd0;
            align_pending <= 1'b1;
            step          <= STEP_NEXT_READ;
            read_slot     <= best_slot;
          end else begin
            step <= STEP_IDLE;
          end
        end

        default: step <= STEP_IDLE;
      endcase
    end
  end

  // SEQUENCER DATA PATH
  assign commit_span_full = commit_time[63:28] - time_ns[63:28];

  // commit window tests
  // While running, the difference is taken from the running position less
  // the window, so the late test is its sign alone. The accept gate behind
  // it leaves no time for a compare.
  assign commit_inside_test = !signed_below(commit_diff[31:0], 33'(2 * WINDOW_NS - longint'(PACKET_NS)));

  always_comb begin
    commit_near_test = ~|commit_span || &commit_span;
    if (mode == MODE_RUN) begin
      commit_late_test  = commit_diff[31];
      commit_early_test = !signed_below(commit_diff[31:0], 33'(WINDOW_AHEAD_NS));
    end else begin
      commit_late_test  = below_power(commit_diff[31:0], START_LEAD_LOG2);
      commit_early_test = !signed_below(commit_diff[31:0], 33'(WINDOW_AHEAD_NS));
    end
  end

  always_ff @(posedge clk_radio) begin
    // commit
    if (step == STEP_COMMIT_LOAD) begin
      commit_slot    <= hold_slot;
      commit_time    <= hold_time;
      commit_quarter <= hold_quarter;
      commit_fill    <= hold_fill;
      commit_base    <= (mode == MODE_RUN) ? ahead_early : time_ns[31:0];
    end
    // The commit test is the only one on the high bits, and it is made
    // against the counter itself. Bits 63:28 are enough: a difference of -4
    // to 3 there puts the time within 2**30 ns of the counter, where the
    // 32-bit tests hold, and any other lies far early or late. Every slot it
    // lets in lies within a millisecond of the counter until it is released or dropped (a time
    // load drops every slot written before it), so the window tests and
    // every later time in the ring work on the low 32 bits.
    // Only a slot whose data the fetch is reading refuses a commit. An idle
    // slot just started takes it, and if its time is off the ring realigns
    // when the slot comes round again, so a restarted stream is never locked out.
    // The differences load on every cycle from operands that hold still
    // through their steps. Loading them per step would let synthesis share
    // one subtractor among them and put the step decode in front of its
    // carry chain. The span follows the running counter, which moves far
    // too little between its steps to change the test.
    commit_span <= commit_span_full[35:2];
    commit_diff <= commit_time[31:0] - commit_base;
    ahead_early <= ahead_time - 32'(WINDOW_NS);
    if (step == STEP_COMMIT_DIFF) begin
      commit_current <= fetch_active && fetch_data && commit_slot == fetch_slot;
    end
    // The tests load on every cycle as well and are read in the act step.
    commit_near  <= commit_near_test;
    commit_late  <= commit_late_test;
    commit_early <= commit_early_test;
    commit_inside <= commit_inside_test;

    // slot read for a start or a scan step
    if (step == STEP_NEXT_READ || step == STEP_SCAN_READ) begin
      slot_valid                           <= valid[read_slot];
      {slot_time, slot_quarter, slot_fill} <= slot_mem[read_slot];
    end
    if (step == STEP_NEXT_READ || step == STEP_SCAN_READ || step == STEP_SCAN_ACT) begin
      slot_now      <= time_ns[31:0];
      slot_now_high <= time_ns[63:32];
    end
    slot_diff        <= slot_time - slot_now;
    next_diff        <= slot_time - ahead_time;
    // A slot takes 20,480 ns of clk_radio on the line, so on a steered
    // counter the running position moves by the steered slot length, which
    // the time base derives from the steering term in use.
    {slot_after, slot_after_fraction} <= {slot_time, LENGTH_FRACTION'(0)} + (32 + LENGTH_FRACTION)'(slot_length);
    {ahead_next, ahead_next_fraction} <= {ahead_time, ahead_fraction} + (32 + LENGTH_FRACTION)'(slot_length);
    idle_start       <= ahead_next - 32'(PACKET_NS);
    slot_before_best <= $signed(slot_time - best_time) < 0;
    best_diff        <= best_time - slot_now;
    if (step == STEP_NEXT_DIFF || step == STEP_SCAN_DIFF) begin
      slot_quarter_ok <= slot_quarter == ahead_quarter;
    end
    if (step == STEP_NEXT_TEST) begin
      slot_fits    <= within_window(next_diff);
    end
    // The best start is settled a step early, so the best registers load
    // on one gate. best_found only changes in another slot's step.
    if (step == STEP_SCAN_TEST) begin
      if (mode == MODE_SCAN) begin
        slot_stale <= below_power(slot_diff, STALE_LEAD_LOG2) || slot_old
                      || (slot_quarter != 2'd0 && below_power(slot_diff, QUARTER_LEAD_LOG2));
      end else begin
        // A sweep can meet a slot that the fetch has released since its
        // read step. The fetch slot itself is never dropped, so the slot
        // flag read here holds until the act step.
        slot_stale <= (signed_below(slot_diff, 33'(-longint'(PACKET_NS))) || slot_old) && !slot_fetching
                      && (valid & scan_hot) != '0;
      end
      slot_best  <= mode == MODE_SCAN && slot_valid && slot_quarter == 2'd0
                    && !below_power(slot_diff, STALE_LEAD_LOG2) && !slot_old && (!best_found || slot_before_best);
    end
    // A start is taken only a little ahead of slot_now, so its low half
    // has wrapped past the counter's exactly when their top bits differ.
    if (step == STEP_ALIGN_TEST) begin
      align_now  <= best_found && !below_power(best_diff, STALE_LEAD_LOG2)
                    && below_power(best_diff, START_LEAD_LOG2);
      align_high <= slot_now_high + 32'(slot_now[31] && !best_time[31]);
    end
  end

  // SLOT FLAG UPDATES
  // Each source touches a different slot in any one cycle: a commit only
  // lands on an empty slot, the fetch and the scan only release full ones.
  logic [SLOTS-1:0] commit_set;
  logic [SLOTS-1:0] commit_refuse;
  logic [SLOTS-1:0] fetch_release;

  // The commit and scan slots are decoded a few cycles ahead, and each
  // holds still from then until its act step.
  always_ff @(posedge clk_radio) begin
    commit_hot <= SLOTS'(1) << commit_slot;
    scan_hot   <= SLOTS'(1) << scan_slot;
  end

  assign commit_set    = {SLOTS{commit_accept}} & commit_hot;
  assign commit_refuse = {SLOTS{commit_acting && !commit_accept}} & commit_hot;

  // last beat of a full slot read at this edge, or the slot flushed
  assign fetch_release = {SLOTS{(fetch_done || flush) && fetch_active && fetch_data}} & fetch_hot;

  assign scan_drop = {SLOTS{step == STEP_SCAN_ACT && slot_valid && slot_stale}} & scan_hot;

  assign valid_set   = commit_set;
  assign valid_clear = fetch_release | scan_drop;
  assign free_flip   = commit_refuse | fetch_release | scan_drop;
  assign slot_old      = (old & scan_hot) != '0;
  assign slot_fetching = fetch_active && (fetch_hot & scan_hot) != '0;

  // synthesis translate_off
  always @(posedge clk_radio) begin
    if (!radio_rst && ((commit_set | commit_refuse) & valid) != '0) $error("commit onto a full slot");
    if (!radio_rst && (valid_clear & ~valid) != '0)                 $error("release of an empty slot");
    if (!radio_rst && (fetch_release & scan_drop) != '0)            $error("slot released twice in one cycle");
  end
  // synthesis translate_on

  // TIME LOAD
  // Every slot written before a load is marked old and dropped by the next
  // scan, because its 32-bit time can lie anywhere against the new count.
  // A commit that lands before the load is acted on was tested against the
  // old running position and is marked too.
  always_ff @(posedge clk_radio or posedge radio_rst) begin
    if (radio_rst) begin
      valid          <= '0;
      free           <= '0;
      old            <= '0;
      time_jump_seen <= 1'b0;
    end else begin
      valid          <= (valid | valid_set) & ~valid_clear;
      free           <= free ^ free_flip;
      old            <= (old | (valid & {SLOTS{time_jump_seen}})
                             | (valid_set & {SLOTS{time_jump_seen || jump_pending}})) & ~valid_clear;
      time_jump_seen <= time_jump;
    end
  end

  always_ff @(posedge clk_radio) begin
    if (commit_accept) slot_mem[commit_slot] <= {commit_time[31:0], commit_quarter, commit_fill};
  end

  // READ PIPELINE
  // Fetch, RAM array, RAM output register, code register, syndrome, then a
  // queue of decoded beats. The fetch issues only against free queue places
  // counted in registers, so the upstream stages never stall and word_ready
  // reaches no further than the queue's read side.
  localparam int QUEUE = 4;

  logic        array_valid;
  logic        array_idle;
  logic [1:0]  array_fill;           // low and high word are fill
  logic        array_align;
  logic        array_end;
  logic        ram_valid;
  logic        ram_idle;
  logic [1:0]  ram_fill;
  logic        ram_align;
  logic        ram_end;
  logic        code_valid;
  logic        code_idle;
  logic [1:0]  code_fill;
  logic        code_align;
  logic        code_end;
  logic [71:0] code_read;
  logic        check_valid;
  logic        check_idle;
  logic [1:0]  check_fill;
  logic        check_align;
  logic        check_end;
  logic [63:0] queue_data  [QUEUE];
  logic        queue_idle  [QUEUE];
  logic [1:0]  queue_fill  [QUEUE];
  logic        queue_align [QUEUE];
  logic        queue_end   [QUEUE];  // last beat of a full slot
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_used;           // queued and in flight
  logic [2:0]  queue_filled;         // queued only
  logic [2:0]  queue_filled_next;
  logic [2:0]  queue_used_next;
  logic        queue_room;
  logic        out_valid;
  // Synthesis drops this name otherwise, and the flop is then named after
  // whichever neighbouring net it finds first, which differs from ring to
  // ring and upsets the per-ring register count of the merge check.
  (* keep *) logic out_half;
  logic        take;
  logic        pop;
  logic [63:0] decoded;
  logic        corrected;
  logic        uncorrected;
  logic        ecc_corrected_radio;
  logic        ecc_uncorrected_radio;

  assign take      = out_valid && word_ready;
  assign pop       = take && out_half;

  assign flush       = step == STEP_IDLE && !commit_new && mode != MODE_SCAN && output_stale;
  assign fetch_issue     = fetch_active && queue_room && !flush;
  // A flush clears the counters, so their issue term leaves out the flush
  // and keeps it off this path.
  assign queue_used_next = queue_used + 3'(fetch_active && queue_room) - 3'(pop);
  assign queue_filled_next = queue_filled + 3'(check_valid) - 3'(pop);
  assign read_enable = 1'b1;
  assign read_addr   = {fetch_slot, fetch_beat};
  assign pipe_empty  = !fetch_active && queue_used == 3'd0;

  secded_split_onehot ecc_check (
    .clk         (clk_radio),
    .enable      (1'b1),
    .code        (code_read),
    .data        (decoded),
    .corrected   (corrected),
    .uncorrected (uncorrected)
  );

  always_ff @(posedge clk_radio or posedge radio_rst) begin
    if (radio_rst) begin
      array_valid           <= 1'b0;
      ram_valid             <= 1'b0;
      code_valid            <= 1'b0;
      check_valid           <= 1'b0;
      queue_head            <= '0;
      queue_tail            <= '0;
      queue_used            <= '0;
      queue_room            <= 1'b1;
      queue_filled          <= '0;
      out_valid             <= 1'b0;
      out_half              <= 1'b0;
      tail_pending          <= 1'b0;
      ecc_corrected_radio   <= 1'b0;
      ecc_uncorrected_radio <= 1'b0;
    end else begin
      ecc_corrected_radio   <= check_valid && !check_idle && corrected;
      ecc_uncorrected_radio <= check_valid && !check_idle && uncorrected;

      if (flush) begin
        array_valid  <= 1'b0;
        ram_valid    <= 1'b0;
        code_valid   <= 1'b0;
        check_valid  <= 1'b0;
        queue_head   <= '0;
        queue_tail   <= '0;
        queue_used   <= '0;
        queue_room   <= 1'b1;
        queue_filled <= '0;
        out_valid    <= 1'b0;
        out_half     <= 1'b0;
        tail_pending <= 1'b0;
      end else begin
        // A flush that finds the end of a full slot still queued drops
        // words of a packet already freed, so that packet is counted too.
        if (fetch_done && fetch_data)      tail_pending <= 1'b1;
        else if (pop && queue_end[queue_head]) tail_pending <= 1'b0;
        array_valid <= fetch_issue;
        ram_valid   <= array_valid;
        code_valid  <= ram_valid;
        check_valid <= code_valid;
        if (check_valid) queue_tail <= queue_tail + 1'b1;
        if (pop)        queue_head <= queue_head + 1'b1;
        if (take)       out_half   <= !out_half;
        queue_used   <= queue_used_next;
        queue_room   <= queue_used_next != 3'(QUEUE);
        queue_filled <= queue_filled_next;
        out_valid    <= check_valid || queue_filled > 3'd1 || (queue_filled == 3'd1 && !pop);
      end
    end
  end

  always_ff @(posedge clk_radio) begin
    array_idle  <= !fetch_data;
    array_fill  <= {{1'b0, fetch_beat, 1'b1} >= fetch_fill, {1'b0, fetch_beat, 1'b0} >= fetch_fill};
    array_align <= align_pending && fetch_beat == 7'd0;
    array_end   <= fetch_data && fetch_beat == 7'd127;
    ram_idle    <= array_idle;
    ram_fill    <= array_fill;
    ram_align   <= array_align;
    ram_end     <= array_end;
    code_idle   <= ram_idle;
    code_fill   <= ram_fill;
    code_align  <= ram_align;
    code_end    <= ram_end;
    code_read   <= read_code;
    check_idle  <= code_idle;
    check_fill  <= code_fill;
    check_align <= code_align;
    check_end   <= code_end;
    if (check_valid) begin
      queue_data[queue_tail]  <= decoded;
      queue_idle[queue_tail]  <= check_idle;
      queue_fill[queue_tail]  <= check_fill;
      queue_align[queue_tail] <= check_align;
      queue_end[queue_tail]   <= check_end;
    end
  end

  // OUTPUT POSITION
  // Loaded at alignment, when the whole pipeline is empty, and then moved
  // by one word for every word taken, idle words included.
  logic [63:0] position_time;
  logic [5:0]  position_bf;
  logic [3:0]  position_index;
  logic [31:0] position_high;        // bits 63:32 of start_time beside position_time
  logic        slot_end;             // last word of a slot
  logic [31:0] output_lag;

  assign slot_end      = position_index == 4'd15 && position_bf[3:0] == 4'd15;
  assign position_high = position_time[63:32] + 32'(position_time[31] && !start_time[31]);

  always_ff @(posedge clk_radio or posedge radio_rst) begin
    if (radio_rst) begin
      position_time  <= '0;
      position_bf    <= '0;
      position_index <= '0;
    end else if (step == STEP_ALIGN_ACT && align_now) begin
      position_time  <= {align_high, best_time};
      position_bf    <= '0;
      position_index <= '0;
    end else if (take) begin
      // Each slot's words start on its own time, so the position follows a
      // steered counter. The next slot has been started long before.
      position_time  <= slot_end ? {position_high, start_time} : position_time + 64'(WORD_NS);
      position_index <= position_index + 1'b1;
      if (position_index == 4'd15) position_bf <= position_bf + 1'b1;
    end
  end

  always_ff @(posedge clk_radio or posedge radio_rst) begin
    if (radio_rst) begin
      output_lag   <= '0;
      output_stale <= 1'b0;
    end else begin
      output_lag   <= now - position_time[31:0];
      output_stale <= (out_valid && (!below_power(output_lag, OUTPUT_STALE_LOG2)
                                     || signed_below(output_lag, 33'(-longint'(PACKET_NS)))))
                      || jump_pending;
    end
  end

  // Idle words are zeroed here, off the decoder's path. Fill words are zero
  // already.
  logic word_fill;

  assign word_fill  = !queue_idle[queue_head] && queue_fill[queue_head][out_half];
  assign word       = queue_idle[queue_head] ? 32'h0
                    : out_half ? queue_data[queue_head][63:32] : queue_data[queue_head][31:0];
  assign word_idle  = queue_idle[queue_head] || word_fill;
  assign word_bf    = position_bf;
  assign word_index = position_index;
  assign word_time  = position_time;
  assign word_align = queue_align[queue_head] && !out_half;
  assign word_valid = out_valid && !packet_down;

  // synthesis translate_off
  always @(posedge clk_radio) begin
    if (!radio_rst && take && slot_end && mode == MODE_RUN && !flush
        && (start_time - position_time[31:0] - 32'(WORD_NS) + 32'(WINDOW_NS)) > 32'(2 * WINDOW_NS))
      $error("slot end reached before the next slot was started");
  end
  // synthesis translate_on

  always_ff @(posedge clk_radio or posedge radio_rst) begin
    if (radio_rst) ev_fill_word <= 1'b0;
    else           ev_fill_word <= take && word_fill;
  end

  // ECC EVENTS TO THE PACKET SIDE
  // At most one per beat, far apart enough for the toggle handshake.
  sync_pulse corrected_pulse (
    .clk_src   (clk_radio),
    .rst_src   (radio_rst),
    .pulse_src (ecc_corrected_radio),
    .clk_dst   (clk_packet),
    .rst_dst   (packet_rst),
    .pulse_dst (ev_ecc_corrected)
  );

  sync_pulse uncorrected_pulse (
    .clk_src   (clk_radio),
    .rst_src   (radio_rst),
    .pulse_src (ecc_uncorrected_radio),
    .clk_dst   (clk_packet),
    .rst_dst   (packet_rst),
    .pulse_dst (ev_ecc_uncorrected)
  );

endmodule
