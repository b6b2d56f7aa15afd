// Transmitter line through underruns, realignments and resets, every character decoded with its disparity.
module tb_link_tx_restart;

  localparam longint PIN_NS     = 40;        // tx_bits to pin, lane_io and ODDRX2F
  localparam longint START_NS   = 1_000_000;
  localparam longint GRID_NS    = START_NS + 20_000;   // pin time of grid word 0
  localparam longint LEAD_NS    = 400;       // an aligned word is offered this far ahead
  localparam int     WORDS      = 5200;      // grid words in the run
  localparam int     CYCLES     = WORDS * 10 + 4000;
  localparam int     LINE_BITS  = 4 * CYCLES;
  localparam int     HF_WORDS   = 1024;

  // CLOCK, RESET AND TIME
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] time_ns = 64'(START_NS);
  logic [63:0] time_next;
  int          cycle = 0;

  always #4 clk = ~clk;

  assign time_next = time_ns + 64'd8;

  always @(posedge clk) begin
    time_ns <= time_next;
    cycle   <= cycle + 1;
  end

  // DESIGN
  logic [31:0] word = '0;
  logic        word_idle = 1'b0;
  logic [5:0]  word_bf = '0;
  logic [3:0]  word_index = '0;
  logic [63:0] word_time = '0;
  logic        word_align = 1'b0;
  logic        word_valid = 1'b0;
  logic        word_ready;
  logic [3:0]  tx_bits;
  logic        ev_slip;

  link_tx transmitter (.*, .time_low_next (time_next[7:0]));

  int errors = 0;

  task automatic report(string text);
    if (errors < 20) $display("ERROR %s", text);
    errors++;
  endtask

  // LINE RECORD
  // Bit k of tx_bits in the cycle whose time_ns reads T leaves the pin at
  // T + PIN_NS + 2k. Every cycle is kept, resets included.
  bit     line      [LINE_BITS];
  longint line_time [LINE_BITS];
  int     line_count = 0;

  always @(posedge clk) if (line_count + 4 <= LINE_BITS) begin
    for (int k = 0; k < 4; k++) begin
      line[line_count + k]      = tx_bits[k];
      line_time[line_count + k] = longint'(time_ns) + PIN_NS + 2 * longint'(k);
    end
    line_count += 4;
  end

  function automatic int bit_at(longint pin_ns);
    for (int i = 0; i < line_count; i++) if (line_time[i] == pin_ns) return i;
    return -1;
  endfunction

  // 8B/10B REFERENCE
  // Standard tables in written order (a on the left), kept apart from the
  // design's package. {RD- code, RD+ code}.
  function automatic logic [11:0] six_pair(int x);
    case (x)
      0:  return {6'b100111, 6'b011000};
      1:  return {6'b011101, 6'b100010};
      2:  return {6'b101101, 6'b010010};
      3:  return {6'b110001, 6'b110001};
      4:  return {6'b110101, 6'b001010};
      5:  return {6'b101001, 6'b101001};
      6:  return {6'b011001, 6'b011001};
      7:  return {6'b111000, 6'b000111};
      8:  return {6'b111001, 6'b000110};
      9:  return {6'b100101, 6'b100101};
      10: return {6'b010101, 6'b010101};
      11: return {6'b110100, 6'b110100};
      12: return {6'b001101, 6'b001101};
      13: return {6'b101100, 6'b101100};
      14: return {6'b011100, 6'b011100};
      15: return {6'b010111, 6'b101000};
      16: return {6'b011011, 6'b100100};
      17: return {6'b100011, 6'b100011};
      18: return {6'b010011, 6'b010011};
      19: return {6'b110010, 6'b110010};
      20: return {6'b001011, 6'b001011};
      21: return {6'b101010, 6'b101010};
      22: return {6'b011010, 6'b011010};
      23: return {6'b111010, 6'b000101};
      24: return {6'b110011, 6'b001100};
      25: return {6'b100110, 6'b100110};
      26: return {6'b010110, 6'b010110};
      27: return {6'b110110, 6'b001001};
      28: return {6'b001110, 6'b001110};
      29: return {6'b101110, 6'b010001};
      30: return {6'b011110, 6'b100001};
      default: return {6'b101011, 6'b010100};
    endcase
  endfunction

  function automatic logic [7:0] four_pair(int y);
    case (y)
      0: return {4'b1011, 4'b0100};
      1: return {4'b1001, 4'b1001};
      2: return {4'b0101, 4'b0101};
      3: return {4'b1100, 4'b0011};
      4: return {4'b1101, 4'b0010};
      5: return {4'b1010, 4'b1010};
      6: return {4'b0110, 4'b0110};
      default: return {4'b1110, 4'b0001};
    endcase
  endfunction

  function automatic int ones(logic [9:0] value);
    int count = 0;
    for (int b = 0; b < 10; b++) count += int'(value[b]);
    return count;
  endfunction

  // Line order code (bit 0 first) of a data byte or K28.5, rd updated in place.
  function automatic logic [9:0] encode(logic [7:0] data, bit k, ref bit rd);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] written;
    logic [9:0] code;
    int x = int'(data[4:0]);
    int y = int'(data[7:5]);
    if (k) six = rd ? 6'b110000 : 6'b001111;
    else   six = rd ? six_pair(x)[5:0] : six_pair(x)[11:6];
    if (ones({4'b0, six}) != 3) rd = !rd;
    if (k)
      four = rd ? 4'b1010 : 4'b0101;
    else if (y == 7 && ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14))))
      four = rd ? 4'b1000 : 4'b0111;
    else
      four = rd ? four_pair(y)[3:0] : four_pair(y)[7:4];
    if (ones({6'b0, four}) != 2) rd = !rd;
    written = {six, four};
    for (int b = 0; b < 10; b++) code[b] = written[9 - b];
    return code;
  endfunction

  // Decode table by column: valid, byte, K, disparity after.
  bit       valid_in [2][1024];
  bit [7:0] byte_of  [2][1024];
  bit       k_of     [2][1024];
  bit       rd_after [2][1024];

  function automatic void build_decoder();
    logic [9:0] code;
    bit rd;
    for (int column = 0; column < 2; column++) begin
      for (int value = 0; value < 257; value++) begin
        rd   = column[0];
        code = encode(value == 256 ? 8'hBC : 8'(value), value == 256, rd);
        valid_in[column][code] = 1'b1;
        byte_of[column][code]  = value == 256 ? 8'hBC : 8'(value);
        k_of[column][code]     = value == 256;
        rd_after[column][code] = rd;
      end
    end
  endfunction

  // STIMULUS
  // Grid word k leaves the pin at GRID_NS + 80 k and sits at hyperframe
  // position k mod 1024, as a playout realigning onto the same latency
  // would place it. What was taken for each grid word is kept for the
  // check: 0 nothing, 1 data, 2 an idle word.
  byte offered [WORDS];

  function automatic logic [31:0] data_of(int k);
    logic [31:0] value = 32'(k) * 32'h9E37_79B1 ^ 32'h5A5A_0F0F;
    value ^= value >> 13;
    if (k % HF_WORDS == 0) value[7:0] = 8'hBC;
    return value;
  endfunction

  task automatic play(int first, int count, int idle_first, int idle_count);
    while (longint'(time_ns) < GRID_NS + 80 * longint'(first) - LEAD_NS) @(negedge clk);
    for (int k = first; k < first + count; k++) begin
      @(negedge clk);
      if (rst) break;
      word_idle  = k >= idle_first && k < idle_first + idle_count;
      word       = word_idle ? 32'h0 : data_of(k);
      word_bf    = 6'((k % HF_WORDS) / 16);
      word_index = 4'(k % 16);
      word_time  = 64'(GRID_NS + 80 * longint'(k));
      word_align = k == first;
      word_valid = 1'b1;
      while (!word_ready && !rst) @(negedge clk);
      if (rst) break;
      offered[k] = word_idle ? 8'd2 : 8'd1;
    end
    @(negedge clk);
    word_valid = 1'b0;
    word_align = 1'b0;
  endtask

  // RESETS
  // The first reset releases on any cycle, so the idle fill takes its own
  // framing. The second is released so that the idle fill lands on the
  // word grid of the data, which gives a restart with no framing move. Its
  // fill carries three commas, the last two words before the aligned word,
  // while that word waits for its time.
  int reset_bit [2];           // first bit recorded with the lane low
  int release_cycle [2];

  task automatic reset_link(int number, int release_at);
    @(negedge clk);
    rst = 1'b1;
    reset_bit[number] = line_count;
    while (cycle < release_at) @(negedge clk);
    rst = 1'b0;
    release_cycle[number] = cycle;
  endtask

  int first_data_bit;          // bit of grid word 256, the first aligned word

  function automatic int grid_bit(int k);
    return first_data_bit + 40 * (k - 256);
  endfunction

  function automatic int grid_cycle_of(longint pin_ns);
    return int'((pin_ns - START_NS) / 8);
  endfunction

  int first_comma_after [2];

  function automatic int comma_after(int from);
    logic [9:0] code;
    for (int i = from; i + 10 <= line_count; i++) begin
      for (int b = 0; b < 10; b++) code[b] = line[i + b];
      if ((valid_in[0][code] && k_of[0][code]) || (valid_in[1][code] && k_of[1][code])) return i;
    end
    return -1;
  endfunction

  initial begin
    int delay;
    build_decoder();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // underruns after realignments, one of them into an idle slot
    play(256, 700, 512, 256);
    first_data_bit = bit_at(GRID_NS + 80 * 256);
    play(1024, 600, -1, 0);
    fork
      play(1792, 400, 1900, 30);
      begin
        while (longint'(time_ns) < GRID_NS + 80 * 2000) @(negedge clk);
        reset_link(0, cycle + 37);
      end
    join

    // the idle fill of the first restart sets where the fill starts after a release
    wait (line_count > 4 * (release_cycle[0] + 200));
    first_comma_after[0] = comma_after(reset_bit[0]);
    delay = first_comma_after[0] / 4 - release_cycle[0];
    fork
      play(2304, 300, 2400, 20);
      begin
        while (longint'(time_ns) < GRID_NS + 80 * 2450) @(negedge clk);
        reset_link(1, grid_bit(4608 - 2 * HF_WORDS - 2) / 4 - delay);
      end
    join
    play(4608, 560, -1, 0);
    wait (line_count >= 4 * (grid_cycle_of(GRID_NS + 80 * 5200) + 10));
    first_comma_after[1] = comma_after(reset_bit[1]);

    check_line();
    if (errors == 0) $display("PASS tb_link_tx_restart");
    else             $fatal(1, "FAIL tb_link_tx_restart: %0d errors", errors);
    $finish;
  end

  initial begin
    #(longint'(CYCLES) * 8);
    $fatal(1, "FAIL tb_link_tx_restart: time-out");
  end

  // CHECKS
  // A span is decoded character by character from its first bit. The
  // disparity starts unknown, is taken from the first character valid in
  // one column only, and from then on every character must be valid in
  // the running disparity, so the design may not cut a bit inside a span.
  // Words before fill_upto are idle fill on a framing of their own, and
  // later ones sit on the data grid.
  task automatic check_span(string name, int from, int upto, int fill_upto);
    logic [9:0] code;
    bit rd = 1'b0;
    bit rd_known = 1'b0;
    int column;
    int k;
    logic [31:0] value;
    logic [3:0] kmask;
    int words = 0;
    int commas = 0;
    if (upto > line_count) upto = line_count;
    for (int start = from; start + 40 <= upto; start += 40) begin
      value = '0;
      kmask = '0;
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < 10; b++) code[b] = line[start + 10 * c + b];
        if (rd_known) begin
          column = int'(rd);
          if (!valid_in[column][code]) begin
            report($sformatf("%s: %0d ns, character %0d of the word at bit %0d, %b is %s", name,
                             line_time[start + 10 * c], c, start, code,
                             valid_in[1 - column][code] ? "a disparity error" : "a code error"));
            rd_known = 1'b0;
            continue;
          end
        end else if (valid_in[0][code] && valid_in[1][code]) begin
          column = 0;
        end else if (valid_in[0][code] || valid_in[1][code]) begin
          column = valid_in[0][code] ? 0 : 1;
          rd_known = 1'b1;
        end else begin
          report($sformatf("%s: character %0d of the word at bit %0d, %b is not a code group", name, c, start, code));
          continue;
        end
        value[8 * c +: 8] = byte_of[column][code];
        kmask[c] = k_of[column][code];
        rd = rd_after[column][code];
      end
      words++;
      if (kmask != 0) commas++;

      if (start < fill_upto) begin
        if (!((value == 0 && kmask == 0) || (value == 32'hBC && kmask == 4'b0001)))
          report($sformatf("%s: fill word at bit %0d reads %08h k%b", name, start, value, kmask));
        continue;
      end
      k = (start - first_data_bit) / 40 + 256;
      if ((start - first_data_bit) % 40 != 0 || k < 0 || k >= WORDS) begin
        report($sformatf("%s: bit %0d is off the word grid", name, start));
        return;
      end
      if (k % HF_WORDS == 0) begin
        if (kmask != 4'b0001) report($sformatf("%s: grid word %0d at position 0 has K mask %b", name, k, kmask));
      end else if (kmask != 0) begin
        report($sformatf("%s: K character in grid word %0d at position %0d", name, k, k % HF_WORDS));
      end
      if (offered[k] == 1 && value != data_of(k))
        report($sformatf("%s: grid word %0d reads %08h, %08h was sent", name, k, value, data_of(k)));
      if (offered[k] != 1 && value != ((k % HF_WORDS == 0) ? 32'hBC : 32'h0))
        report($sformatf("%s: grid word %0d reads %08h where idle is due", name, k, value));
    end
    $display("INFO %s: %0d words from bit %0d, %0d with a comma", name, words, from, commas);
    if (words < 10) report($sformatf("%s: only %0d words", name, words));
  endtask

  task automatic check_line();
    int aligned_after [2];
    if (first_data_bit < 0) begin
      report("the first aligned word is not on the line record");
      return;
    end
    aligned_after[0] = grid_bit(2304);
    aligned_after[1] = grid_bit(4608);
    foreach (first_comma_after[n])
      if (first_comma_after[n] < 0 || first_comma_after[n] > aligned_after[n])
        report($sformatf("no idle comma between reset %0d and its first aligned word", n));
    if ((first_comma_after[1] - first_data_bit) % 40 != 0)
      report($sformatf("fill after reset 1 starts at bit %0d, off the data grid", first_comma_after[1]));
    if (errors > 0) return;

    // lane low in reset
    for (int n = 0; n < 2; n++)
      for (int i = reset_bit[n]; i < 4 * release_cycle[n]; i++)
        if (line[i]) begin
          report($sformatf("lane high at bit %0d during reset %0d", i, n));
          break;
        end

    // The data grid holds from the first aligned word up to the first
    // reset, through three underruns. After the first reset the fill has
    // its own framing, which the aligned word cuts. After the second the
    // fill is on the data grid, so nothing is cut and the disparity runs on.
    check_span("first stream", first_data_bit, reset_bit[0], 0);
    check_span("fill after reset 0", first_comma_after[0], aligned_after[0], aligned_after[0]);
    check_span("second stream", aligned_after[0], reset_bit[1], 0);
    check_span("fill after reset 1 and third stream", first_comma_after[1], grid_bit(5200), aligned_after[1]);
    $display("INFO first data bit %0d, resets at bits %0d and %0d, released at cycles %0d and %0d",
             first_data_bit, reset_bit[0], reset_bit[1], release_cycle[0], release_cycle[1]);
  endtask

endmodule
