`timescale 1ns/1ps

/* verilator lint_off DECLFILENAME */
package far_rx_pkg;
  import tb_pkg::*;

  // Far-end receiver of one transmit lane: bit recovery, comma alignment and decode.
  class FarReceiver;

    function new(int lane_link);
      link = lane_link;
    endfunction

    localparam longint RING = 65536;
    localparam longint HF_BITS = 40960;
    localparam longint COMMA_BITS = 10;
    localparam longint JITTER_PS = 300;       // allowed edge offset from the UI grid
    localparam int     LOSS_WORDS = 2;        // words in a row with code errors that lose alignment
    localparam longint LATE_BITS = SPREAD_PS / UI_PS;   // a comma this late is a moved framing

    int     link;
    bit     finished;
    bit     ring_bit[RING];
    longint ring_time[RING];
    longint bit_count;
    longint last_edge_ps;
    bit     level;
    bit     started;
    logic [9:0] window;

    bit     aligned;
    longint frame_origin;                     // bit index of the last comma
    longint emitted_upto;                     // first bit not yet given to the checker
    bit     rd;
    bit     rd_known;
    int     bad_words;                        // words in a row with code errors
    int     jitter_events;
    int     code_errors;

    typedef struct {
      longint start;
      int unsigned value;
      logic [3:0] kmask;
      bit valid;
    } decoded_t;
    decoded_t pending[$];

    function logic [9:0] code_at(longint start);
      logic [9:0] code;
      for (int b = 0; b < 10; b++) code[9 - b] = ring_bit[int'((start + longint'(b)) % RING)];
      return code;
    endfunction

    // Decode four characters. With check_rd the running disparity is followed and checked.
    function decoded_t decode_word(longint start, bit check_rd);
      decoded_t word;
      logic [10:0] entry;
      logic [9:0] code;
      word.start = start;
      word.value = 0;
      word.kmask = 0;
      word.valid = 1;
      for (int c = 0; c < 4; c++) begin
        code = code_at(start + 10 * c);
        entry = bench.decode_entry[code];
        if (entry[10:9] == 2'b00) begin
          word.valid = 0;
          continue;
        end
        word.value[8 * c +: 8] = entry[7:0];
        word.kmask[c] = entry[8];
        if (check_rd) begin
          if (rd_known && !(rd ? entry[9] : entry[10])) word.valid = 0;
          if (ones(code, 10) != 5) rd = ones(code, 10) > 5;
          else if (!rd_known) rd = entry[9] && !entry[10];
          rd_known = rd_known || ones(code, 10) != 5 || entry[9] != entry[10];
        end
      end
      return word;
    endfunction

    function void emit(decoded_t word, bit gap);
      if (word.start < emitted_upto) return;
      if (!word.valid) code_errors++;
      if (word.valid && line_stops_in(word.start))
        bench.check_cut_word(link, word.value, word.kmask, gap, ring_time[int'(word.start % RING)]);
      else
        bench.check_word(link, word.value, word.kmask, word.valid, gap, ring_time[int'(word.start % RING)]);
      emitted_upto = word.start + 40;
    endfunction

    // The line has stopped inside a word when it stays low from the word's
    // last bit on for longer than any run of the line code.
    function bit line_stops_in(longint start);
      if (bit_count < start + 40 + COMMA_BITS - 1) return 0;
      for (longint b = start + 39; b < start + 40 + COMMA_BITS - 1; b++)
        if (ring_bit[int'(b % RING)]) return 0;
      return 1;
    endfunction

    function void flush_pending(bit gap);
      while (pending.size() > 0) emit(pending.pop_front(), gap);
    endfunction

    // Words still held go to the checker, and gap excuses their code errors.
    function void lose_alignment(string why, longint time_ps, bit gap);
      tb_info($sformatf("link %0d far end loses alignment at %0d ps, %s", link, time_ps, why));
      flush_pending(gap);
      aligned = 0;
      bad_words = 0;
    endfunction

    // The receiver aligns on K28.5 alone, as a radio unit does. A comma one
    // hyperframe after the last keeps the framing, and any other comma
    // aligns the receiver on itself from there on. Every word before it has
    // already been read in the old framing.
    function void comma_at(longint start);
      decoded_t cut;
      if (aligned && start == frame_origin + HF_BITS) begin
        frame_origin = start;
        return;
      end
      tb_info($sformatf("link %0d far end aligns on K28.5 at %0d ps", link, ring_time[int'(start % RING)]));
      bench.note_realign(link, ring_time[int'(start % RING)]);

      // Whole words of the old framing
      while (pending.size() > 0 && pending[0].start + 40 <= start) emit(pending.pop_front(), 0);
      pending.delete();

      // The old word that the comma cuts was never sent whole, yet its bits
      // can still decode as data (idle bits and the comma's first three give
      // c0000000). It goes on as a code error marked as a gap, so it fails
      // only where a data word was due.
      if (aligned && (start - frame_origin) % 40 != 0) begin
        cut.start = start - (start - frame_origin) % 40;
        cut.value = 0;
        cut.kmask = 0;
        cut.valid = 0;
        emit(cut, 1);
      end

      aligned = 1;
      frame_origin = start;
      emitted_upto = start;
      rd_known = 0;
      bad_words = 0;
    endfunction

    // Each K28.5 is due exactly one hyperframe after the last. A hold of
    // the lane may swallow one, and that is excused while the lane counts
    // as held low. The check waits for the latency bound past the due
    // comma, because a realignment after a near-end restart can move the
    // framing a few UI later, and that comma must reach comma_at to be
    // judged as a realignment.
    function void missing_comma(longint time_ps);
      if (bench.data_checked[link] > 0 && !bench.lane_down(link, time_ps))
        tb_error("framing", $sformatf("lane %0d: no K28.5 one hyperframe after the last, at %0d ps", link, time_ps));
      lose_alignment("no K28.5 one hyperframe after the last", time_ps, 1);
    endfunction

    function void push_bit(bit value, longint time_ps);
      logic [15:0] slot = 16'(bit_count % RING);
      decoded_t word;
      ring_bit[slot] = value;
      ring_time[slot] = time_ps;
      bit_count++;
      window = {window[8:0], value};
      if (bit_count >= COMMA_BITS && (window == 10'b0011111010 || window == 10'b1100000101)) begin
        comma_at(bit_count - COMMA_BITS);
      end

      if (aligned && bit_count > frame_origin && (bit_count - frame_origin) % 40 == 0) begin
        word = decode_word(bit_count - 40, 1);
        pending.push_back(word);
        bad_words = word.valid ? 0 : bad_words + 1;
      end

      if (aligned && bit_count == frame_origin + HF_BITS + COMMA_BITS + LATE_BITS) missing_comma(time_ps);
      else if (aligned && bad_words >= LOSS_WORDS) lose_alignment("code errors", time_ps, 0);

      // A word is handed on once a comma starting inside it would have been found.
      while (pending.size() > 0 && pending[0].start + 40 + COMMA_BITS - 1 <= bit_count) emit(pending.pop_front(), 0);
    endfunction

    // Bits between the last edge and time_ps.
    function void bits_until(longint time_ps, bit final_flush);
      longint span = time_ps - last_edge_ps;
      longint bits = (span + UI_PS / 2) / UI_PS;
      longint residual = span - bits * UI_PS;
      if (final_flush) bits = span / UI_PS;
      else if (bits == 0 || residual > JITTER_PS || residual < -JITTER_PS) begin
        jitter_events++;
        if (bench.k_known[link])
          tb_error("jitter", $sformatf("lane %0d edge %0d ps away from the UI grid (%0d ps after the last edge)",
                                       link, residual, span));
      end
      // A long quiet line is a lost signal.
      if (bits > 4096) begin
        if (aligned) lose_alignment("no signal", last_edge_ps, 1);
        bit_count += bits - 4096;
        emitted_upto = bit_count;
        for (longint b = bits - 4096; b < bits; b++) push_bit(level, last_edge_ps + b * UI_PS);
      end else begin
        for (longint b = 0; b < bits; b++) push_bit(level, last_edge_ps + b * UI_PS);
      end
    endfunction

    // End of run: decode what is left and hand over every held word.
    function void finish();
      if (started) begin
        bits_until(now_ps(), 1);
        last_edge_ps = now_ps();
      end
      flush_pending(0);
      finished = 1;
    endfunction

    // Called on every event of the pin. Events without a change are ignored,
    // because the simulator may wake a lane for an edge on its neighbour.
    function void edge_at(longint time_ps, bit value);
      if (finished || (started && value == level)) return;
      if (!started) started = 1;
      else bits_until(time_ps, 0);
      last_edge_ps = time_ps;
      level = value;
    endfunction

  endclass

endpackage
/* verilator lint_on DECLFILENAME */

module far_rx (
  input int   link,
  input logic lane
);
  import tb_pkg::*;
  import far_rx_pkg::*;

  FarReceiver receiver;

  initial begin
    wait (config_loaded);
    receiver = new(link);
  end

  always @(lane) if (receiver != null) receiver.edge_at(now_ps(), lane);

  function automatic void finish();
    if (receiver != null) receiver.finish();
  endfunction

endmodule
