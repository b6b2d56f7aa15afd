// Transmitter to receiver through a behavioural lane with a delay line, random phase and jitter.
module tb_link_loop;
  import line_code_pkg::*;

  parameter int DWELL = 512;

  localparam int     LINE_BITS     = 65536;     // circular record of the line
  localparam int     ODDR_NS       = 40;        // tx_bits to pin, lane_io and ODDRX2F
  localparam int     IDDR_NS       = 32;        // pin to rx_bits, IDDRX2F and lane_io
  localparam int     TX_OFFSET_NS  = 56;        // link_tx placement rule
  localparam int     TAP_PS        = 25;
  localparam int     HYPERFRAME    = 10240;     // cycles
  localparam int     RELOCK_CYCLES = 250000;    // 2 ms
  localparam int     MAX_CYCLES    = 3_000_000;
  localparam longint START_NS      = 1_000_000;

  // CLOCK, RESET AND TIME
  // The lane runs on true time, 8 ns a cycle. The time counter reads true
  // time plus an offset that moves by a UI at the 6 and 10 ns steps. Stimulus
  // changes on the rising edge through nonblocking assignments, and the
  // checks read the values of the cycle that has just ended.
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rst_tx = 1'b0;   // transmitter alone, in mid-traffic
  logic        rst_rx = 1'b0;   // receiver alone
  logic        relink = 1'b0;
  logic [63:0] time_ns = 64'(START_NS);
  logic [63:0] time_next = 64'(START_NS + 8);   // reading of the next cycle
  int          step_next = 8;                   // time_next less time_ns
  int          cycle = 0;
  int          offset_at [];             // counter less true time, by cycle
  int          counter_offset = 0;
  bit          steps_on = 1'b0;
  int          next_step = 0;
  int          steps_taken = 0;

  always #4 clk = ~clk;

  function automatic longint true_ns(input int at_cycle);
    return START_NS + 8 * longint'(at_cycle);
  endfunction

  function automatic int offset_of(input int at_cycle);
    if (at_cycle < 0) return 0;
    if (at_cycle >= cycle) return counter_offset;
    return offset_at[at_cycle];
  endfunction

  int errors = 0;
  int plant  = 0;
  int seed   = 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("%0d FAIL %s", cycle, message);
  endtask

  // DEVICES UNDER TEST
  logic [31:0] play_word = '0;
  logic        play_idle = 1'b0;
  logic [5:0]  play_bf = '0;
  logic [3:0]  play_index = '0;
  logic [63:0] play_time = '0;
  logic        play_align = 1'b0;
  logic        play_valid = 1'b0;
  logic        play_ready;
  logic [3:0]  tx_bits;
  logic        ev_slip;

  logic [3:0]  rx_bits = '0;
  logic        delay_load_n, delay_move, delay_direction;
  logic        delay_limit = 1'b0;
  logic [31:0] rx_word;
  logic        rx_valid;
  logic [3:0]  rx_index;
  logic [5:0]  rx_bf;
  logic [15:0] rx_hfn;
  logic [63:0] rx_time;
  logic        locked;
  logic [6:0]  tap;
  logic        ev_code_error, ev_disp_error, ev_retrain;

  link_tx transmitter (
    .clk (clk), .rst (rst || rst_tx), .time_ns (time_ns), .time_low_next (time_next[7:0]),
    .word (play_word), .word_idle (play_idle), .word_bf (play_bf), .word_index (play_index),
    .word_time (play_time), .word_align (play_align), .word_valid (play_valid),
    .word_ready (play_ready), .tx_bits (tx_bits), .ev_slip (ev_slip)
  );

  link_rx #(.TRAIN_DWELL_CYCLES (DWELL)) receiver (
    .clk (clk), .rst (rst || rst_rx), .rx_bits (rx_bits), .time_ns (time_ns), .relink (relink),
    .delay_load_n (delay_load_n), .delay_move (delay_move), .delay_direction (delay_direction),
    .delay_limit (delay_limit),
    .word (rx_word), .word_valid (rx_valid), .word_index (rx_index), .bf_index (rx_bf),
    .hfn (rx_hfn), .word_time (rx_time), .locked (locked), .tap (tap),
    .ev_code_error (ev_code_error), .ev_disp_error (ev_disp_error), .ev_retrain (ev_retrain)
  );

  // LANE MODEL
  // Bit n of the line leaves the transmit pin at line_start + 2n ns true
  // time and reaches the receive pin channel_ps later. A sample within
  // jitter_ps of a transition between unequal bits reads at random.
  bit      line [LINE_BITS];
  longint  line_count = 0;
  longint  line_start = -1;
  int      first_capture = -1;
  longint  channel_ps = 50_000;
  int      jitter_ps  = 300;
  bit      signal_on  = 1'b1;
  int      model_tap  = 0;
  bit      last_move  = 1'b0;
  int      planted_flip_cycle = -1;

  function automatic bit line_bit(input longint n);
    return line[int'(n % LINE_BITS)];
  endfunction

  function automatic bit sample(input longint pin_ps);
    longint position;
    longint n;
    longint fraction;
    bit     value;
    if (!signal_on || line_start < 0) return 1'($urandom);
    position = pin_ps - channel_ps - line_start * 1000;
    if (position < 2000) return 1'($urandom);
    n        = position / 2000;
    fraction = position % 2000;
    if (n + 2 >= line_count || n + LINE_BITS - 8 < line_count) return 1'($urandom);
    value = line_bit(n);
    if (fraction < jitter_ps && line_bit(n - 1) != value) return 1'($urandom);
    if (fraction >= 2000 - jitter_ps && line_bit(n + 1) != value) return 1'($urandom);
    return value;
  endfunction

  always @(posedge clk) begin
    logic [3:0] nibble;
    int         step;

    // Time counter of the next cycle, and the step after it, with an
    // occasional 6 or 10 ns step
    offset_at[cycle] = counter_offset;
    if (plant != 5) counter_offset += step_next - 8;
    time_ns <= time_next;
    cycle   <= cycle + 1;

    step = 8;
    if (steps_on && cycle + 1 >= next_step) begin
      step = ($urandom % 2) ? 10 : 6;
      next_step = cycle + 1 + 200 + $urandom % 3000;
      steps_taken++;
    end
    step_next = step;
    time_next <= time_next + 64'(step);

    // Transmit pin
    if (line_start < 0 && !rst) begin
      line_start    = true_ns(cycle) + ODDR_NS;
      first_capture = cycle;
    end
    if (line_start >= 0) begin
      for (int k = 0; k < 4; k++) line[int'((line_count + k) % LINE_BITS)] = tx_bits[k];
      line_count += 4;
    end

    // DELAYF
    if (!delay_load_n) model_tap = 0;
    else if (delay_move && !last_move) begin
      if (!delay_direction && model_tap < 127) model_tap++;
      if (delay_direction && model_tap > 0)    model_tap--;
    end
    last_move = delay_move;
    delay_limit <= (model_tap == 127 && !delay_direction) || (model_tap == 0 && delay_direction);

    // Receive nibble of the next cycle
    for (int k = 0; k < 4; k++)
      nibble[k] = sample((true_ns(cycle + 1) - IDDR_NS + 2 * k) * 1000 - longint'(model_tap) * TAP_PS);
    if (cycle == planted_flip_cycle) nibble[0] = !nibble[0];
    rx_bits <= nibble;
  end

  // PLAYOUT SOURCE
  // Words follow back to back from the aligning one. Sync words carry the
  // hyperframe number, and one word in 50 is idle fill.
  typedef struct {
    logic [31:0] word;
    logic [9:0]  position;
    bit          aligning;
    bit          late;           // goes out as soon as it can
    int          presented;      // cycle
  } sent_t;

  sent_t   sent [longint];
  longint  placed [longint];   // word_time by line index of the first bit
  longint  last_placed = -1;
  bit      jumped = 1'b0;
  longint  pending_check [$];
  bit      playing = 1'b0;
  bit      start_request = 1'b0;
  bit      jump_request = 1'b0;
  bit      pause_request = 1'b0;   // starve the transmitter
  bit      late_request = 1'b0;    // align to a time already past
  int      paused = 0;
  bit      marked_late = 1'b0;
  longint  next_play_time;
  logic [9:0]  next_position;
  logic [15:0] next_hfn;
  bit      first_word;
  int      tx_checked = 0;
  int      tx_step_edges = 0;
  int      slips = 0;

  task automatic present_next();
    logic [31:0] word;
    logic        idle;
    idle = ($urandom % 50) == 0;
    if (next_position == 0) word = {8'h00, next_hfn, 8'hBC};
    else                    word = $urandom;
    if (idle) word = '0;
    play_word  <= word;
    play_idle  <= idle;
    play_bf    <= next_position[9:4];
    play_index <= next_position[3:0];
    play_time  <= 64'(next_play_time);
    play_align <= first_word;
    play_valid <= 1'b1;
    // Idle words keep their K28.5 by position
    sent[next_play_time] = '{word: (idle && next_position == 0) ? 32'h0000_00BC : word,
                             position: next_position, aligning: first_word || jumped || marked_late,
                             late: marked_late, presented: cycle};
    jumped = 1'b0;
    marked_late = 1'b0;
    if (plant == 3 && next_position == 10'd300) sent[next_play_time].word ^= 32'h0000_0100;
    pending_check.push_back(next_play_time);
    first_word     = 1'b0;
    next_play_time += 80;
    next_position++;
    if (next_position == 0) next_hfn++;
  endtask

  // No word is taken while the transmitter is in reset or in the first
  // cycle after it
  bit tx_reset_last = 1'b0;

  always @(posedge clk) begin
    if ((rst_tx || tx_reset_last) && play_ready) fail("word_ready during or right after a transmitter reset");
    tx_reset_last = rst_tx;
  end

  always @(posedge clk) begin
    if (start_request) begin
      start_request = 1'b0;
      playing       = 1'b1;
      present_next();
    end else if (paused > 0) begin
      // The word after the gap keeps its time, which the line has passed
      paused--;
      if (paused == 0) begin
        marked_late = 1'b1;
        present_next();
      end
    end else if (play_valid && play_ready) begin
      // A jump leaves the running position without word_align
      if (jump_request) begin
        jump_request = 1'b0;
        next_play_time += 800 + 2 * ($urandom % 40);
        jumped = 1'b1;
      end
      if (late_request) begin
        late_request   = 1'b0;
        next_play_time = longint'(time_ns) - 1000;
        first_word     = 1'b1;
        marked_late    = 1'b1;
      end
      if (pause_request) begin
        pause_request = 1'b0;
        paused        = 60;
        play_valid   <= 1'b0;
      end else if (playing) present_next();
      else play_valid <= 1'b0;
    end
    if (ev_slip) begin
      slips++;
      $display("%0d slip reported", cycle);
    end
  end

  // TRANSMIT CHECK
  // An aligning word is found on the line where the placement rule puts
  // it: the cycle that starts it, two before tx_bits shows it, reads
  // word_time - TX_OFFSET_NS - 2k. A 6 or 10 ns step in that very cycle can
  // leave it a UI off, which is counted apart. Every later word follows the
  // one before by 40 bits, whatever steps the counter takes.
  function automatic bit line_matches(input longint n, input sent_t s);
    for (int c = 0; c < 4; c++) begin
      logic [9:0] code;
      decoded_t   d;
      for (int b = 0; b < 10; b++) code[b] = line_bit(n + 10 * c + b);
      d = decode(code);
      if (!(d.valid_negative || d.valid_positive) || d.data != s.word[8 * c +: 8]
          || d.k != (c == 0 && s.position == 0)) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    while (pending_check.size() > 0) begin
      longint w;
      longint n;
      longint found;
      int     guess;
      int     start_cycle;
      sent_t  s;
      w = pending_check[0];
      guess = int'((w - TX_OFFSET_NS - START_NS) / 8);
      if (line_start < 0) break;
      if (sent[w].late) begin
        if (cycle < sent[w].presented + 60) break;
      end else if (sent[w].aligning || last_placed < 0) begin
        if (w - offset_of(guess) - line_start + 2 * 64 > 2 * line_count) break;
      end else begin
        if (last_placed + 40 + 64 > line_count) break;
      end
      void'(pending_check.pop_front());
      s = sent[w];
      found = -1;
      if (s.late) begin
        // Somewhere between its presentation and now
        for (longint m = 4 * longint'(s.presented - first_capture) - 64; m + 40 <= line_count && found < 0; m++)
          if (line_matches(m, s)) found = m;
      end else if (!s.aligning) begin
        if (last_placed >= 0 && line_matches(last_placed + 40, s)) found = last_placed + 40;
      end else begin
        for (int d = -1; d <= 1 && found < 0; d++) begin
          n = (w - offset_of(guess) - line_start) / 2 + d;
          if (n >= 0 && n + LINE_BITS - 64 >= line_count && line_matches(n, s)) found = n;
        end
      end
      if (found < 0) begin
        fail($sformatf("word %08h position %0d for %0d ns not found on the line", s.word, s.position, w));
        last_placed = -1;
        continue;
      end
      start_cycle = first_capture + int'(found / 4) - 2;
      if (s.aligning && !s.late
          && w != true_ns(start_cycle) + offset_of(start_cycle) + TX_OFFSET_NS + 2 * (found % 4)) begin
        if (offset_of(start_cycle + 1) != offset_of(start_cycle)) tx_step_edges++;
        else fail($sformatf("word for %0d ns placed by the cycle reading %0d, position %0d",
                            w, true_ns(start_cycle) + offset_of(start_cycle), found % 4));
      end
      placed[found] = w;
      last_placed = found;
      tx_checked++;
    end
  end

  // RECEIVE CHECK
  // A received word is looked up on the line by its word_time, and its
  // stamp, taken back to true time with the offset of the cycle that
  // sampled the bit, must be within a UI of the bit's arrival.
  bit      checking = 1'b0;
  int      rx_checked = 0;
  int      rx_data_checked = 0;
  longint  worst_early_ps = 0;
  longint  worst_late_ps = 0;
  int      retrains = 0;
  int      code_errors = 0;
  logic [9:0] last_position;
  bit      have_last = 1'b0;
  int      rx_step_repeats = 0;

  // The sample that caught bit n is the first one on the even-ns grid at
  // or after its arrival through the delay line
  function automatic int sampling_cycle(input longint n);
    longint sample_ps;
    sample_ps = (line_start + 2 * n) * 1000 + channel_ps + longint'(model_tap) * TAP_PS;
    sample_ps = ((sample_ps + 1999) / 2000) * 2000;
    return int'((sample_ps + IDDR_NS * 1000 - START_NS * 1000) / 8000);
  endfunction

  function automatic bit line_word_is(input longint n, input logic [31:0] word, input logic [9:0] position);
    for (int c = 0; c < 4; c++) begin
      logic [9:0] code;
      decoded_t   d;
      for (int b = 0; b < 10; b++) code[b] = line_bit(n + 10 * c + b);
      d = decode(code);
      if (d.data != word[8 * c +: 8] || d.k != (c == 0 && position == 0)) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (ev_retrain) retrains++;
    if (ev_code_error || ev_disp_error) code_errors++;
    if (checking && (ev_code_error || ev_disp_error)) fail("line error reported in steady state");
    if (rx_valid && checking) begin
      longint arrival_ps;
      longint n;
      longint error_ps;
      int     sample_cycle;
      logic [9:0] position;
      // The bit is looked up with the offset of the cycle that sampled it.
      // A 6 ns step repeats 2 ns of counter readings, so two neighbouring
      // bits can carry the same stamp, and next to a step the neighbour
      // that matches the line is taken.
      sample_cycle = cycle;
      for (int round = 0; round < 2; round++) begin
        arrival_ps   = (longint'(rx_time) - offset_of(sample_cycle)) * 1000 - channel_ps
                     - (plant == 1 ? 2000 : 0);
        n            = (arrival_ps - line_start * 1000 + 1000) / 2000;
        sample_cycle = sampling_cycle(n);
      end
      if (n < 2 || n + 48 > line_count || n + LINE_BITS - 64 < line_count) begin
        fail($sformatf("word_time %0d is off the recorded line", rx_time));
        n = 2;
      end
      if (!line_word_is(n, rx_word, {rx_bf, rx_index})) begin
        for (longint candidate = n - 1; candidate <= n + 1; candidate += 2) begin
          int c;
          c = sampling_cycle(candidate);
          if (offset_of(c - 1) != offset_of(c + 1) && line_word_is(candidate, rx_word, {rx_bf, rx_index})) begin
            n            = candidate;
            sample_cycle = c;
            rx_step_repeats++;
            break;
          end
        end
      end
      error_ps = (longint'(rx_time) - offset_of(sample_cycle)) * 1000 - (plant == 1 ? 2000 : 0)
               - channel_ps - (line_start + 2 * n) * 1000;
      if (error_ps < worst_early_ps) worst_early_ps = error_ps;
      if (error_ps > worst_late_ps)  worst_late_ps = error_ps;
      if (error_ps <= -2000 || error_ps >= 2000)
        fail($sformatf("word_time %0d is %0d ps from the bit", rx_time, error_ps));
      position = {rx_bf, rx_index};
      if (have_last && position != last_position + 10'd1)
        fail($sformatf("position %0d after %0d", position, last_position));
      last_position = position;
      have_last = 1'b1;
      for (int c = 0; c < 4; c++) begin
        logic [9:0] code;
        decoded_t   d;
        for (int b = 0; b < 10; b++) code[b] = line_bit(n + 10 * c + b);
        d = decode(code);
        if (d.data != rx_word[8 * c +: 8] || d.k != (c == 0 && position == 0))
          fail($sformatf("word %08h at %0d ns, line char %0d reads %s%02h",
                         rx_word, rx_time, c, d.k ? "K" : "D", d.data));
      end
      if (position == 0 && rx_hfn != rx_word[23:8])
        fail($sformatf("hfn %04h in sync word %08h", rx_hfn, rx_word));
      if (placed.exists(n)) begin
        sent_t s;
        s = sent[placed[n]];
        if (s.word != rx_word || s.position != position)
          fail($sformatf("word %08h position %0d, sent %08h position %0d",
                         rx_word, position, s.word, s.position));
        rx_data_checked++;
      end
      rx_checked++;
    end
    if (!locked) have_last = 1'b0;
  end

  // PHASES
  longint worst_margin = 1000;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits for lock and returns the cycles it took, or fails at the limit
  task automatic wait_lock(input string what, input int limit, output int took);
    took = 0;
    while (!locked && took < limit) begin
      @(posedge clk);
      took++;
    end
    if (!locked) fail($sformatf("%s: no lock in %0d cycles", what, limit));
    else begin
      longint fraction;
      longint margin;
      // Samples sit at the same place in every bit: its distance to the
      // nearest transition, less the jitter, is the margin of the chosen tap
      fraction = ((-channel_ps - longint'(model_tap) * TAP_PS) % 2000 + 2000) % 2000;
      margin   = (fraction < 1000 ? fraction : 2000 - fraction) - jitter_ps;
      if (margin < worst_margin) worst_margin = margin;
      if (margin < 400) fail($sformatf("%s: tap %0d leaves %0d ps of margin", what, model_tap, margin));
      $display("%0d %s: locked at tap %0d after %0d cycles (%0.3f ms), %0d ps of margin",
               cycle, what, tap, took, took * 8.0e-6, margin);
    end
  endtask

  task automatic check_for(input int count);
    int words_before;
    words_before = rx_checked;
    checking = 1'b1;
    wait_cycles(count);
    checking = 1'b0;
    if (rx_checked - words_before < count / 12)
      fail($sformatf("only %0d words received in %0d cycles", rx_checked - words_before, count));
  endtask

  task automatic new_phase(input bit on_transition);
    longint unit_intervals;
    unit_intervals = 10 + $urandom % 20;
    channel_ps = unit_intervals * 2000
               + (on_transition ? longint'($urandom % 101) - 50 : longint'($urandom % 2000));
    $display("%0d channel %0d ps, %0d ps into the UI", cycle, channel_ps,
             ((channel_ps % 2000) + 2000) % 2000);
  endtask

  task automatic relink_pulse();
    @(negedge clk);
    relink = 1'b1;
    wait_cycles(10);
    @(negedge clk);
    relink = 1'b0;
  endtask

  int took;
  int worst_relock = 0;

  int expected_slips = 0;

  initial begin
    void'($value$plusargs("plant=%d", plant));
    void'($value$plusargs("seed=%d", seed));
    steps_on = $test$plusargs("steps") || plant == 5;
    void'($urandom(seed));
    offset_at = new[MAX_CYCLES];
    $display("seed %0d, dwell %0d cycles, plant %0d, counter steps %0d", seed, DWELL, plant, steps_on);

    // Idle hyperframes from reset
    new_phase(1'b0);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait_lock("idle", 4 * RELOCK_CYCLES, took);
    check_for(2 * HYPERFRAME);

    // Aligned stream: the transmitter restarts on the first word and the
    // receiver has to find the new boundary
    @(negedge clk);
    next_play_time = longint'(time_ns) + 4000 + 2 * ($urandom % 40);
    next_position  = 10'($urandom);
    next_hfn       = 16'($urandom);
    first_word     = 1'b1;
    start_request  = 1'b1;
    wait_cycles(5 * HYPERFRAME);
    wait_lock("stream", 4 * RELOCK_CYCLES, took);
    if (plant == 2) planted_flip_cycle = cycle + 3000;
    check_for(3 * HYPERFRAME);

    // Relink
    relink_pulse();
    wait_lock("relink", RELOCK_CYCLES, took);
    check_for(2 * HYPERFRAME);

    // Playout jumps without word_align: one slip, and the transmitter
    // places the next word at its new time
    jump_request = 1'b1;
    expected_slips++;
    wait_cycles(5 * HYPERFRAME);
    wait_lock("after slip", 4 * RELOCK_CYCLES, took);
    check_for(2 * HYPERFRAME);

    // The transmitter runs out of words: one slip, and the next word goes
    // out as soon as it can and the rest follow it
    pause_request = 1'b1;
    expected_slips++;
    wait_cycles(5 * HYPERFRAME);
    wait_lock("after underrun", 4 * RELOCK_CYCLES, took);
    check_for(2 * HYPERFRAME);

    // An aligning word whose time has passed: one slip, and it goes out at once
    late_request = 1'b1;
    expected_slips++;
    wait_cycles(5 * HYPERFRAME);
    wait_lock("after late alignment", 4 * RELOCK_CYCLES, took);
    check_for(2 * HYPERFRAME);

    // Transmitter reset in mid-traffic. The words it held are lost, and the
    // playout realigns with a word offered in the first cycle after reset.
    @(negedge clk);
    playing = 1'b0;
    wait_cycles(3);
    @(negedge clk);
    rst_tx = 1'b1;
    play_valid = 1'b0;
    pending_check.delete();
    last_placed = -1;
    wait_cycles(10);
    @(negedge clk);
    rst_tx = 1'b0;
    next_play_time = longint'(time_ns) + 3000;
    first_word     = 1'b1;
    start_request  = 1'b1;
    wait_cycles(5 * HYPERFRAME);
    wait_lock("after transmitter reset", 4 * RELOCK_CYCLES, took);
    check_for(2 * HYPERFRAME);

    // Receiver reset alone
    @(negedge clk);
    rst_rx = 1'b1;
    wait_cycles(10);
    @(negedge clk);
    rst_rx = 1'b0;
    wait_lock("after receiver reset", RELOCK_CYCLES, took);
    check_for(2 * HYPERFRAME);

    // Signal lost for 1 ms and back with a new phase, three times, the last
    // with the default tap on the bit transitions
    for (int i = 0; i < 3; i++) begin
      signal_on = 1'b0;
      wait_cycles(125000);
      if (locked) fail("still locked after 1 ms without signal");
      new_phase(i == 2);
      if (plant != 4) signal_on = 1'b1;
      wait_lock("signal return", RELOCK_CYCLES, took);
      if (took > worst_relock) worst_relock = took;
      check_for(2 * HYPERFRAME);
    end

    // Default tap on the transitions, from a relink
    new_phase(1'b1);
    relink_pulse();
    wait_lock("transition relink", RELOCK_CYCLES, took);
    check_for(2 * HYPERFRAME);

    $display("transmit: %0d words checked on the line, %0d a UI off at a step, %0d slips",
             tx_checked, tx_step_edges, slips);
    $display("receive: %0d words checked, %0d of them data, word_time error %0d to %0d ps, %0d on a repeated reading",
             rx_checked, rx_data_checked, worst_early_ps, worst_late_ps, rx_step_repeats);
    $display("retrains %0d, errors counted while locked %0d, worst relock %0d cycles (%0.3f ms), %0d counter steps",
             retrains, code_errors, worst_relock, worst_relock * 8.0e-6, steps_taken);
    $display("smallest sampling margin at lock %0d ps", worst_margin);
    if (slips != expected_slips) fail($sformatf("%0d slips, expected %0d", slips, expected_slips));
    if (tx_checked < 10000) fail("too few transmit words checked");
    if (tx_step_edges > tx_checked / 1000) fail("too many words a UI off at steps");
    if (rx_step_repeats > rx_checked / 1000) fail("too many stamps on repeated readings");
    if (rx_data_checked < 8000) fail("too few data words received");
    if (errors != 0) $fatal(1, "tb_link_loop: %0d failures", errors);
    $display("tb_link_loop: PASS");
    $finish;
  end

endmodule
