// Self-checking testbench of the playout, one impairment case per run (+case=name).
`timescale 1ns/1ps
module tb_playout
  import roe_pkg::*;
#(
  parameter longint OFFSET_NS = 64'd5_000_000_000   // counter at the start
);

  int    errors = 0;
  string case_name = "inorder";
  int    plant = 0;

  localparam longint DELAY_NS       = 150_000;
  localparam logic [7:0] OWN_FLOW   = 8'h21;

  // CLOCKS AND RESETS
  logic clk_packet = 0;
  logic clk_radio  = 0;
  logic rst_packet = 1;
  logic rst_radio  = 1;

  always #5.0 clk_packet = ~clk_packet;
  always #4.0 clk_radio  = ~clk_radio;

  // TIME COUNTER
  // Mostly 8 ns a cycle, with 6 and 10 ns steps in pairs of either order so
  // it keeps to simulation time within 2 ns. Each step is drawn a cycle
  // ahead into time_next, which link_tx reads as the next reading.
  logic [63:0] time_ns = OFFSET_NS;
  logic [63:0] time_next = OFFSET_NS + 64'd8;
  int          owed_step = 0;

  // The cases that steer or load the time use the counter of a link's time
  // copy instead. Every 80 ns marker the time base sends a load pulse and a
  // value, and the copy takes that value two cycles later. Only
  // the marker's first cycle steps 6 or 10 ns under steering, and a load
  // of another time lands there too. A playout that takes the load pulse
  // connects to time_load and time_load_value by name.
  bit          replica = 0;
  logic        time_load = 0;
  logic [63:0] time_load_value = '0;
  int          marker_phase = 0;
  longint      marker_step = 8;
  longint      steer_ppb = 0;
  longint      steer_phase = 0;      // 10**-9 ns
  bit          jump_pending = 0;
  bit          jump_taken = 0;
  longint      jump_ns = 0;

  // Counter time of one nominal slot at the current steering, in 1/32 ns,
  // as the time base gives it to every ring
  logic [20:0] slot_length;

  function automatic logic [20:0] steered_slot_length(input longint rate_ppb);
    longint scaled = rate_ppb * longint'(PACKET_NS) * 32;
    return 21'(longint'(PACKET_NS) * 32 + (scaled + ((scaled < 0) ? -500_000_000 : 500_000_000)) / 1_000_000_000);
  endfunction

  assign slot_length = steered_slot_length(steer_ppb);

  // The time base's jump event is high in the second cycle that shows the
  // loaded time, and every ring takes it.
  logic        jump_landed = 0;
  logic        time_jump = 0;

  always @(posedge clk_radio) begin
    time_ns <= time_next;
    if (replica) begin
      time_load <= 0;
      if (marker_phase == 8) begin
        marker_step = 8;
        steer_phase = steer_phase + steer_ppb * WORD_NS;
        if (steer_phase >= 2_000_000_000) begin
          marker_step = 10;
          steer_phase = steer_phase - 2_000_000_000;
        end else if (steer_phase <= -2_000_000_000) begin
          marker_step = 6;
          steer_phase = steer_phase + 2_000_000_000;
        end
        if (jump_pending) begin
          marker_step = marker_step + jump_ns;
          jump_taken  = 1;
        end
        time_load       <= 1;
        time_load_value <= time_ns + 64'(marker_step + 8);
      end
      time_next <= time_next + 64'((marker_phase == 9) ? marker_step : 8);
      jump_landed <= marker_phase == 0 && jump_taken && marker_step != 6 && marker_step != 8 && marker_step != 10;
      time_jump   <= jump_landed;
      if (marker_phase == 0 && jump_taken) begin
        jump_taken   = 0;
        jump_pending = 0;
      end
      marker_phase = (marker_phase == 9) ? 0 : marker_phase + 1;
    end else if (owed_step != 0) begin
      time_next <= time_next + 64'(owed_step);
      owed_step  = 0;
    end else if ($urandom_range(7) == 0) begin
      owed_step  = $urandom_range(1) ? 6 : 10;
      time_next <= time_next + 64'(16 - owed_step);
    end else begin
      time_next <= time_next + 8;
    end
  end

  // DUT
  logic [63:0] in_data = '0;
  logic [7:0]  in_keep = '0;
  logic        in_last = 0;
  logic        in_valid = 0;
  logic [7:0]  flow = OWN_FLOW;
  logic        in_down;
  logic        ev_accept;
  logic        ev_late;
  logic        ev_early;
  logic        ev_duplicate;
  logic        ev_misdirected;
  logic        ev_ecc_corrected;
  logic        ev_ecc_uncorrected;
  logic [31:0] word;
  logic        word_idle;
  logic [5:0]  word_bf;
  logic [3:0]  word_index;
  logic [63:0] word_time;
  logic        word_align;
  logic        word_valid;
  logic        word_ready;
  logic        ev_idle_slot;
  logic        ev_fill_word;
  logic        ev_realign;
  logic        ev_discard;

  playout dut (.*, .slot_length(slot_length));

  // STREAMS
  // A stream is one near-end packet sequence: packet k has presentation
  // time base + k * PACKET_NS and payload words made from (id, k, w).
  typedef struct {
    int          id;
    longint      base;
    int          quarter;
    int          count;
  } stream_t;

  stream_t streams [$];
  int      released [int][int];     // words released per stream and sequence

  function automatic logic [31:0] payload_word(input int id, input int seq, input int w);
    logic [31:0] value;
    value = 32'(id) * 32'h2545_F491 ^ 32'(seq) * 32'h9E37_79B1 ^ 32'(w) * 32'h85EB_CA6B;
    return value ^ (value >> 15) ^ 32'h1234_5678;
  endfunction

  // FRAME SCHEDULE
  typedef struct {
    longint      send_at;
    logic [63:0] beats [FRAME_BEATS];
    int          length;
    logic [7:0]  last_keep;
  } frame_t;

  frame_t schedule [$];
  int     dest_down = 0;       // frames dropped by the classifier model
  int     frames_sent = 0;

  function automatic logic [63:0] place_bytes(input logic [63:0] big_endian);
    logic [63:0] placed;
    for (int n = 0; n < 8; n++) placed[8*n +: 8] = big_endian[63 - 8*n -: 8];
    return placed;
  endfunction

  function automatic frame_t build_frame(input int id, input int seq, input longint base, input int quarter,
                                         input logic [7:0] frame_flow, input logic [31:0] header_seq);
    frame_t      frame;
    logic [63:0] presentation;
    logic [7:0]  first_bf;
    logic [15:0] number;
    presentation = 64'(base + longint'(seq) * PACKET_NS);
    first_bf     = 8'(((quarter + seq) % 4) * 16);
    number       = 16'((quarter + seq) / 4);
    frame.beats[0] = place_bytes(64'h0211_2233_4455_0266);
    frame.beats[1] = place_bytes({32'h7788_99AA, ETHERTYPE, VERSION_TYPE, frame_flow});
    frame.beats[2] = place_bytes({header_seq, presentation[63:32]});
    frame.beats[3] = place_bytes({presentation[31:0], number, first_bf, 8'h00});
    for (int b = 0; b < PAYLOAD_BEATS; b++) begin
      frame.beats[4 + b] = {payload_word(id, seq, 2*b + 1), payload_word(id, seq, 2*b)};
    end
    frame.length    = FRAME_BEATS;
    frame.last_keep = 8'hFF;
    frame.send_at   = 0;
    return frame;
  endfunction

  task automatic schedule_frame(input frame_t frame);
    int at = schedule.size();
    for (int n = 0; n < schedule.size(); n++) begin
      if (schedule[n].send_at > frame.send_at) begin
        at = n;
        break;
      end
    end
    schedule.insert(at, frame);
  endtask

  task automatic send_packet(input int stream, input int seq, input longint delay);
    frame_t frame;
    frame = build_frame(streams[stream].id, seq, streams[stream].base, streams[stream].quarter,
                        OWN_FLOW, 32'(seq));
    frame.send_at = streams[stream].base + longint'(seq) * PACKET_NS - delay;
    schedule_frame(frame);
  endtask

  // A packet cut at the near end carries its flags and zero words from the cut on.
  task automatic send_cut_packet(input int stream, input int seq, input longint delay, input logic [7:0] flags,
                                 input int carried);
    frame_t frame;
    frame = build_frame(streams[stream].id, seq, streams[stream].base, streams[stream].quarter,
                        OWN_FLOW, 32'(seq));
    frame.beats[3][63:56] = flags;
    for (int w = carried; w < 256; w++) frame.beats[4 + w / 2][32 * (w % 2) +: 32] = '0;
    frame.send_at = streams[stream].base + longint'(seq) * PACKET_NS - delay;
    schedule_frame(frame);
  endtask

  function automatic int add_stream(input int id, input longint base, input int quarter, input int count);
    stream_t stream;
    stream.id      = id;
    stream.base    = base;
    stream.quarter = quarter;
    stream.count   = count;
    streams.push_back(stream);
    return streams.size() - 1;
  endfunction

  // CLASSIFIER MODEL
  // Frames for a ring that is down are dropped whole, and a frame that has
  // started is sent to its end. Beats within a frame may have gaps. With
  // cut_on_down the beats stop at the first one that finds the ring down,
  // as the classifier does, and that frame counts as destination down.
  // With real_schedule send times are simulation time, not counter time.
  frame_t current;
  bit     sending = 0;
  int     beat_number = 0;
  bit     gaps = 0;
  bit     start_in_first_cycle = 0;
  bit     started_after_down = 0;
  logic   in_down_seen = 1;
  bit     cut_on_down = 0;
  bit     real_schedule = 0;
  int     cut_frames = 0;

  always @(posedge clk_packet) begin
    in_valid <= 0;
    in_last  <= 0;
    if (rst_packet) sending = 0;
    if (sending && cut_on_down && in_down) begin
      sending = 0;
      cut_frames++;
      dest_down++;
    end
    if (!sending && schedule.size() > 0
        && schedule[0].send_at <= (real_schedule ? longint'($time) : longint'(time_ns))) begin
      current = schedule.pop_front();
      if (in_down) begin
        dest_down++;
      end else begin
        sending     = 1;
        beat_number = 0;
        frames_sent++;
        if (in_down_seen) started_after_down = 1;
      end
    end
    in_down_seen = in_down;
    if (sending && !(gaps && $urandom_range(3) == 0)) begin
      in_valid    <= 1;
      in_data     <= current.beats[beat_number];
      in_keep     <= (beat_number == current.length - 1) ? current.last_keep : 8'hFF;
      in_last     <= beat_number == current.length - 1;
      beat_number++;
      if (beat_number == current.length) sending = 0;
    end
  end

  // LINK_TX MODEL
  // A word is taken when its time is take_lead_ns away, drawn per run from
  // just in time to a few words ahead. Every word after an aligning word
  // must continue the running position with no gap. Under a steered
  // counter a word's time may sit up to time_slack_ns off that position
  // and off its packet's stamp, the release window. With stamp_exact a data
  // word must still lie exactly on its packet's stamp.
  longint      take_lead_ns = 24;
  longint      time_slack_ns = 0;
  bit          stamp_exact = 0;
  bit          load_pending = 0;      // a time load since the last aligning word
`ifdef USE_LINK_TX
  localparam bit link_tx_used = 1;
