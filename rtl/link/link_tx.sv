// Lane transmitter: hyperframe build, 8b/10b encode and 10:4 gearing placed to the UI.
module link_tx
  import line_code_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  // Only the low 32 bits of either time are read, as set out at the
  // release time below.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] time_ns,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  time_low_next,   // time_ns[7:0] of the next cycle

  input  logic [31:0] word,
  input  logic        word_idle,
  input  logic [5:0]  word_bf,
  input  logic [3:0]  word_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] word_time,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        word_align,
  input  logic        word_valid,
  output logic        word_ready,

  output logic [3:0]  tx_bits,
  output logic        ev_slip
);

  // A bit placed at nibble position k by the cycle whose time_ns reads T
  // leaves the pin at T + TX_OFFSET_NS + 2k. This is the two output
  // registers here (16 ns), the three stages in lane_io that match the
  // right bank's FIFO (24 ns), and ODDRX2F, which takes the nibble on the
  // next edge and sends bit 0 a cycle after that (16 ns).
  localparam int TX_OFFSET_NS = 56;

  localparam logic [31:0] EARLY_STEP_NS = 32'(roe_pkg::WORD_NS - 8);
  localparam logic [31:0] LATE_STEP_NS  = 32'(roe_pkg::WORD_NS + 8);

  // LOCAL TIME
  // The start logic reads the low byte of the count from flops placed with
  // it, loaded from the time copy's next value, because the route from the
  // copy does not fit in the start path. The flops are primitives so that
  // synthesis keeps them apart from the count flops, and they have no reset
  // so that a reset of this unit alone never puts them out of step. Bits
  // 2:1 are held twice, and the second pair only selects the start entry
  // and the offset, to keep that select off the wide fanout of the first.
  logic [7:0] time_low;            // time_ns[7:0]
  logic [2:1] time_select;         // time_ns[2:1]

  for (genvar b = 0; b < 8; b++) begin : g_time_low
    keep_ff time_stage (.clk(clk), .rst(1'b0), .d(time_low_next[b]), .q(time_low[b]));
  end

  for (genvar b = 1; b < 3; b++) begin : g_time_select
    keep_ff select_stage (.clk(clk), .rst(1'b0), .d(time_low_next[b]), .q(time_select[b]));
  end

  // synthesis translate_off
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (!rst && (time_low != time_ns[7:0] || time_select != time_ns[2:1]))
      $error("local time %h and %h, counter low byte %h", time_low, time_select, time_ns[7:0]);
  end
  /* verilator lint_on SYNCASYNCNET */
  // synthesis translate_on

  // INPUT WORD
  logic        running;
  logic        held_valid;
  logic [31:0] held_word;
  logic [9:0]  held_position;
  logic [31:0] held_start;         // word_time - TX_OFFSET_NS
  logic        held_align;
  logic        held_counted;
  logic        held_fresh;         // taken in the cycle before
  logic [31:0] expected_early;     // next word's time less 8 ns
  logic [31:4] expected_late;      // and plus 8 ns, same low bits
  logic        continuous;
  logic        stream_active;
  logic        accept;
  logic        discontinuous;

  // A slot of a steered counter starts up to 8 ns off the words before it,
  // and the line runs on. The two bounds lie 16 ns apart, so they differ
  // by one in bits 31:4 and agree below, which keeps the test to two
  // equality compares and no carry chain.
  assign continuous    = (word_time[31:4] == expected_early[31:4] && word_time[3:0] >= expected_early[3:0])
                      || (word_time[31:4] == expected_late[31:4]  && word_time[3:0] <= expected_early[3:0]);
  assign word_ready    = running && !held_valid;
  assign accept        = word_valid && word_ready;
  assign discontinuous = !word_align && (!stream_active || !continuous);

  logic encode_start;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running        <= 1'b0;
      held_valid     <= 1'b0;
      held_word      <= '0;
      held_position  <= '0;
      held_start     <= '0;
      held_align     <= 1'b0;
      held_counted   <= 1'b0;
      held_fresh     <= 1'b0;
      expected_early <= '0;
      expected_late  <= '0;
      stream_active  <= 1'b0;
    end else begin
      running    <= 1'b1;
      held_fresh <= accept;
      if (accept) begin
        held_valid     <= 1'b1;
        held_word      <= word_idle ? 32'h0 : word;
        held_position  <= {word_bf, word_index};
        held_start     <= word_time[31:0] - 32'(TX_OFFSET_NS);
        held_align     <= word_align || discontinuous;
        held_counted   <= discontinuous;
        expected_early <= word_time[31:0] + EARLY_STEP_NS;
        expected_late  <= 28'((word_time[31:0] + LATE_STEP_NS) >> 4);
        stream_active  <= 1'b1;
      end else if (encode_start) begin
        held_valid <= 1'b0;
      end
    end
  end

  // ENCODE
  // The four characters go through the encoder on consecutive cycles and
  // the word is complete seven cycles after the start, inside the ten
  // cycles that one word occupies on the line. The word is kept in both
  // disparities, because the idle fill between streams decides which one
  // the line needs.
  logic        coded_valid;
  logic [39:0] coded;
  logic [39:0] coded_other;        // the same word from the other starting disparity
  logic        coded_start_rd;     // disparity before coded
  logic        coded_end_rd;       // and after it
  logic        encoder_rd;         // encoder disparity after the last word
  logic        collect_swap;       // coded is built from the other column
  logic        swap_now;
  logic        coded_target;       // disparity the line will need before coded
  logic        line_rd;            // disparity after the word in the serializer
  logic        word_rd;            // and before it
  logic [9:0]  coded_position;
  logic [31:0] coded_start;
  logic        coded_align;
  logic        coded_plain;        // coded_valid and not coded_align
  logic        coded_counted;
  logic        coded_take;         // coded word leaves for the line this cycle
  logic        force_align;        // the line ran out of words
  logic        underrun;
  logic        streaming;          // the line carries playout words

  logic        encoding;
  logic [2:0]  feed_count;
  logic [1:0]  collect_count;
  logic [31:0] encode_word;
  logic [9:0]  encode_position;
  logic        encode_sync;        // basic frame 0, word 0
  logic        encode_align;
  logic        encode_counted;
  logic        char_valid;
  logic [7:0]  char_data;
  logic        char_k;
  logic        code_valid;
  logic [9:0]  code;
  logic [9:0]  code_other;
  logic        code_rd;

  assign encode_start = held_valid && !encoding && !coded_valid;
  assign swap_now     = (collect_count == 2'd0) ? encoder_rd ^ line_rd : collect_swap;
  assign char_valid   = encoding && !feed_count[2];
  assign char_data    = encode_word[7:0];
  assign char_k       = encode_sync && feed_count == 3'd0;

  enc8b10b encoder (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (char_valid),
    .in_data   (char_data),
    .in_k      (char_k),
    .out_valid (code_valid),
    .out_code  (code),
    .out_other (code_other),
    .out_rd    (code_rd)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      encoding          <= 1'b0;
      feed_count        <= '0;
      collect_count     <= '0;
      encode_word       <= '0;
      encode_position   <= '0;
      encode_sync       <= 1'b0;
      encode_align      <= 1'b0;
      encode_counted    <= 1'b0;
      coded_valid       <= 1'b0;
      coded             <= '0;
      coded_other       <= '0;
      coded_start_rd    <= 1'b0;
      coded_end_rd      <= 1'b0;
      encoder_rd        <= 1'b0;
      collect_swap      <= 1'b0;
      coded_position    <= '0;
      coded_start       <= '0;
      coded_align       <= 1'b0;
      coded_plain       <= 1'b0;
      coded_counted     <= 1'b0;
    end else begin
      if (encode_start) begin
        encoding          <= 1'b1;
        feed_count        <= '0;
        collect_count     <= '0;
        // K28.5 is restored by position, over whatever byte came
        encode_word       <= {held_word[31:8], (held_position == '0) ? roe_pkg::K28_5 : held_word[7:0]};
        encode_sync       <= held_position == '0;
        encode_position   <= held_position;
        coded_start       <= held_start;
        encode_align      <= held_align;
        encode_counted    <= held_counted;
      end else if (encoding && !feed_count[2]) begin
        feed_count  <= feed_count + 3'd1;
        encode_word <= {8'd0, encode_word[31:8]};
      end

      // A word is built to follow the word in the serializer. An aligned
      // word waits for its time, and is turned over whenever the disparity
      // it must start from changes, so that the placement itself only
      // selects registers.
      if (code_valid) begin
        coded         <= {swap_now ? code_other : code, coded[39:10]};
        coded_other   <= {swap_now ? code : code_other, coded_other[39:10]};
        collect_swap  <= swap_now;
        collect_count <= collect_count + 2'd1;
        if (collect_count == 2'd3) begin
          encoding       <= 1'b0;
          coded_valid    <= 1'b1;
          coded_start_rd <= encoder_rd ^ swap_now;
          coded_end_rd   <= code_rd ^ swap_now;
          encoder_rd     <= code_rd;
          coded_position <= encode_position;
          coded_align    <= encode_align || force_align || underrun;
          coded_plain    <= !(encode_align || force_align || underrun);
          coded_counted  <= encode_counted || force_align || underrun;
        end
      end

      if (coded_valid && coded_align && coded_target != coded_start_rd) begin
        coded          <= coded_other;
        coded_other    <= coded;
        coded_start_rd <= !coded_start_rd;
        coded_end_rd   <= !coded_end_rd;
      end

      if (coded_take) begin
        coded_valid <= 1'b0;
        coded_plain <= 1'b0;
      end
    end
  end

  // RELEASE TIME
  // The difference to the start time is taken on the low 32 bits and read
  // as signed. The playout realigns any word more than one slot from the
  // counter, and a word more than 32 us away either way starts at once, so
  // a time load never holds the lane for up to 2**31 ns. The counter's
  // advance since the difference was taken comes off its low byte, so the
  // count stays exact through 6 and 10 ns steps.
  logic [31:0] difference_first;
  logic [7:0]  time_low_first;
  logic [31:0] difference_second;
  logic [7:0]  time_low_second;
  logic [2:0]  coded_age;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      difference_first  <= '0;
      time_low_first    <= '0;
      difference_second <= '0;
      time_low_second   <= '0;
      coded_age         <= '0;
    end else begin
      difference_first  <= coded_start - time_ns[31:0];
      time_low_first    <= time_low;
      difference_second <= difference_first;
      time_low_second   <= time_low_first;

      // A taken word leaves coded_valid low through the whole encode of
      // the next one, so the age clears then, off the take's path.
      if (!coded_valid)       coded_age <= '0;
      else if (!coded_age[2]) coded_age <= coded_age + 3'd1;
    end
  end

  logic        near;
  logic [7:0]  elapsed;
  logic [16:0] remaining;          // signed, ns from the last cycle to the start
  logic        remaining_near;
  logic [3:1]  remaining_time;

  assign near = difference_second[31:15] == '0 || difference_second[31:15] == '1;
  assign elapsed = time_low - time_low_second;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      remaining      <= '0;
      remaining_near <= 1'b0;
      remaining_time <= '0;
    end else begin
      remaining      <= difference_second[16:0] - {9'd0, elapsed};
      remaining_near <= near;
      remaining_time <= time_low[3:1];
    end
  end

  // The counter advances 6, 8 or 10 ns a cycle, and a word starts in the
  // first cycle that reads its start time or later in one of its UIs. That
  // cycle's own advance decides, so the test is made ahead for every
  // reading the cycle can have. A 10 ns step that skips the start reading
  // sends the word a UI later. Every compare is a table over a few low
  // bits, to keep carry chains out of the path.
  function automatic logic below(input logic [5:0] value, input int limit);
    logic result;
    result = 1'b0;
    for (int v = 0; v < 64; v++) if (value == 6'(v)) result = (v < limit);
    return result;
  endfunction

  // 0 for 6 ns, 1 for 8 ns, 2 for 10 ns, from bits 3:1 of two readings
  function automatic logic [1:0] advance_class(input logic [2:0] reading, input logic [2:0] earlier);
    logic [1:0] result;
    result = 2'd1;
    for (int n = 0; n < 8; n++)
      for (int b = 0; b < 8; b++)
        if (reading == 3'(n) && earlier == 3'(b)) begin
          if (((n - b + 8) % 8) == 3) result = 2'd0;
          if (((n - b + 8) % 8) == 5) result = 2'd2;
        end
    return result;
  endfunction

  logic [1:0]  advance_now;
  logic        remaining_small;    // 0 to 63 ns
  logic [3:0]  remaining_under;    // below 14, 16, 18 and 20 ns
  logic        late;               // the start was a cycle before or earlier
  logic        eight_left;         // 8 ns to the start a cycle before

  assign advance_now     = advance_class(time_low[3:1], remaining_time);
  assign remaining_small = remaining[16:6] == '0;

  // The advance only picks one of four fixed compares, so the compare
  // never waits for it.
  always_comb
    for (int i = 0; i < 4; i++)
      remaining_under[i] = remaining_small && below(remaining[5:0], 14 + 2 * i);

  // Two cycles ahead the test is made for each advance over the next three
  // cycles (18 to 30 ns), which bits 3:1 of the start reading tell apart.
  // A cycle ahead the next reading is 6, 8 or 10 ns on, so bits 2:1 of it
  // pick one of four entries.
  logic [7:1]  start_by_advance;   // the word starts after this advance past 16 ns
  logic [2:0]  advance_base;       // bits 3:1 of the reading it counts from
  logic [3:0]  start_next;         // next cycle starts the word, by bits 2:1 of its reading

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      start_by_advance <= '0;
      advance_base     <= '0;
      start_next       <= '0;
      late             <= 1'b0;
      eight_left       <= 1'b0;
    end else begin
      for (int a = 1; a < 8; a++)
        start_by_advance[a] <= !remaining_near || remaining[16]
                            || (remaining_small && below(remaining[5:0], 24 + 2 * a));
      advance_base <= remaining_time;

      for (int k = 0; k < 4; k++) begin
        logic [1:0] beyond;        // past the shortest advance
        logic [2:0] advance;
        beyond  = 2'(k) - time_low[2:1] - 2'd3;
        advance = time_low[3:1] + 3'd3 + {1'b0, beyond} - advance_base;
        start_next[k] <= advance != '0 && start_by_advance[advance];
      end

      late       <= !remaining_near || remaining[16] || remaining_under[advance_now];
      eight_left <= remaining_under[advance_now + 2'd1] && !remaining_under[advance_now];
    end
  end

  logic        armed;              // coded_valid, coded_align and coded_age[2]
  logic        due;
  logic [1:0]  offset;             // start less this reading, in UIs
  logic [1:0]  due_shift;

  assign due       = armed && start_next[time_select];
  assign offset    = coded_start[2:1] - time_select;

  // The offset wraps to 3 on a skipped start reading, which starts at 0
  assign due_shift = (late || (eight_left && offset == 2'd3)) ? 2'd0 : offset;

  // An aligned word is held until it is due, so the three flags behind
  // armed are taken a cycle early to keep them off the start path.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) armed <= 1'b0;
    else     armed <= coded_valid && coded_align && !due && (coded_age[2] || coded_age == 3'd3);
  end

  // SERIALIZER
  logic [39:0] shift;              // bits of the current word still to send
  logic [3:0]  nibble_count;
  logic [1:0]  ui_shift;
  logic [3:0]  line_raw;           // nibble before the UI shift
  logic [1:0]  line_shift;
  logic [2:0]  line_previous;      // last three bits of the nibble before
  logic [9:0]  position;           // hyperframe position of the next word
  logic        word_end;           // nibble_count is 9
  logic        sync_position;      // position is 0
  logic [39:0] idle_code;
  logic [39:0] idle_next;          // idle_code a cycle before
  logic [9:0]  idle_first;
  logic [9:0]  idle_rest;
  logic [3:0]  raw;
  logic [1:0]  shift_now;

  assign underrun      = word_end && !coded_valid && streaming;
  assign coded_take    = due || (word_end && coded_plain);
  assign idle_first    = sync_position ? (line_rd ? K28_5_POSITIVE : K28_5_NEGATIVE)
                                       : (line_rd ? D0_0_POSITIVE : D0_0_NEGATIVE);
  assign idle_rest     = (line_rd ^ sync_position) ? D0_0_POSITIVE : D0_0_NEGATIVE;
  assign idle_code     = {idle_rest, idle_rest, idle_rest, idle_first};
  assign raw           = due ? coded[3:0] : shift[3:0];
  assign coded_target  = word_end ? line_rd : word_rd;
  assign shift_now     = due ? due_shift : ui_shift;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      shift        <= '0;
      nibble_count <= 4'd9;
      word_end     <= 1'b1;
      ui_shift     <= '0;
      line_raw     <= '0;
      line_shift   <= '0;
      line_previous <= '0;
      position     <= '0;
      sync_position <= 1'b1;
      line_rd      <= 1'b0;
      word_rd      <= 1'b0;
      idle_next    <= {D0_0_POSITIVE, D0_0_POSITIVE, D0_0_POSITIVE, K28_5_NEGATIVE};
      force_align  <= 1'b0;
      streaming    <= 1'b0;
      tx_bits      <= '0;
      ev_slip      <= 1'b0;
    end else begin
      // A slip at the input is counted from the held flag a cycle after
      // the take, off the continuity compare's path.
      ev_slip <= (held_fresh && held_counted)
              || (due && late && !coded_counted)
              || (underrun && !force_align);

      idle_next     <= idle_code;
      line_raw      <= raw;
      line_shift    <= shift_now;
      line_previous <= line_raw[3:1];
      case (line_shift)
        2'd0: tx_bits <= line_raw;
        2'd1: tx_bits <= {line_raw[2:0], line_previous[2]};
        2'd2: tx_bits <= {line_raw[1:0], line_previous[2:1]};
        default: tx_bits <= {line_raw[0], line_previous};
      endcase

      if (due)           streaming <= 1'b1;
      else if (underrun) streaming <= 1'b0;

      // One running disparity runs through idle fill and coded words. An
      // aligned word on the same word grid is due the cycle after the word
      // it replaces was loaded, before any of that word is sent, so it
      // starts from word_rd and the line runs on. One that cuts a word in
      // flight leaves the far end to resynchronize.
      if (due) begin
        shift         <= {4'd0, coded[39:4]};
        nibble_count  <= 4'd1;
        word_end      <= 1'b0;
        ui_shift      <= due_shift;
        position      <= coded_position + 10'd1;
        sync_position <= coded_position == '1;
        line_rd       <= coded_end_rd;
      end else if (word_end) begin
        nibble_count <= '0;
        word_end     <= 1'b0;
        word_rd      <= line_rd;
        if (coded_plain) begin
          shift         <= coded;
          position      <= coded_position + 10'd1;
          sync_position <= coded_position == '1;
          line_rd       <= coded_end_rd;
        end else begin
          // Idle fill by position, before the first aligned word or while
          // the next one waits for its time. Running out of words in a
          // stream forces the next word to realign. Neither line_rd nor
          // position moves in the cycle before a word end, so idle_next
          // is this cycle's idle_code.
          shift         <= idle_next;
          position      <= position + 10'd1;
          sync_position <= position == '1;
          line_rd       <= line_rd ^ sync_position;
        end
      end else begin
        shift        <= {4'd0, shift[39:4]};
        nibble_count <= nibble_count + 4'd1;
        word_end     <= nibble_count == 4'd8;
      end

      if (code_valid && collect_count == 2'd3) force_align <= 1'b0;
      else if (underrun)                       force_align <= 1'b1;
    end
  end

endmodule
