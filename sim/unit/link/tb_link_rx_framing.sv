// Receiver after a framing move of the radio unit, and under sparse bit errors.
module tb_link_rx_framing;
  import line_code_pkg::*;

  localparam longint IDDR_NS           = 32;        // pin to rx_bits, IDDRX2F and lane_io
  localparam longint TAP_PS            = 25;
  localparam longint UI_PS             = 2000;
  localparam longint CHAR_PS           = 10 * UI_PS;
  localparam longint JITTER_PS         = 50;        // each side of a transition
  localparam longint LINE_BITS         = 65536;     // circular record of the line
  localparam longint START_NS          = 1_000_000;
  localparam int     EYE_TAP           = 64;
  localparam int     HYPERFRAME_CYCLES = 10240;
  localparam int     LOCK_CYCLES       = 250000;    // 2 ms
  localparam int     RECOVER_CYCLES    = 250000;    // 2 ms from the comma
  localparam int     FINAL_CYCLES      = 2 * HYPERFRAME_CYCLES;
  localparam longint STAMP_LIMIT_PS    = 5000;
  localparam int     BIT_ERRORS        = 30;
  localparam longint ERROR_SPACING     = 160;       // characters, 3.2 us

  // CLOCK, RESET AND TIME
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] time_ns = 64'(START_NS);
  longint      cycle = 0;

  always #4 clk = ~clk;

  always @(posedge clk) begin
    time_ns <= time_ns + 64'd8;
    cycle   <= cycle + 1;
  end

  // DESIGN
  logic [3:0]  rx_bits = '0;
  logic        relink = 1'b0;
  logic        delay_load_n;
  logic        delay_move;
  logic        delay_direction;
  logic        delay_limit = 1'b0;
  logic [31:0] word;
  logic        word_valid;
  logic [3:0]  word_index;
  logic [5:0]  bf_index;
  logic [15:0] hfn;
  logic [63:0] word_time;
  logic        locked;
  logic [6:0]  tap;
  logic        ev_code_error;
  logic        ev_disp_error;
  logic        ev_retrain;

  link_rx receiver (
    .clk, .rst, .rx_bits, .time_ns, .relink,
    .delay_load_n, .delay_move, .delay_direction, .delay_limit,
    .word, .word_valid, .word_index, .bf_index, .hfn, .word_time, .locked, .tap,
    .ev_code_error, .ev_disp_error, .ev_retrain
  );

  int errors = 0;

  // Detail lines stop after the first 40, case results always show
  function automatic void report(input string text);
    if (errors < 40) $display("ERROR %s", text);
    errors++;
  endfunction

  function automatic void fail_case(input string text);
    $display("ERROR %s", text);
    errors++;
  endfunction

  // RADIO UNIT
  // Hyperframes of 1,024 words, K28.5 at word 0 with the hyperframe number
  // in its next two characters, every other character from a hash of the
  // hyperframe and position. Each word sent is recorded with the line
  // character that starts it, which is how a delivered word is placed.
  bit          line [LINE_BITS];
  longint      line_count = 0;           // bits coded
  longint      char_count = 0;           // characters coded
  logic        line_rd = 1'b0;
  logic [9:0]  last_code = '0;           // on the line, errors included
  int          tx_hyperframe = 256;
  int          tx_position = 0;
  int          tx_char = 0;
  logic [31:0] tx_word;
  logic [31:0] sent_word [longint];      // by hyperframe * 1024 + position
  longint      sent_char [longint];

  // Framing moves: 1 inserts move_amount data characters at move_char, 2
  // jumps move_amount words at the first word boundary from move_char.
  int          move_kind = 0;
  int          move_amount = 0;
  longint      move_char = -1;
  longint      moved_char = -1;          // character at which the move was made
  longint      new_comma_char = -1;      // first comma after it
  int          extra_left = 0;

  // Bit errors, each armed from a character on and made at the first
  // character that suits it. Kind 1 to 3 turns D28.y into K28.y at
  // character 1 to 3 of a data word, kind 0 flips one of the first four
  // bits of a data word's character without forming a comma sequence.
  int          error_kind [$];
  longint      error_armed [$];
  longint      error_chars [$];
  int          k_made [4];

  function automatic logic [31:0] source_word(input int hyperframe, input int position);
    logic [31:0] value;
    if (position == 0) return {8'h5A, 16'(hyperframe), 8'hBC};
    value = 32'(hyperframe) * 32'd2654435761 ^ 32'(position) * 32'd40503;
    return value ^ (value >> 13) ^ 32'h9E37_79B9;
  endfunction

  function automatic longint word_key(input int hyperframe, input int position);
    return longint'(hyperframe) * 1024 + longint'(position);
  endfunction

  function automatic bit comma_sequence(input logic [19:0] bits, input int first);
    logic [6:0] run;
    for (int b = 0; b < 7; b++) run[b] = bits[first + b];
    return run == 7'b1111100 || run == 7'b0000011;  // 0011111 or 1100000 in line order
  endfunction

  function automatic void code_more();
    logic [7:0] data;
    logic       k;
    logic [9:0] code;
    logic       rd_before;
    bit         data_word;
    bit         framed;

    // Framing move
    if (move_char >= 0 && char_count >= move_char && (move_kind == 1 || tx_char == 0)) begin
      if (move_kind == 1) begin
        extra_left = move_amount;
      end else begin
        tx_hyperframe += (tx_position + move_amount) / 1024;
        tx_position    = (tx_position + move_amount) % 1024;
      end
      moved_char = char_count;
      move_char  = -1;
    end

    data_word = 1'b0;
    framed    = extra_left == 0;
    if (extra_left > 0) begin
      data = 8'($urandom);
      k    = 1'b0;
      extra_left--;
    end else begin
      if (tx_char == 0) begin
        tx_word = source_word(tx_hyperframe, tx_position);
        sent_char[word_key(tx_hyperframe, tx_position)] = char_count;
        if (tx_position == 0 && moved_char >= 0 && new_comma_char < 0) new_comma_char = char_count;
      end
      data_word = tx_position != 0;

      // D28.y where a K28.y error is due
      if (error_armed.size() > 0 && char_count >= error_armed[0] && error_kind[0] != 0
          && data_word && tx_char != 0 && (error_kind[0] != 3 || line_rd))
        tx_word[8 * tx_char +: 8] = {3'(error_kind[0]), 5'd28};
      sent_word[word_key(tx_hyperframe, tx_position)] = tx_word;

      data = tx_word[8 * tx_char +: 8];
      k    = tx_position == 0 && tx_char == 0;
    end

    rd_before = line_rd;
    code = encode(data, k, line_rd);
    if (flips_disparity(data, k)) line_rd = !line_rd;

    // Bit error
    if (error_armed.size() > 0 && char_count >= error_armed[0] && data_word) begin
      if (error_kind[0] != 0 && tx_char != 0 && data == {3'(error_kind[0]), 5'd28}
          && (error_kind[0] != 3 || rd_before)) begin
        code[5] = !code[5];
        if (code != encode(data, 1'b1, 1'b0))
          report($sformatf("bit error on D28.%0d gave %b, not K28.%0d", error_kind[0], code, error_kind[0]));
        k_made[error_kind[0]]++;
        error_chars.push_back(char_count);
        void'(error_kind.pop_front());
        void'(error_armed.pop_front());
      end else if (error_kind[0] == 0) begin
        int first;
        first = $urandom_range(0, 3);
        for (int t = 0; t < 4; t++) begin
          int         b;
          logic [9:0] hit;
          bit         comma;
          b        = (first + t) % 4;
          hit      = code;
          hit[b]   = !hit[b];
          comma    = 1'b0;
          for (int s = 10 + b - 6; s <= 10 + b; s++) comma |= comma_sequence({hit, last_code}, s);
          if (!comma) begin
            code = hit;
            error_chars.push_back(char_count);
            void'(error_kind.pop_front());
            void'(error_armed.pop_front());
            break;
          end
        end
      end
    end

    for (int b = 0; b < 10; b++) line[int'((line_count + longint'(b)) % LINE_BITS)] = code[b];
    last_code = code;
    line_count += 10;
    char_count++;

    if (framed) begin
      tx_char = (tx_char + 1) % 4;
      if (tx_char == 0) begin
        tx_position = (tx_position + 1) % 1024;
        if (tx_position == 0) tx_hyperframe++;
      end
    end
  endfunction

  function automatic bit line_bit(input longint n);
    while (line_count <= n + 2) code_more();
    return line[int'(n % LINE_BITS)];
  endfunction

  // LANE AND DELAYF
  // Bit n reaches the pin at n UI plus channel_ps. A sample within
  // JITTER_PS of a transition between unequal bits reads at random. The
  // delay line moves the sample tap * TAP_PS earlier against the data.
  longint channel_ps;
  int     model_tap = 0;
  bit     last_move = 1'b0;

  function automatic bit sample(input longint pin_ps);
    longint position;
    longint n;
    longint fraction;
    bit     value;
    position = pin_ps - channel_ps;
    n        = position / UI_PS;
    fraction = position % UI_PS;
    value    = line_bit(n);
    if (fraction < JITTER_PS && line_bit(n - 1) != value) return 1'($urandom);
    if (fraction >= UI_PS - JITTER_PS && line_bit(n + 1) != value) return 1'($urandom);
    return value;
  endfunction

  always @(posedge clk) begin
    logic [3:0] nibble;
    if (!delay_load_n) model_tap = 0;
    else if (delay_move && !last_move) begin
      if (!delay_direction && model_tap < 127) model_tap++;
      if (delay_direction && model_tap > 0)    model_tap--;
    end
    last_move = delay_move;
    delay_limit <= (model_tap == 127 && !delay_direction) || (model_tap == 0 && delay_direction);

    for (int k = 0; k < 4; k++)
      nibble[k] = sample((START_NS + 8 * (cycle + 1) - IDDR_NS + 2 * k) * 1000 - longint'(model_tap) * TAP_PS);
    rx_bits <= nibble;
  end

  // WORD CHECK
  // A delivered word is placed on the line by its stamp, and it is right
  // when the radio unit sent that word under its labels and hyperframe
  // number, starting at that character.
  //
  // Packets are modelled as the mapper takes words: a packet starts on a
  // word at basic frame 0 mod 16, word 0, while locked, and takes the next
  // 255 words while each is in place. A loss of lock or a word out of
  // place cuts and flags the packet and is not taken. The model takes a
  // start that the mapper might miss, never the reverse.
  //
  // Before the move every word must be right. Words that lie between the
  // move and the comma that shows the new framing cannot be told apart and
  // are not checked. From that comma on, every word that a packet takes
  // and every word labelled as the comma's must be right. In the final
  // window lock must hold and every word must be right again.
  typedef enum int {IDLE, CLEAN, MOVED, FINAL} phase_t;

  phase_t phase = IDLE;
  bit     collecting = 1'b0;
  int     packet_words = 0;
  int     next_label = 0;
  longint words_clean = 0;
  longint words_taken = 0;
  longint words_final = 0;
  longint words_skipped = 0;
  longint misframed = 0;
  longint stamp_worst_ps = 0;
  longint retrains = 0;
  longint unlocked_cycles = 0;
  longint final_bad = 0;                 // cycles and words wrong in the final window
  bit     errors_on_line = 1'b0;

  function automatic bit near_error(input longint first_char);
    foreach (error_chars[e])
      if (first_char + 3 >= error_chars[e] && first_char <= error_chars[e] + 8) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (phase != IDLE) begin
      retrains += longint'(ev_retrain);
      if (!locked) begin
        collecting = 1'b0;
        unlocked_cycles++;
      end
      if (phase == FINAL && (ev_retrain || !locked)) begin
        if (final_bad == 0) report($sformatf("lock low or retrain in the final window at cycle %0d", cycle));
        final_bad++;
      end
    end

    if (phase != IDLE && word_valid) begin
      longint first_char;
      longint stamp_ps;
      longint key;
      int     label;
      bit     right;
      bit     taken;
      bit     after_comma;
      string  sent;

      stamp_ps   = longint'(word_time) * 1000 - channel_ps;
      first_char = (stamp_ps + CHAR_PS / 2) / CHAR_PS;
      label      = int'({bf_index, word_index});
      key        = word_key(int'(hfn), label);
      right      = sent_word.exists(key) && sent_word[key] == word && sent_char[key] == first_char;
      sent       = sent_word.exists(key) ? $sformatf("%08h at character %0d", sent_word[key], sent_char[key])
                                         : "nothing";

      // Mapper
      taken = 1'b0;
      if (locked && collecting && label == next_label) begin
        taken = 1'b1;
        packet_words++;
      end else if (locked && collecting) begin
        collecting = 1'b0;
      end else if (locked && word_index == 4'd0 && bf_index[3:0] == 4'd0) begin
        taken        = 1'b1;
        collecting   = 1'b1;
        packet_words = 1;
      end
      next_label = (label + 1) % 1024;
      if (packet_words == 256) collecting = 1'b0;

      after_comma = new_comma_char >= 0 && first_char + 3 >= new_comma_char;

      if ((phase == CLEAN || phase == MOVED) && (moved_char < 0 || first_char + 4 <= moved_char)) begin
        if (errors_on_line && near_error(first_char)) begin
          words_skipped++;
        end else begin
          longint offset_ps;
          offset_ps = stamp_ps - first_char * CHAR_PS;
          if (offset_ps < 0) offset_ps = -offset_ps;
          if (offset_ps > stamp_worst_ps) stamp_worst_ps = offset_ps;
          if (!right || !locked)
            report($sformatf("clean line: word %08h labelled hyperframe %0d bf %0d word %0d at character %0d, locked %b, sent %s",
                             word, hfn, bf_index, word_index, first_char, locked, sent));
          else if (offset_ps > STAMP_LIMIT_PS)
            report($sformatf("stamp %0d ps from the start of its word", offset_ps));
          words_clean++;
        end
      end else if ((phase == MOVED || phase == FINAL) && after_comma) begin
        if (phase == FINAL && !right) final_bad++;
        if (phase == FINAL && !right)
          report($sformatf("final window: word %08h labelled hyperframe %0d bf %0d word %0d at character %0d, sent %s",
                           word, hfn, bf_index, word_index, first_char, sent));
        else if (taken && !right)
          report($sformatf("misframed word %08h taken into a packet: labelled hyperframe %0d bf %0d word %0d, at character %0d (comma at %0d), sent %s",
                           word, hfn, bf_index, word_index, first_char, new_comma_char, sent));
        else if (locked && label == 0 && !right)
          report($sformatf("word %08h at character %0d labelled as the comma of hyperframe %0d carried no comma, sent %s",
                           word, first_char, hfn, sent));
        if (!right && (taken || (locked && label == 0))) misframed++;
        if (taken) words_taken++;
        if (phase == FINAL) words_final++;
      end
    end
  end

  // CASES
  task automatic start_case(input string name);
    int took;
    @(negedge clk);
    rst = 1'b1;
    phase = IDLE;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    took = 0;
    while (!locked && took < LOCK_CYCLES) begin
      @(negedge clk);
      took++;
    end
    if (!locked) fail_case($sformatf("%s: no lock in %0d cycles", name, LOCK_CYCLES));
    moved_char     = -1;
    new_comma_char = -1;
    collecting     = 1'b0;
    retrains       = 0;
    unlocked_cycles = 0;
    words_clean    = 0;
    words_taken    = 0;
    words_final    = 0;
    misframed      = 0;
    final_bad      = 0;
    repeat (8) @(negedge clk);
    phase = CLEAN;
  endtask

  // Wait for the radio unit to reach a word of the hyperframe
  task automatic wait_position(input int position);
    do @(negedge clk); while (tx_position != position);
  endtask

  task automatic move_case(input string name, input int kind, input int amount, input int at_position,
                           input int at_char);
    int waited;
    int ahead;
    start_case(name);
    repeat (HYPERFRAME_CYCLES) @(negedge clk);

    wait_position(at_position);
    move_kind   = kind;
    move_amount = amount;
    ahead       = (4 - tx_char) % 4 + 4 + at_char;
    move_char   = char_count + longint'(ahead);
    phase       = MOVED;

    waited = 0;
    while (new_comma_char < 0 && waited < 2 * HYPERFRAME_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (new_comma_char < 0) fail_case($sformatf("%s: no comma after the move", name));
    repeat (RECOVER_CYCLES) @(negedge clk);
    phase = FINAL;
    repeat (FINAL_CYCLES) @(negedge clk);
    phase = IDLE;

    $display("%s: moved at character %0d, comma at %0d, %0d clean words, %0d words taken after the comma, %0d misframed, %0d retrains, %0d cycles unlocked, %0d words in the final window",
             name, moved_char, new_comma_char, words_clean, words_taken, misframed, retrains, unlocked_cycles,
             words_final);
    if (misframed != 0) fail_case($sformatf("%s: %0d misframed words delivered as data after the comma", name, misframed));
    if (words_clean < 1000) fail_case($sformatf("%s: %0d words checked before the move", name, words_clean));
    if (final_bad != 0) fail_case($sformatf("%s: %0d faults in the final window", name, final_bad));
    if (words_final < 2000) fail_case($sformatf("%s: %0d words in the final window", name, words_final));
  endtask

  // Thirty single-bit errors ERROR_SPACING characters apart, every other one
  // a K28.1, K28.2 or K28.3 made from D28.y
  task automatic error_case(input string name);
    longint first;
    start_case(name);
    repeat (HYPERFRAME_CYCLES / 2) @(negedge clk);
    first = char_count + 8;
    for (int e = 0; e < BIT_ERRORS; e++) begin
      error_kind.push_back(e % 2 == 0 ? 1 + (e / 2) % 3 : 0);
      error_armed.push_back(first + ERROR_SPACING * longint'(e));
    end
    errors_on_line = 1'b1;
    while (error_armed.size() > 0) @(negedge clk);
    repeat (3 * HYPERFRAME_CYCLES) @(negedge clk);
    phase = IDLE;
    errors_on_line = 1'b0;

    $display("%s: %0d bit errors between characters %0d and %0d, K28.1 %0d, K28.2 %0d, K28.3 %0d, %0d words checked, %0d skipped, %0d retrains, %0d cycles unlocked",
             name, error_chars.size(), error_chars[0], error_chars[error_chars.size() - 1], k_made[1], k_made[2],
             k_made[3], words_clean, words_skipped, retrains, unlocked_cycles);
    if (error_chars.size() != BIT_ERRORS) fail_case($sformatf("%s: %0d bit errors made", name, error_chars.size()));
    for (int y = 1; y <= 3; y++) if (k_made[y] == 0) fail_case($sformatf("%s: no K28.%0d made", name, y));
    if (retrains != 0) fail_case($sformatf("%s: %0d retrains", name, retrains));
    if (unlocked_cycles != 0) fail_case($sformatf("%s: lock low for %0d cycles", name, unlocked_cycles));
    if (words_clean < 3000) fail_case($sformatf("%s: %0d words checked", name, words_clean));
  endtask

  initial begin
    channel_ps = 20 * UI_PS + ((-(UI_PS / 2) - longint'(EYE_TAP) * TAP_PS) % UI_PS + UI_PS) % UI_PS;

    move_case("insert 1 character", 1, 1, 300, 1);
    move_case("insert 2 characters", 1, 2, 517, 0);
    move_case("insert 3 characters", 1, 3, 900, 2);
    move_case("jump 1 word", 2, 1, 400, 0);
    move_case("jump 17 words", 2, 17, 700, 0);
    move_case("jump 1023 words", 2, 1023, 250, 0);
    error_case("sparse bit errors");

    $display("tb_link_rx_framing: worst stamp %0d ps from its word on the line", stamp_worst_ps);
    if (errors == 0) $display("PASS tb_link_rx_framing");
    else             $fatal(1, "FAIL tb_link_rx_framing: %0d errors", errors);
    $finish;
  end

endmodule