`else
  localparam bit link_tx_used = 0;
`endif
  bit          tx_running = 0;
  bit          realign_pending = 0;
  bit          stall = 0;
  logic [63:0] tx_next_time;
  logic [5:0]  tx_bf;
  logic [3:0]  tx_index;
  int          aligns = 0;
  int          data_words = 0;
  int          idle_words = 0;
  int          underruns = 0;
  bit          align_presented = 0;
  int          bad_words_allowed = 0;
  int          partial_allowed = 0;
  longint      first_align_time = -1;
  longint      align_times [$];

`ifdef USE_LINK_TX
  // The real transmitter takes words as soon as it has room, and counts
  // every break in the stream as a slip.
  logic [3:0] tx_bits;
  logic       ev_slip;
  logic       tx_ready;
  int         slips = 0;

  // words driven by the testbench instead of the playout
  bit          direct = 0;
  logic [63:0] direct_time;
  logic        direct_align;
  logic        direct_valid = 0;

  assign word_ready = tx_ready && !direct;

  link_tx transmitter (
    .clk           (clk_radio),
    .rst           (rst_radio),
    .time_ns       (time_ns),
    .time_low_next (time_next[7:0]),
    .word          (direct ? 32'h0 : word),
    .word_idle     (direct ? 1'b1 : word_idle),
    .word_bf       (direct ? 6'(direct_time / 1280) : word_bf),
    .word_index    (direct ? 4'(direct_time / 80) : word_index),
    .word_time     (direct ? direct_time : word_time),
    .word_align    (direct ? direct_align : word_align),
    .word_valid    (direct ? direct_valid : word_valid),
    .word_ready    (tx_ready),
    .tx_bits       (tx_bits),
    .ev_slip       (ev_slip)
  );

  always @(posedge clk_radio) if (ev_slip) slips++;

  // LINE FRAMING
  // Every K28.5 on the line after the first data word must follow the one
  // before by exactly one hyperframe. The first two are skipped, because
  // the aligning word moves the idle framing once.
  // After a transmit-side reset the idle framing runs on a position of its
  // own until the restart, and the first K28.5 of the restored framing
  // must lie within 4 bits (8 ns) of the hyperframe grid held before the
  // reset. K28.5 of the idle framing up to that point are only counted.
  localparam longint HYPERFRAME_BITS = 64 * 16 * 40;

  bit         watch_framing = 0;
  logic [9:0] line_window = '0;
  longint     line_bit = 0;
  longint     last_comma = -1;
  int         commas = 0;
  int         framing_moves = 0;
  bit         framing_restored = 1;
  longint     grid_comma = -1;
  longint     grid_offset = 0;
  int         off_grid_commas = 0;

  always @(posedge clk_radio) begin
    for (int k = 0; k < 4; k++) begin
      line_window = {tx_bits[k], line_window[9:1]};
      line_bit++;
      if (watch_framing && !framing_restored && (line_window == line_code_pkg::K28_5_POSITIVE
                                                 || line_window == line_code_pkg::K28_5_NEGATIVE)) begin
        grid_offset = (line_bit - grid_comma) % HYPERFRAME_BITS;
        if (grid_offset > HYPERFRAME_BITS / 2) grid_offset -= HYPERFRAME_BITS;
        if (grid_offset >= -4 && grid_offset <= 4) begin
          $display("framing restored at %0t, %0d bits off the grid before the reset", $time, grid_offset);
          framing_restored = 1;
          last_comma = line_bit;
        end else begin
          off_grid_commas++;
        end
      end else if (watch_framing && data_words > 0 && (line_window == line_code_pkg::K28_5_POSITIVE
                                                       || line_window == line_code_pkg::K28_5_NEGATIVE)) begin
        commas++;
        if (commas > 2 && line_bit - last_comma != HYPERFRAME_BITS) begin
          if (framing_moves < 5)
            $display("ERROR %0t K28.5 %0d bits after the last one", $time, line_bit - last_comma);
          framing_moves++;
          errors++;
        end
        last_comma = line_bit;
      end
    end
  end

  // words already in the transmitter when an aligning word is first offered
  int queued_at_align = 0;
  int most_queued_at_align = 0;
  bit align_offered = 0;

  always @(posedge clk_radio) begin
    if (word_valid && word_align && !align_offered) begin
      queued_at_align = int'(transmitter.held_valid) + int'(transmitter.encoding) + int'(transmitter.coded_valid);
      if (queued_at_align > most_queued_at_align) most_queued_at_align = queued_at_align;
      $display("aligning word at %0t offered %0d ns ahead with %0d words queued", $time,
               longint'(word_time) - longint'(time_ns), queued_at_align);
    end
    align_offered = word_valid && word_align && !word_ready;
  end
`else
  assign word_ready = word_valid && !stall && (time_ns + 64'(take_lead_ns) >= word_time);
`endif

  task automatic check_word();
    if (word_align) begin
      load_pending = 0;
      if (tx_running && !realign_pending) begin
        $display("ERROR %0t aligning word without a realignment", $time);
        errors++;
      end
      tx_running      = 1;
      realign_pending = 0;
      aligns++;
      if (first_align_time < 0) first_align_time = longint'(word_time);
      align_times.push_back(longint'(word_time));

      // a radio unit aligns on K28.5 alone, so every start must carry it
      if (word_bf != 6'd0 || word_index != 4'd0) begin
        $display("ERROR %0t aligning word at bf %0d index %0d, away from the comma", $time, word_bf, word_index);
        errors++;
      end
    end else if (!tx_running) begin
      $display("ERROR %0t word before any aligning word", $time);
      errors++;
      return;
    end else begin
      if (longint'(word_time - tx_next_time) > time_slack_ns || longint'(tx_next_time - word_time) > time_slack_ns
          || word_bf != tx_bf || word_index != tx_index) begin
        $display("ERROR %0t word at %0d bf %0d index %0d, running position %0d bf %0d index %0d", $time,
                 word_time, word_bf, word_index, tx_next_time, tx_bf, tx_index);
        errors++;
      end
    end
    tx_next_time = word_time + 80;
    {tx_bf, tx_index} = {word_bf, word_index} + 1'b1;

    if (word_idle) begin
      idle_words++;
      if (word != 0) begin
        $display("ERROR %0t idle word %h", $time, word);
        errors++;
      end
    end else begin
      bit found = 0;
      data_words++;
      foreach (streams[s]) begin
        longint offset;
        offset = longint'(word_time) - streams[s].base - ((plant == 1) ? 2 : 0);
        if (offset >= -time_slack_ns && offset + time_slack_ns < longint'(streams[s].count) * PACKET_NS
            && (offset + time_slack_ns) % 80 <= 2 * time_slack_ns) begin
          int n;
          int seq;
          int w;
          n   = int'((offset + time_slack_ns) / 80);
          seq = n / 256;
          w   = n % 256;
          if (word == payload_word(streams[s].id, seq, w)) begin
            found = 1;
            if (stamp_exact && offset != longint'(n) * 80) begin
              $display("ERROR %0t stream %0d seq %0d word %0d at %0d, %0d ns off its stamp", $time, s, seq, w,
                       word_time, offset - longint'(n) * 80);
              errors++;
            end
            if (word_bf != 6'((streams[s].quarter * 16 + n / 16) % 64) || word_index != 4'(n % 16)) begin
              $display("ERROR %0t stream %0d seq %0d word %0d at bf %0d index %0d", $time, s, seq, w,
                       word_bf, word_index);
              errors++;
            end
            released[s][seq] = released[s].exists(seq) ? released[s][seq] + 1 : 1;
            break;
          end
        end
      end
      if (!found && bad_words_allowed > 0) begin
        bad_words_allowed--;
      end else if (!found) begin
        $display("ERROR %0t word %h at %0d belongs to no packet released on time", $time, word, word_time);
        errors++;
      end
    end
  endtask

  always @(posedge clk_radio) begin
    if (rst_radio || in_down) begin
      tx_running      = 0;
      realign_pending = 0;
      align_presented = 0;
    end else begin
      if (ev_realign) realign_pending = 1;

      // aligning word lead
      if (word_valid && word_align && !align_presented) begin
        align_presented = 1;
        if (longint'(word_time) - longint'(time_ns) < TX_LEAD_CYCLES * 10) begin
          $display("ERROR %0t aligning word only %0d ns ahead", $time, longint'(word_time) - longint'(time_ns));
          errors++;
        end
      end

      if (word_valid && word_ready) begin
        if (word_align) align_presented = 0;
        check_word();
      end else if (!link_tx_used && tx_running && !realign_pending && !stall && !load_pending &&
                   longint'(time_ns) + take_lead_ns > longint'(tx_next_time) + 16) begin
        if (underruns < 5) $display("ERROR %0t no word at %0d", $time, tx_next_time);
        underruns++;
        errors++;
        tx_next_time = tx_next_time + 80;
        {tx_bf, tx_index} = {tx_bf, tx_index} + 1'b1;
      end
    end
  end

  // EVENT COUNTERS
  int accepts = 0, lates = 0, earlies = 0, duplicates = 0, misdirected = 0;
  int corrected_count = 0, uncorrected_count = 0;
  int idle_slots = 0, realigns = 0, discards = 0;
  int fill_counted = 0;

  always @(posedge clk_packet) begin
    if (ev_accept)          accepts++;
    if (ev_late)            lates++;
    if (ev_early)           earlies++;
    if (ev_duplicate)       duplicates++;
    if (ev_misdirected)     misdirected++;
    if (ev_ecc_corrected)   corrected_count++;
    if (ev_ecc_uncorrected) uncorrected_count++;
  end

  always @(posedge clk_radio) begin
    if (ev_idle_slot) idle_slots++;
    if (ev_realign)   realigns++;
    if (ev_discard)   discards++;
    if (ev_fill_word) fill_counted++;
  end

  // HELPERS
  task automatic expect_count(input string what, input int got, input int low, input int high);
    if (got < low || got > high) begin
      $display("ERROR %s is %0d, expected %0d to %0d", what, got, low, high);
      errors++;
    end
  endtask

  function automatic int whole_packets(input int stream);
    int count = 0;
    if (released.exists(stream)) begin
      foreach (released[stream][seq]) begin
        if (released[stream][seq] == 256) count++;
        else if (released[stream][seq] > 0 && partial_allowed > 0) begin
          $display("stream %0d seq %0d released %0d words", stream, seq, released[stream][seq]);
          partial_allowed--;
        end else if (released[stream][seq] > 0) begin
          $display("ERROR stream %0d seq %0d released %0d words", stream, seq, released[stream][seq]);
          errors++;
        end
      end
    end
    return count;
  endfunction

  function automatic bit was_released(input int stream, input int seq);
    return released.exists(stream) && released[stream].exists(seq) && released[stream][seq] == 256;
  endfunction

  task automatic wait_ns(input longint ns);
    longint finish_at = longint'(time_ns) + ns;
    wait (longint'(time_ns) >= finish_at);
  endtask

  task automatic wait_time(input longint at);
    wait (longint'(time_ns) >= at);
  endtask

  // Move the time at the next marker, as a NEXT_PPS load or a ref reset
  // does through the time copy, and return once the counter reads it.
  task automatic load_jump(input longint jump);
    jump_ns      = jump;
    jump_pending = 1;
    load_pending = 1;
    wait (!jump_pending);
    @(posedge clk_radio);
  endtask

  // LOOPED LINK
  // The near end of a link looped back into its own port. A packet's first
  // word arrives every PACKET_NS of simulation time, and the packet is
  // stamped with the counter at that moment plus the latency, so its stamp
  // follows any steering or load of the counter. It reaches the ring
  // `early` ns of simulation time before the stamp falls due. Each packet
  // is a stream of its own, sequence k at basic frame 16 * (k % 4).
  // Packets lost_first to lost_first + lost_count - 1 are stamped but never
  // reach the ring.
  int     loop_stream [$];
  longint loop_born   [$];        // simulation time of the first word

  task automatic run_loop(input int count, input longint latency, input longint early, input int id_base,
                          input int lost_first = 0, input int lost_count = 0);
    for (int k = 0; k < count; k++) begin
      frame_t frame;
      int     s;
      @(posedge clk_radio);
      s = add_stream(id_base + k, longint'(time_ns) + latency, k % 4, 1);
      frame = build_frame(id_base + k, 0, streams[s].base, k % 4, OWN_FLOW, 32'(k));
      frame.send_at = longint'($time) + latency - early;
      if (k < lost_first || k >= lost_first + lost_count) schedule_frame(frame);
      loop_stream.push_back(s);
      loop_born.push_back(longint'($time));
      repeat (PACKET_NS / 8 - 1) @(posedge clk_radio);
    end
  endtask

  function automatic bit loop_released(input int k);
    return was_released(loop_stream[k], 0);
  endfunction

  // Every looped packet whose first word arrived from `first` up to `last`
  // must be released whole. Returns how many were checked.
  function automatic int expect_loop_released(input string what, input longint first, input longint last);
    int checked = 0;
    foreach (loop_born[k]) begin
      if (loop_born[k] >= first && loop_born[k] < last) begin
        checked++;
        if (!loop_released(k)) begin
          $display("ERROR %s: packet %0d, first word at %0d, stamp %0d, not released whole (%0d words)", what, k,
                   loop_born[k], streams[loop_stream[k]].base,
                   (released.exists(loop_stream[k]) && released[loop_stream[k]].exists(0))
                   ? released[loop_stream[k]][0] : 0);
          errors++;
        end
      end
    end
    return checked;
  endfunction

  // Flip bits of one beat of a slot that holds an accepted packet.
  task automatic inject(input int slot, input int beat, input int bits);
    logic [10:0] address;
    address = {4'(slot), 7'(beat)};
    dut.ring.memory[address][9] = ~dut.ring.memory[address][9];
    if (bits == 2) dut.ring.memory[address][60] = ~dut.ring.memory[address][60];
  endtask

  // CASES
  longint start;
  int     a;
  int     b;
  int     whole;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("plant=%d", plant));
    take_lead_ns = 24 + longint'($urandom_range(276));
    replica = case_name inside {"steer", "stepback", "timeload", "timeahead"}
              || case_name.substr(0, 9) inside {"steerloss_", "startloss_", "ninthloss_"}
              || case_name.substr(0, 10) == "relinkloss_";
    repeat (4) @(posedge clk_radio);
    rst_packet = 0;
    rst_radio  = 0;
    repeat (10) @(posedge clk_radio);
    start = longint'(time_ns) + 20_000;

    case (case_name)
      "inorder": begin
        // packet 3 is the first at basic frame 0
        a = add_stream(1, start + DELAY_NS, 1, 24);
        for (int k = 0; k < 24; k++) send_packet(a, k, DELAY_NS);
        wait_time(streams[a].base + 26 * PACKET_NS);
        expect_count("accepted", accepts, 24, 24);
        expect_count("whole packets", whole_packets(a), 21, 21);
        expect_count("discards", discards, 3, 3);
        expect_count("realignments", realigns, 0, 0);
        expect_count("late, early, duplicate, misdirected", lates + earlies + duplicates + misdirected, 0, 0);
        expect_count("idle slots before the end", idle_slots, 0, 3);
        if (first_align_time != streams[a].base + 3 * PACKET_NS) begin
          $display("ERROR first aligned word at %0d, packet 3 due at %0d", first_align_time,
                   streams[a].base + 3 * PACKET_NS);
          errors++;
        end
      end

      "reorder": begin
        gaps = 1;
        a = add_stream(2, start + DELAY_NS, 0, 32);
        for (int k = 0; k < 32; k++) send_packet(a, k, DELAY_NS - longint'($urandom_range(100_000)));
        wait_time(streams[a].base + 34 * PACKET_NS);
        expect_count("accepted", accepts, 32, 32);
        expect_count("whole packets", whole_packets(a), 32, 32);
        expect_count("realignments", realigns, 0, 0);
        expect_count("idle slots before the end", idle_slots, 0, 3);
      end

      "lost": begin
        a = add_stream(3, start + DELAY_NS, 2, 24);
        for (int k = 0; k < 24; k++) if (k != 5 && k != 6 && k != 13) send_packet(a, k, DELAY_NS);
        wait_time(streams[a].base + 23 * PACKET_NS + 100);
        expect_count("idle slots", idle_slots, 3, 3);
        expect_count("idle words", idle_words, 3 * 256, 3 * 256 + 2);
        wait_time(streams[a].base + 26 * PACKET_NS);
        expect_count("whole packets", whole_packets(a), 19, 19);
        expect_count("discards before basic frame 0", discards, 2, 2);
        expect_count("realignments", realigns, 0, 0);
      end

      "duplicate": begin
        a = add_stream(4, start + DELAY_NS, 3, 20);
        for (int k = 0; k < 20; k++) send_packet(a, k, DELAY_NS);
        send_packet(a, 4, DELAY_NS - 5_000);          // while the first copy waits
        send_packet(a, 8, -25_000);                   // after the first copy has gone
        wait_time(streams[a].base + 22 * PACKET_NS);
        expect_count("duplicates", duplicates, 1, 1);
        expect_count("late", lates, 1, 1);
        expect_count("accepted", accepts, 20, 20);
        expect_count("whole packets", whole_packets(a), 19, 19);
        expect_count("discards before basic frame 0", discards, 1, 1);
        expect_count("realignments", realigns, 0, 0);
      end

      "late": begin
        a = add_stream(5, start + DELAY_NS, 0, 20);
        for (int k = 0; k < 20; k++) begin
          if (k == 6)       send_packet(a, k, 300);       // inside the compare lead
          else if (k == 9)  send_packet(a, k, -10_000);   // after its time
          else              send_packet(a, k, DELAY_NS);
        end
        wait_time(streams[a].base + 22 * PACKET_NS);
        expect_count("late", lates, 2, 2);
        expect_count("accepted", accepts, 18, 18);
        expect_count("whole packets", whole_packets(a), 18, 18);
        if (was_released(a, 6) || was_released(a, 9)) begin
          $display("ERROR late packet released");
          errors++;
        end
        expect_count("realignments", realigns, 0, 0);
      end

      "early": begin
        a = add_stream(6, start + DELAY_NS, 1, 24);
        for (int k = 0; k < 24; k++) send_packet(a, k, DELAY_NS);
        // packet 22 also sent with packet 2, beyond the ring
        begin
          frame_t frame;
          frame = build_frame(6, 22, streams[a].base, 1, OWN_FLOW, 32'd22);
          frame.send_at = streams[a].base + 2 * PACKET_NS - DELAY_NS + 3_000;
          schedule_frame(frame);
        end
        wait_time(streams[a].base + 26 * PACKET_NS);
        expect_count("early", earlies, 1, 1);
        expect_count("accepted", accepts, 24, 24);
        expect_count("whole packets", whole_packets(a), 21, 21);
        expect_count("realignments", realigns, 0, 0);
      end

      "misdirected": begin
        a = add_stream(7, start + DELAY_NS, 0, 16);
        for (int k = 0; k < 16; k++) send_packet(a, k, DELAY_NS);
        begin
          frame_t frame;
          frame = build_frame(7, 3, streams[a].base, 0, 8'h22, 32'd3);         // another flow
          frame.send_at = streams[a].base + 3 * PACKET_NS - DELAY_NS - 5_000;
          schedule_frame(frame);
          frame = build_frame(7, 4, streams[a].base, 0, OWN_FLOW, 32'd4);      // not a radio frame
          frame.beats[1][39:32] = 8'h08;
          frame.send_at = streams[a].base + 4 * PACKET_NS - DELAY_NS - 5_000;
          schedule_frame(frame);
          frame = build_frame(7, 5, streams[a].base, 0, OWN_FLOW, 32'd5);      // short
          frame.length  = 100;
          frame.send_at = streams[a].base + 5 * PACKET_NS - DELAY_NS - 5_000;
          schedule_frame(frame);
          frame = build_frame(7, 6, streams[a].base, 0, OWN_FLOW, 32'd6);      // first bf not a quarter
          frame.beats[3][55:48] = 8'd17;
          frame.send_at = streams[a].base + 6 * PACKET_NS - DELAY_NS - 5_000;
          schedule_frame(frame);
          frame = build_frame(7, 7, streams[a].base, 0, OWN_FLOW, 32'd7);      // last beat partial
          frame.last_keep = 8'h0F;
          frame.send_at = streams[a].base + 7 * PACKET_NS - DELAY_NS - 5_000;
          schedule_frame(frame);
        end
        wait_time(streams[a].base + 18 * PACKET_NS);
        expect_count("misdirected", misdirected, 5, 5);
        expect_count("accepted", accepts, 16, 16);
        expect_count("whole packets", whole_packets(a), 16, 16);
        expect_count("realignments", realigns, 0, 0);
      end

      "flipseq": begin
        // Packet 9 arrives with sequence bit 1 set, as 11, ahead of the real
        // 11. Slot 11 then holds a time that has passed, and the ring starts
        // again on packet 14, the next at basic frame 0.
        a = add_stream(8, start + DELAY_NS, 2, 28);
        for (int k = 0; k < 28; k++) begin
          if (k == 9) begin
            frame_t frame;
            frame = build_frame(8, 9, streams[a].base, 2, OWN_FLOW, 32'd11);
            frame.send_at = streams[a].base + 9 * PACKET_NS - DELAY_NS;
            schedule_frame(frame);
          end else begin
            send_packet(a, k, DELAY_NS);
          end
        end
        wait_time(streams[a].base + 30 * PACKET_NS);
        whole = whole_packets(a);
        $display("flipped sequence: %0d whole, %0d realign, %0d discard, %0d duplicate", whole, realigns,
                 discards, duplicates);
        expect_count("whole packets", whole, 22, 25);
        expect_count("accepted minus discarded", accepts - discards, whole, whole);
        for (int k = 14; k < 28; k++) begin
          if (!was_released(a, k)) begin
            $display("ERROR packet %0d after the flipped one not released", k);
            errors++;
          end
        end
      end

      "restart": begin
        // The near end restarts: the new stream's packet 0 lands in slot 0
        // when the pointer will reach it 77 us after its time.
        a = add_stream(9, start + DELAY_NS, 0, 20);
        for (int k = 0; k < 20; k++) send_packet(a, k, DELAY_NS);
        b = add_stream(10, streams[a].base + 19 * PACKET_NS + 13 * PACKET_NS - 77_000 + 42, 0, 24);
        for (int k = 0; k < 24; k++) send_packet(b, k, DELAY_NS);
        wait_time(streams[b].base + 26 * PACKET_NS);
        whole = whole_packets(b);
        $display("restart: %0d whole of the new stream, %0d realign, %0d discard", whole, realigns, discards);
        expect_count("whole packets of the old stream", whole_packets(a), 20, 20);
        expect_count("realignments", realigns, 1, 1);
        expect_count("discards", discards, 4, 4);
        expect_count("whole packets of the new stream", whole, 20, 20);
        for (int k = 4; k < 24; k++) begin
          if (!was_released(b, k)) begin
            $display("ERROR new stream packet %0d not released", k);
            errors++;
          end
        end
      end

      "lockout": begin
        // After a restart every new packet arrives while its own slot is
        // being started as idle fill, with a time four slots on and 5 us
        // off the running grid.
        a = add_stream(15, start + DELAY_NS, 0, 20);
        for (int k = 0; k < 20; k++) send_packet(a, k, DELAY_NS);
        b = add_stream(16, streams[a].base + 36 * PACKET_NS + 5_000, 0, 28);
        for (int k = 0; k < 28; k++) send_packet(b, k, 4 * PACKET_NS);
        wait_time(streams[b].base + 30 * PACKET_NS);
        whole = whole_packets(b);
        $display("lockout: %0d whole of the new stream, %0d realign, %0d discard, %0d duplicate", whole,
                 realigns, discards, duplicates);
        expect_count("whole packets of the old stream", whole_packets(a), 20, 20);
        expect_count("duplicates", duplicates, 0, 0);
        expect_count("realignments", realigns, 1, 1);
        expect_count("discards", discards, 12, 12);
        expect_count("whole packets of the new stream", whole, 16, 16);
        for (int k = 12; k < 28; k++) begin
          if (!was_released(b, k)) begin
            $display("ERROR new stream packet %0d not released", k);
            errors++;
          end
        end
      end

`ifdef USE_LINK_TX
      "alignqueue": begin
        // A continuous stream of words straight into link_tx, and every few
        // words a new aligning word offered TX_LEAD_CYCLES cycles (8 ns
        // each) ahead of its time, one offer at each cycle of the line
        // word. The worst offer comes just after link_tx has taken a word
        // into its holding register while the word before it is being
        // encoded, so two words must leave ahead of the aligning word.
        // Every aligning word must still leave on time, so no slip. The
        // counter keeps its 6 and 10 ns steps, and 16 rounds of offers put
        // steps into many start cycles.
        int     lead_cycles = TX_LEAD_CYCLES;
        int     most_queued = 0;
        int     longest_wait = 0;
        int     offers = 0;
        int     queued;
        int     wait_cycles;
        longint offered_lead;
        bit     ready_seen;

        void'($value$plusargs("lead=%d", lead_cycles));
        @(negedge clk_radio);
        direct       = 1;
        direct_time  = (time_ns + 2_000) / 80 * 80;
        direct_align = 1;
        direct_valid = 1;
        ready_seen   = tx_ready;

        // Inputs change on the falling edge, so a word is taken on the
        // rising edge after a falling edge that saw tx_ready.
        for (int round = 0; round < 16; round++) begin
          for (int phase = 0; phase < WORD_NS / 8; phase++) begin
            for (int taken = 0; taken < 20; ) begin
              @(negedge clk_radio);
              if (ready_seen) begin
                direct_time  = direct_time + 80;
                direct_align = 0;
                taken++;
              end
              ready_seen = tx_ready;
            end
            repeat (phase) begin
              @(negedge clk_radio);
              if (ready_seen) begin
                direct_time  = direct_time + 80;
                direct_align = 0;
              end
              ready_seen = tx_ready;
            end

            // the aligning word replaces whatever word is on offer
            @(negedge clk_radio);
            queued = int'(transmitter.held_valid) + int'(transmitter.encoding) + int'(transmitter.coded_valid);
            direct_time  = (time_ns + 64'(lead_cycles * 8)) / 2 * 2;
            direct_align = 1;
            offered_lead = longint'(direct_time) - longint'(time_ns);
            wait_cycles  = 0;
            while (!tx_ready) begin
              @(negedge clk_radio);
              wait_cycles++;
            end
            ready_seen = 1;
            offers++;
            if (queued > most_queued) most_queued = queued;
            if (wait_cycles > longest_wait) longest_wait = wait_cycles;
            $display("aligning word offered %0d ns ahead, %0d words queued, taken after %0d cycles",
                     offered_lead, queued, wait_cycles);
          end
        end

        for (int taken = 0; taken < 20; ) begin
          @(negedge clk_radio);
          if (ready_seen) begin
            direct_time  = direct_time + 80;
            direct_align = 0;
            taken++;
          end
          ready_seen = tx_ready;
        end
        $display("alignqueue: %0d slips in %0d offers at a lead of %0d cycles, up to %0d words queued, longest wait %0d cycles",
                 slips, offers, lead_cycles, most_queued, longest_wait);
        expect_count("words queued ahead of an aligning word", most_queued, 2, 2);
        expect_count("cycles an aligning word waited behind the queue", longest_wait, WORD_NS / 8 - 1, WORD_NS / 8);
        expect_count("slips", slips, 0, 0);
      end
`endif

      "ecc": begin
        a = add_stream(11, start + DELAY_NS, 0, 12);
        for (int k = 0; k < 12; k++) send_packet(a, k, DELAY_NS);
        bad_words_allowed = 2;
        partial_allowed   = 1;
        wait (accepts == 3);
        inject(2, 17, 1);
        wait (accepts == 5);
        inject(4, 90, 2);
        wait_time(streams[a].base + 14 * PACKET_NS);
        expect_count("corrected", corrected_count, 1, 1);
        expect_count("uncorrected", uncorrected_count, 1, 1);
        // the double flip leaves two wrong words in packet 4
        expect_count("whole packets", whole_packets(a), 11, 11);
        expect_count("words of the packet with two flips", released[a][4], 254, 254);
      end

      "stall": begin
        a = add_stream(12, start + DELAY_NS, 0, 24);
        for (int k = 0; k < 24; k++) send_packet(a, k, DELAY_NS);
        partial_allowed = 1;
        wait_time(streams[a].base + 5 * PACKET_NS + 3_000);
        stall = 1;
        wait_ns(4_000);
        stall = 0;
        wait_time(streams[a].base + 26 * PACKET_NS);
        // packet 5 is cut, and 6 and 7 are off basic frame 0
        expect_count("realignments", realigns, 1, 1);
        expect_count("discards", discards, 3, 3);
        expect_count("whole packets", whole_packets(a), 21, 21);
        for (int k = 8; k < 24; k++) begin
          if (!was_released(a, k)) begin
            $display("ERROR packet %0d after the stall not released", k);
            errors++;
          end
        end
      end

      "stalltail": begin
        // stall while the end of packet 5 is queued and packet 6 is fetched
        a = add_stream(14, start + DELAY_NS, 0, 24);
        for (int k = 0; k < 24; k++) send_packet(a, k, DELAY_NS);
        partial_allowed = 1;
        wait_time(streams[a].base + 6 * PACKET_NS - 3 * WORD_NS - take_lead_ns);
        stall = 1;
        wait_ns(4_000);
        stall = 0;
        wait_time(streams[a].base + 26 * PACKET_NS);
        // the tail of 5 and packet 6 are dropped, and 7 is off basic frame 0
        expect_count("realignments", realigns, 1, 1);
        expect_count("discards", discards, 3, 3);
        expect_count("whole packets", whole_packets(a), 21, 21);
        expect_count("accepted minus discarded", accepts - discards, 21, 21);
      end

      "reset": begin
        // radio reset mid traffic, then packet reset mid frame with a frame
        // starting in the first cycle after in_down falls
        gaps = 1;
        a = add_stream(13, start + DELAY_NS, 0, 40);
        for (int k = 0; k < 40; k++) send_packet(a, k, DELAY_NS);
        wait_time(streams[a].base + 4 * PACKET_NS + 7_000);
        if (!was_released(a, 3)) begin
          $display("ERROR packet 3 not released before the reset");
          errors++;
        end
        partial_allowed = 2;
        wait (beat_number == 60);
        @(negedge clk_radio) rst_radio = 1;
        repeat (3) @(negedge clk_packet);
        if (!in_down) begin
          $display("ERROR in_down low during a radio reset");
          errors++;
        end
        wait_ns(25_000);
        @(negedge clk_radio) rst_radio = 0;
        wait_time(streams[a].base + 20 * PACKET_NS);
        wait (beat_number == 50);
        @(negedge clk_packet) rst_packet = 1;
        repeat (3) @(negedge clk_packet);
        rst_packet = 0;
        // first beat taken on the first edge after in_down falls
        @(negedge in_down);
        current     = build_frame(13, 30, streams[a].base, 0, OWN_FLOW, 32'd30);
        sending     = 1;
        in_valid    = 1;
        in_data     = current.beats[0];
        in_keep     = 8'hFF;
        in_last     = 0;
        beat_number = 1;
        b = accepts;
        wait (accepts == b + 1);
        if (!was_released(a, 21) && released.exists(a) && released[a].exists(21)) begin
          $display("ERROR packet 21 partly released");
          errors++;
        end
        wait_time(streams[a].base + 42 * PACKET_NS);
        whole = whole_packets(a);
        $display("reset: %0d whole, %0d down, %0d aligns", whole, dest_down, aligns);
        // Packet 30 at basic frame 32 is the first after the packet reset,
        // so the ring starts again on packet 32.
        expect_count("aligning words", aligns, 3, 3);
        expect_count("whole packets", whole, 16, 38);
        expect_count("duplicates", duplicates, 1, 1);
        for (int k = 32; k < 40; k++) begin
          if (!was_released(a, k)) begin
            $display("ERROR packet %0d after the resets not released", k);
            errors++;
          end
        end
      end

      "framestart": begin
        // Packet 0 sits at basic frame 16, so the ring must start on packet
        // 3. A radio reset during packet 4 ends just before packet 13 (basic
        // frame 32) is sent, and the ring must start again on packet 15.
        // Every packet ahead of a start is accepted, discarded and counted.
        longint reset_end;
        partial_allowed = 1;
        a = add_stream(17, start + DELAY_NS, 1, 40);
        for (int k = 0; k < 40; k++) send_packet(a, k, DELAY_NS);
        reset_end = streams[a].base + 13 * PACKET_NS - DELAY_NS - 5_000;
        wait_time(reset_end - 25_000);
        @(negedge clk_radio) rst_radio = 1;
        wait_time(reset_end);
        @(negedge clk_radio) rst_radio = 0;
        wait_time(streams[a].base + 42 * PACKET_NS);
        whole = whole_packets(a);
        $display("framestart: %0d whole, %0d discard, %0d aligns, %0d down", whole, discards, aligns, dest_down);
        expect_count("aligning words", aligns, 2, 2);
        expect_count("discards", discards, 5, 5);
        expect_count("accepted", accepts, 39, 39);
        expect_count("whole packets", whole, 26, 26);
        foreach (align_times[n]) begin
          longint due;
          due = streams[a].base + ((n == 0) ? 3 : 15) * PACKET_NS;
          if (align_times[n] != due) begin
            $display("ERROR start %0d at %0d, the packet at basic frame 0 is due at %0d", n, align_times[n], due);
            errors++;
          end
        end
        for (int k = 0; k < 40; k++) begin
          if (was_released(a, k) && !(k == 3 || k >= 15)) begin
            $display("ERROR packet %0d released", k);
            errors++;
          end else if (!was_released(a, k) && (k == 3 || k >= 15)) begin
            $display("ERROR packet %0d not released", k);
            errors++;
          end
        end
      end

      "random": begin
        // Loss, duplication, delay spread, flipped sequence bits, stray
        // flows and two near-end restarts, checked only by the invariants.
        longint base;
        int     count;
        int     total = 0;
        gaps = 1;
        base = start + DELAY_NS;
        for (int run = 0; run < 3; run++) begin
          count = 60 + $urandom_range(40);
          a = add_stream(20 + run, base, $urandom_range(3), count);
          for (int k = 0; k < count; k++) begin
            int     dice;
            longint delay;
            frame_t frame;
            dice  = $urandom_range(99);
            delay = DELAY_NS - longint'($urandom_range(120_000));
            if (dice < 5) continue;
            frame = build_frame(streams[a].id, k, streams[a].base, streams[a].quarter, OWN_FLOW, 32'(k));
            if (dice < 8)  frame.beats[2][31:24] = frame.beats[2][31:24] ^ 8'(1 << $urandom_range(7));
            if (dice < 10 && dice >= 8) frame.beats[1][63:56] = 8'h5A;
            frame.send_at = streams[a].base + longint'(k) * PACKET_NS - delay;
            schedule_frame(frame);
            if (dice >= 95) begin
              frame.send_at = frame.send_at + longint'($urandom_range(200_000));
              schedule_frame(frame);
            end
          end
          base = streams[a].base + longint'(count) * PACKET_NS + longint'($urandom_range(200_000)) * 2;
        end
        wait_time(base + 400_000);
        foreach (streams[n]) total += whole_packets(n);
        $display("random: %0d frames, %0d accepted, %0d whole, %0d discarded, %0d late, %0d early, %0d duplicate, %0d misdirected, %0d realign",
                 frames_sent, accepts, total, discards, lates, earlies, duplicates, misdirected, realigns);
        expect_count("accepted minus discarded", accepts - discards, total, total);
        expect_count("frames counted", accepts + lates + earlies + duplicates + misdirected, frames_sent, frames_sent);
        expect_count("whole packets", total, 100, 400);
      end

      "cut": begin
        // Packet 5 was cut by a loss of lock after 100 words and packet 9
        // by a word out of position after 200. Their fill goes out as
        // counted idle words, the words before it as data.
        a = add_stream(18, start + DELAY_NS, 0, 16);
        for (int k = 0; k < 16; k++)
          if (k == 5)      send_cut_packet(a, k, DELAY_NS, 8'h01, 100);
          else if (k == 9) send_cut_packet(a, k, DELAY_NS, 8'h04, 200);
          else             send_packet(a, k, DELAY_NS);
        partial_allowed = 2;
        wait_time(streams[a].base + 15 * PACKET_NS + 100);
        expect_count("fill words counted", fill_counted, 156 + 56, 156 + 56);
        expect_count("idle words", idle_words, 156 + 56, 156 + 56 + 2);
        expect_count("idle slots", idle_slots, 0, 0);
        wait_time(streams[a].base + 17 * PACKET_NS);
        expect_count("accepted", accepts, 16, 16);
        expect_count("whole packets", whole_packets(a), 14, 14);
        expect_count("words of the cut packets", released[a][5] + released[a][9], 300, 300);
        expect_count("realignments", realigns, 0, 0);
      end

      "steer": begin
        // Link looped back at 2 us of network delay and L = 80 us, the
        // counter steered at +50 ppm for 2.5 ms and then at -50 ppm, one
        // 10 or 6 ns step every 40 us. Stamps and release both follow the
        // steered counter, so every packet is released, nothing is
        // realigned, discarded or started idle, and the line framing holds.
        longint last_due;
        int     count = 244;
        int     idle_before_end;
        time_slack_ns = 8;
        real_schedule = 1;
        steer_ppb     = 50_000;
`ifdef USE_LINK_TX
        watch_framing = 1;
`endif
        fork
          run_loop(count, 80_000, 80_000 - PACKET_NS - 2_000, 1_000);
        join_none
        wait (loop_stream.size() == count / 2);
        steer_ppb = -50_000;
        wait (loop_stream.size() == count);
        last_due = streams[loop_stream[count - 1]].base;
        wait_time(last_due + 10_000);
        idle_before_end = idle_slots;
        wait_time(last_due + PACKET_NS + 1_000);
        whole = expect_loop_released("steered", 0, longint'($time));
        $display("steer: %0d packets checked, %0d realign, %0d discard, %0d idle slots, %0d aligns", whole,
                 realigns, discards, idle_before_end, aligns);
        expect_count("packets checked", whole, count, count);
        expect_count("accepted", accepts, count, count);
        expect_count("late, early, duplicate, misdirected", lates + earlies + duplicates + misdirected, 0, 0);
        expect_count("realignments", realigns, 0, 0);
        expect_count("discards", discards, 0, 0);
        expect_count("idle slots before the end", idle_before_end, 0, 0);
        expect_count("aligning words", aligns, 1, 1);
`ifdef USE_LINK_TX
        $display("steer: %0d commas, %0d framing moves", commas, framing_moves);
        expect_count("K28.5 on the line", commas, count / 4 - 2, count / 4 + 2);
        expect_count("framing moves", framing_moves, 0, 0);
        expect_count("slips", slips, 0, 0);
`endif
      end

      "steerloss_p6", "steerloss_p10", "steerloss_p16", "steerloss_m6", "steerloss_m10", "steerloss_m16",
      "startloss_p6", "startloss_p10", "startloss_p16", "startloss_m6", "startloss_m10", "startloss_m16",
      "ninthloss_p10", "ninthloss_m10": begin
        // Looped link at 2 us of network delay and L = 80 us, the counter
        // steered at +50 or -50 ppm throughout. A run of 6, 10 or 16 packets
        // is lost after 11 packets released from the first start
        // (steerloss), from the packet right after that start (startloss),
        // or from packet 7, so that the ninth slot after the start carries
        // no data (ninthloss). Each lost packet must go out as one idle
        // slot, and every later packet on its own stamp, with nothing
        // realigned, discarded or refused.
        int     lost;
        int     lost_first;
        int     count;
        longint first_due;
        longint last_due;
        longint rate_ppb;
        longint drift;
        int     idle_before_end;
        int     idle_words_before_end;
        int     missing = 0;
        case (case_name.substr(0, 8))
          "startloss": lost_first = 1;
          "ninthloss": lost_first = 7;
          default:     lost_first = 11;
        endcase
        lost          = case_name.substr(11, case_name.len() - 1).atoi();
        count         = lost_first + lost + 24;
        rate_ppb      = (case_name[10] == "p") ? 50_000 : -50_000;
        time_slack_ns = 8;
        stamp_exact   = 1;
        real_schedule = 1;
        steer_ppb     = rate_ppb;
`ifdef USE_LINK_TX
        watch_framing = 1;
`endif
        fork
          run_loop(count, 80_000, 80_000 - PACKET_NS - 2_000, 5_000, lost_first, lost);
        join_none
        wait (loop_stream.size() == count);
        first_due = streams[loop_stream[0]].base;
        last_due  = streams[loop_stream[count - 1]].base;
        wait_time(last_due + 10_000);
        idle_before_end       = idle_slots;
        idle_words_before_end = idle_words;
        wait_time(last_due + PACKET_NS + 1_000);

        // The stamps must show the steered rate, or the case tests nothing.
        drift = last_due - first_due - longint'(count - 1) * PACKET_NS;
        $display("%s: stamps drift %0d ns over %0d slots, %0d lost from %0d", case_name, drift, count - 1, lost,
                 lost_first);
        expect_count("stamp drift over the run, ns", int'(drift),
                     int'(rate_ppb * (count - 1) * PACKET_NS / 1_000_000_000) - 2,
                     int'(rate_ppb * (count - 1) * PACKET_NS / 1_000_000_000) + 2);

        for (int k = 0; k < count; k++) begin
          bit gone;
          gone = k >= lost_first && k < lost_first + lost;
          if (loop_released(k) == gone) begin
            if (missing < 5 && gone)
              $display("ERROR packet %0d, stamp %0d, released though lost", k, streams[loop_stream[k]].base);
            else if (missing < 5)
              $display("ERROR packet %0d, stamp %0d, not released whole", k, streams[loop_stream[k]].base);
            missing++;
            errors++;
          end
        end
        $display("%s: %0d realign, %0d discard, %0d idle slots, %0d idle words, %0d aligns, %0d packets missing",
                 case_name, realigns, discards, idle_before_end, idle_words_before_end, aligns, missing);
        expect_count("accepted", accepts, count - lost, count - lost);
        expect_count("late, early, duplicate, misdirected", lates + earlies + duplicates + misdirected, 0, 0);
        expect_count("realignments", realigns, 0, 0);
        expect_count("discards", discards, 0, 0);
        expect_count("idle slots before the end", idle_before_end, lost, lost);
        expect_count("idle words before the end", idle_words_before_end, 256 * lost, 256 * lost);
        expect_count("aligning words", aligns, 1, 1);
        if (first_align_time != first_due) begin
          $display("ERROR first aligned word at %0d, packet 0 due at %0d", first_align_time, first_due);
          errors++;
        end
`ifdef USE_LINK_TX
        $display("%s: %0d commas, %0d framing moves", case_name, commas, framing_moves);
        expect_count("framing moves", framing_moves, 0, 0);
        expect_count("slips", slips, 0, 0);
`endif
      end

      "relinkloss_p6", "relinkloss_p10", "relinkloss_p16", "relinkloss_m6", "relinkloss_m10", "relinkloss_m16": begin
        // The looped link of steerloss, with the radio side of the ring and
        // link_tx reset while packet 15 goes out, as a transmit relink does,
        // and the counter running on. The reset ends 5 us before packet 20
        // reaches the ring, so packet 15 is cut, 16 to 18 are cleared from
        // the ring, 19 finds it down, and the ring starts again on packet
        // 20 at basic frame 0. The run of 6, 10 or 16 lost packets follows
        // that start at once, and each must go out as one idle slot with
        // every later packet on its own stamp.
        int     restart = 20;
        int     lost;
        int     lost_first;
        int     count;
        longint rate_ppb;
        longint first_due;
        longint restart_due;
        longint last_due;
        longint drift;
        int     accepts_at_reset;
        int     idle_at_reset;
        int     idle_words_at_reset;
        int     idle_before_end;
        int     idle_words_before_end;
        int     missing = 0;
        lost          = case_name.substr(12, case_name.len() - 1).atoi();
        lost_first    = restart + 1;
        count         = lost_first + lost + 24;
        rate_ppb      = (case_name[11] == "p") ? 50_000 : -50_000;
        time_slack_ns = 8;
        stamp_exact   = 1;
        real_schedule = 1;
        steer_ppb     = rate_ppb;
`ifdef USE_LINK_TX
        watch_framing = 1;
`endif
        fork
          run_loop(count, 80_000, 80_000 - PACKET_NS - 2_000, 6_000, lost_first, lost);
        join_none

        // transmit relink
        wait (loop_stream.size() == 16);
        wait (longint'($time) >= loop_born[15] + 90_000);
        accepts_at_reset    = accepts;
        idle_at_reset       = idle_slots;
        idle_words_at_reset = idle_words;
        @(negedge clk_radio) rst_radio = 1;
`ifdef USE_LINK_TX
        grid_comma       = last_comma;
        framing_restored = 0;
`endif
        wait (loop_stream.size() == restart + 1);
        wait (longint'($time) >= loop_born[restart] + PACKET_NS + 2_000 - 5_000);
        @(negedge clk_radio) rst_radio = 0;
        $display("%s: radio side reset from packet 15 to 5 us before packet %0d arrives, %0d accepted before it",
                 case_name, restart, accepts_at_reset);

        wait (loop_stream.size() == count);
        first_due   = streams[loop_stream[0]].base;
        restart_due = streams[loop_stream[restart]].base;
        last_due    = streams[loop_stream[count - 1]].base;
        wait_time(last_due + 10_000);
        idle_before_end       = idle_slots;
        idle_words_before_end = idle_words;
        wait_time(last_due + PACKET_NS + 1_000);

        // The stamps must show the steered rate, or the case tests nothing.
        drift = last_due - first_due - longint'(count - 1) * PACKET_NS;
        $display("%s: stamps drift %0d ns over %0d slots, %0d lost from %0d", case_name, drift, count - 1, lost,
                 lost_first);
        expect_count("stamp drift over the run, ns", int'(drift),
                     int'(rate_ppb * (count - 1) * PACKET_NS / 1_000_000_000) - 2,
                     int'(rate_ppb * (count - 1) * PACKET_NS / 1_000_000_000) + 2);

        // Packet 15 is cut by the reset, so it must not come out whole.
        for (int k = 0; k < count; k++) begin
          bit gone;
          gone = (k >= 15 && k < restart) || (k >= lost_first && k < lost_first + lost);
          if (loop_released(k) == gone) begin
            if (missing < 5 && gone)
              $display("ERROR packet %0d, stamp %0d, released though lost", k, streams[loop_stream[k]].base);
            else if (missing < 5)
              $display("ERROR packet %0d, stamp %0d, not released whole", k, streams[loop_stream[k]].base);
            missing++;
            errors++;
          end
        end
        $display("%s: %0d realign, %0d discard, %0d idle slots, %0d idle words, %0d aligns, %0d down, %0d packets missing",
                 case_name, realigns, discards, idle_before_end, idle_words_before_end, aligns, dest_down, missing);
        expect_count("accepted before the reset", accepts_at_reset, 19, 19);
        expect_count("accepted after the reset", accepts - accepts_at_reset, count - restart - lost,
                     count - restart - lost);
        expect_count("frames dropped while the ring was down", dest_down, 1, 1);
        expect_count("late, early, duplicate, misdirected", lates + earlies + duplicates + misdirected, 0, 0);
        expect_count("realignments", realigns, 0, 0);
        expect_count("discards", discards, 0, 0);
        expect_count("idle slots before the reset", idle_at_reset, 0, 0);
        expect_count("idle words before the reset", idle_words_at_reset, 0, 0);
        expect_count("idle slots before the end", idle_before_end, lost, lost);
        expect_count("idle words before the end", idle_words_before_end, 256 * lost, 256 * lost);
        expect_count("aligning words", aligns, 2, 2);
        foreach (align_times[n]) begin
          if (n < 2 && align_times[n] != ((n == 0) ? first_due : restart_due)) begin
            $display("ERROR aligned word %0d at %0d, packet %0d due at %0d", n, align_times[n], (n == 0) ? 0 : restart,
                     (n == 0) ? first_due : restart_due);
            errors++;
          end
        end
`ifdef USE_LINK_TX
        $display("%s: %0d commas, %0d framing moves, %0d K28.5 of the idle framing", case_name, commas,
                 framing_moves, off_grid_commas);
        if (grid_comma < 0 || !framing_restored) begin
          $display("ERROR the framing held before the reset (K28.5 at bit %0d) did not come back", grid_comma);
          errors++;
        end
        expect_count("K28.5 of the idle framing after the reset", off_grid_commas, 0, 1);
        expect_count("framing moves", framing_moves, 0, 0);
        expect_count("slips", slips, 0, 0);
`endif
      end

      "stepback": begin
        // Looped link, L = 80 us, packets reaching the ring 34 us before
        // their time. The time is loaded behind the counter four times, by
        // 25.386 us and 17.998 us (more than one slot), by 6.002 us (less
        // than one) and by 70.446 us. Each step ends in a realignment, and
        // every packet stamped from five slots after it is released at its
        // time.
        longint step [4]        = '{25_386, 17_998, 6_002, 70_446};
        longint step_at [5];
        int     realigns_at [5];
        int     count = 16 + 20 * 4;
        int     checked;
        real_schedule = 1;
        fork
          run_loop(count, 80_000, 34_000, 2_000);
        join_none
        for (int j = 0; j < 4; j++) begin
          wait (loop_stream.size() == 16 + 20 * j);
          repeat (PACKET_NS / 16) @(posedge clk_radio);
          realigns_at[j] = realigns;
          load_jump(-step[j]);
          step_at[j] = longint'($time);
          $display("stepback: time stepped back %0d ns at %0t", step[j], $time);
        end
        wait (loop_stream.size() == count);
        wait_ns(80_000 + PACKET_NS + 1_000);
        step_at[4]     = longint'($time);
        realigns_at[4] = realigns;
        checked = expect_loop_released("before the steps", 0, step_at[0] - 80_000 - PACKET_NS);
        expect_count("packets checked before the steps", checked, 10, 16);
        for (int j = 0; j < 4; j++) begin
          $display("stepback: %0d realignments after the step of %0d ns", realigns_at[j + 1] - realigns_at[j],
                   step[j]);
          expect_count("realignments after a step", realigns_at[j + 1] - realigns_at[j], 1, 3);
          checked = expect_loop_released("stamped after a step", step_at[j] + 5 * PACKET_NS,
                                         step_at[j + 1] - 80_000 - PACKET_NS);
          expect_count("packets checked after a step", checked, 8, 20);
        end
        $display("stepback: %0d late, %0d discard, %0d idle slots", lates, discards, idle_slots);
      end

      "timeload": begin
        // Looped link, L = 80 us, packets reaching the ring 34 us early.
        // The time of day is loaded at bring-up with its low 32 bits past
        // 3 * 2**30. A ref reset then clears it, the counter jumps to about
        // 10 us, and 410 us later the time the box would have had is loaded
        // again. The slots written in between hold times whose low 32 bits
        // lie about 2**30 ns ahead of the reloaded counter. They must be
        // dropped, and every packet stamped after the reload released, with
        // no duplicate and no realignment once the ring has started again.
        longint target;
        longint reset_jump;
        longint reset_at;
        longint reload_at;
        int     duplicates_at;
        int     realigns_at;
        int     realigns_late;
        int     idle_late;
        int     discards_at;
        int     count = 100;
        int     checked;
        real_schedule = 1;
        target = 64'd6 << 32 | 64'd3 << 30 | 64'($urandom_range(1 << 27)) << 1;
        load_jump(target - longint'(time_ns) - 8);
        $display("timeload: counter loaded to %0d, low half %h", time_ns, time_ns[31:0]);
        fork
          run_loop(count, 80_000, 34_000, 3_000);
        join_none

        wait (loop_stream.size() == 16);
        repeat (PACKET_NS / 16) @(posedge clk_radio);
        reset_jump = 10_000 - longint'(time_ns);
        load_jump(reset_jump);
        reset_at = longint'($time);
        $display("timeload: ref reset, counter at %0d", time_ns);

        wait (loop_stream.size() == 36);
        repeat (PACKET_NS / 16) @(posedge clk_radio);
        duplicates_at = duplicates;
        realigns_at   = realigns;
        discards_at   = discards;
        load_jump(-reset_jump);
        reload_at = longint'($time);
        $display("timeload: reload, counter at %0d, low half %h", time_ns, time_ns[31:0]);

        wait (longint'($time) >= reload_at + 12 * PACKET_NS);
        realigns_late = realigns;
        idle_late     = idle_slots;
        wait (loop_stream.size() == count);
        wait (longint'($time) >= loop_born[count - 1] + 60_000);
        realigns_late = realigns - realigns_late;
        idle_late     = idle_slots - idle_late;
        wait (longint'($time) >= loop_born[count - 1] + 80_000 + PACKET_NS + 2_000);

        checked = expect_loop_released("before the ref reset", 0, reset_at - 80_000 - PACKET_NS);
        expect_count("packets checked before the ref reset", checked, 10, 16);
        checked = expect_loop_released("between the ref reset and the reload", reset_at + 5 * PACKET_NS,
                                       reload_at - 80_000 - PACKET_NS);
        expect_count("packets checked between the loads", checked, 8, 20);
        checked = expect_loop_released("after the reload", reload_at + 5 * PACKET_NS, longint'($time));
        expect_count("packets checked after the reload", checked, 50, 64);
        $display("timeload: after the reload %0d duplicate, %0d realign, %0d discard, then %0d realign and %0d idle slots",
                 duplicates - duplicates_at, realigns - realigns_at, discards - discards_at, realigns_late,
                 idle_late);
        expect_count("duplicates after the reload", duplicates - duplicates_at, 0, 0);
        expect_count("realignments after the reload", realigns - realigns_at, 1, 2);
        expect_count("discards after the reload", discards - discards_at, 1, 8);
        expect_count("realignments from 12 slots after the reload", realigns_late, 0, 0);
        expect_count("idle slots from 12 slots after the reload", idle_late, 0, 0);
      end

      "timeahead": begin
        // Looped link, L = 80 us, packets reaching the ring 34 us early,
        // and a time load 3 s ahead of the counter. The slots written
        // before it hold times whose low 32 bits lie 1.29 s ahead of the
        // new counter. They must be dropped, and every packet stamped after
        // the load released over the next three ring turns.
        longint load_at;
        int     duplicates_at;
        int     realigns_at;
        int     realigns_late;
        int     idle_late;
        int     discards_at;
        int     count = 72;
        int     checked;
        real_schedule = 1;
        fork
          run_loop(count, 80_000, 34_000, 4_000);
        join_none
        wait (loop_stream.size() == 16);
        repeat (PACKET_NS / 16) @(posedge clk_radio);
        duplicates_at = duplicates;
        realigns_at   = realigns;
        discards_at   = discards;
        load_jump(64'd3_000_000_000);
        load_at = longint'($time);
        $display("timeahead: counter loaded 3 s ahead to %0d, low half %h", time_ns, time_ns[31:0]);
        wait (longint'($time) >= load_at + 12 * PACKET_NS);
        realigns_late = realigns;
        idle_late     = idle_slots;
        wait (loop_stream.size() == count);
        wait (longint'($time) >= loop_born[count - 1] + 60_000);
        realigns_late = realigns - realigns_late;
        idle_late     = idle_slots - idle_late;
        wait (longint'($time) >= loop_born[count - 1] + 80_000 + PACKET_NS + 2_000);

        checked = expect_loop_released("before the load", 0, load_at - 80_000 - PACKET_NS);
        expect_count("packets checked before the load", checked, 10, 16);
        checked = expect_loop_released("after the load", load_at + 5 * PACKET_NS, longint'($time));
        expect_count("packets checked after the load", checked, 45, 56);
        $display("timeahead: after the load %0d duplicate, %0d realign, %0d discard, then %0d realign and %0d idle slots",
                 duplicates - duplicates_at, realigns - realigns_at, discards - discards_at, realigns_late,
                 idle_late);
        expect_count("duplicates after the load", duplicates - duplicates_at, 0, 0);
        expect_count("realignments after the load", realigns - realigns_at, 1, 2);
        expect_count("discards after the load", discards - discards_at, 1, 8);
        expect_count("realignments from 12 slots after the load", realigns_late, 0, 0);
        expect_count("idle slots from 12 slots after the load", idle_late, 0, 0);
      end

      "cutreset": begin
        // A radio reset of 7.75 us cuts a frame in its write into the ring,
        // first at beat 60 and then in the header, and the classifier sends
        // none of its later beats. The frames stamped before the reset are
        // held back, so the next frame is the restarted stream's sequence 0
        // at basic frame 0, 60 us before its time. It must be accepted and
        // the ring started on it, and every frame that reached the ring is
        // counted by the ring or as destination down.
        int     cut_beat [2] = '{60, 2};
        int     run [3];
        longint reset_at;
        int     aligns_at;
        partial_allowed = 2;
        cut_on_down     = 1;
        run[0] = add_stream(30, start + 60_000, 0, 12);
        for (int k = 0; k < 12; k++) send_packet(run[0], k, 60_000);
        for (int phase = 0; phase < 2; phase++) begin
          wait (frames_sent == 7 * (phase + 1) && sending && beat_number == cut_beat[phase]);
          @(negedge clk_radio) rst_radio = 1;
          reset_at = longint'(time_ns);
          schedule.delete();
          wait_ns(7_750);
          @(negedge clk_radio) rst_radio = 0;
          aligns_at = aligns;
          run[phase + 1] = add_stream(31 + phase, reset_at + 100_000 + 60_000, 0, 12);
          for (int k = 0; k < ((phase == 0) ? 12 : 10); k++) send_packet(run[phase + 1], k, 60_000);
          wait_time(streams[run[phase + 1]].base + 3 * PACKET_NS);
          $display("cutreset: cut at beat %0d, %0d frames sent, %0d cut, %0d accepted, %0d late, %0d early, %0d duplicate, %0d misdirected",
                   cut_beat[phase], frames_sent, cut_frames, accepts, lates, earlies, duplicates, misdirected);
          expect_count("frames cut", cut_frames, phase + 1, phase + 1);
          if (aligns == aligns_at || align_times[aligns_at] != streams[run[phase + 1]].base) begin
            $display("ERROR the ring did not start again on sequence 0 of the restarted stream, due at %0d",
                     streams[run[phase + 1]].base);
            errors++;
          end
          for (int k = 0; k < 3; k++) begin
            if (!was_released(run[phase], k)) begin
              $display("ERROR packet %0d before cut %0d not released", k, phase);
              errors++;
            end
            if (!was_released(run[phase + 1], k)) begin
              $display("ERROR packet %0d after cut %0d not released", k, phase);
              errors++;
            end
          end
        end
        wait_time(streams[run[2]].base + 11 * PACKET_NS);
        expect_count("whole packets after the last reset", whole_packets(run[2]), 10, 10);
        expect_count("frames counted by the ring or cut", accepts + lates + earlies + duplicates + misdirected
                     + cut_frames, frames_sent, frames_sent);
      end

      default: begin
        $display("ERROR unknown case %s", case_name);
        errors++;
      end
    endcase

`ifdef USE_LINK_TX
    $display("link_tx: %0d slips, %0d realignments, %0d aligning words", slips, realigns, aligns);
    // at most one break for every alignment after the first
    expect_count("link_tx slips", slips, 0, (aligns > 0) ? aligns - 1 : 0);
`endif
    if (errors == 0) $display("PASS tb_playout %s", case_name);
    else             $display("FAIL tb_playout %s with %0d errors", case_name, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_playout %s timed out", case_name);
    $finish;
  end

endmodule
