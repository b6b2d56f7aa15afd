// Transmitter line before and at its first aligned word: idle hyperframes in character phase, then the UI-exact restart.
module tb_link_tx_idle;
  import line_code_pkg::*;

  localparam longint PIN_NS       = 40;        // tx_bits to pin, lane_io and ODDRX2F
  localparam int     HF_BITS      = 40960;
  localparam int     IDLE_CYCLES  = 25000;     // about 2.4 hyperframes before any word
  localparam int     LINE_BITS    = 4 * (IDLE_CYCLES + 2000);
  localparam longint START_NS     = 1_000_000;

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

  // LINE RECORD
  // Bit k of tx_bits in the cycle whose time_ns reads T leaves the pin at
  // T + PIN_NS + 2k, the two output registers of link_tx being already
  // behind it.
  bit     line [LINE_BITS];
  longint line_time [LINE_BITS];
  int     line_count = 0;

  always @(posedge clk) if (!rst && line_count + 4 <= LINE_BITS) begin
    for (int k = 0; k < 4; k++) begin
      line[line_count + k]      = tx_bits[k];
      line_time[line_count + k] = longint'(time_ns) + PIN_NS + 2 * longint'(k);
    end
    line_count += 4;
  end

  function automatic logic [9:0] code_at(int start);
    logic [9:0] code;
    for (int b = 0; b < 10; b++) code[b] = line[start + b];
    return code;
  endfunction

  function automatic bit is_comma(logic [9:0] code);
    return code == K28_5_NEGATIVE || code == K28_5_POSITIVE;
  endfunction

  // STIMULUS
  // One aligned word at basic frame 0, word 0, then 31 words back to back.
  localparam int     WORDS     = 32;
  localparam longint ALIGN_NS  = START_NS + 8 * IDLE_CYCLES + 1_000 + 6;   // off the idle phase
  int errors = 0;

  // Inputs change on the falling edge, and word_ready read there is the
  // value the next rising edge takes.
  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (cycle == IDLE_CYCLES);
    for (int w = 0; w < WORDS; w++) begin
      @(negedge clk);
      word       = (w == 0) ? 32'h0012_34BC : 32'hA5C3_0000 + 32'(w);
      word_idle  = 1'b0;
      word_bf    = 6'(w / 16);
      word_index = 4'(w % 16);
      word_time  = 64'(ALIGN_NS + 80 * w);
      word_align = (w == 0);
      word_valid = 1'b1;
      while (!word_ready) @(negedge clk);
      @(negedge clk);
      word_valid = 1'b0;
    end
    wait (cycle == IDLE_CYCLES + 1500);
    check_line();
    if (errors == 0) $display("PASS tb_link_tx_idle");
    else             $fatal(1, "FAIL tb_link_tx_idle: %0d errors", errors);
    $finish;
  end

  // CHECKS
  task automatic report(string text);
    if (errors < 10) $display("ERROR %s", text);
    errors++;
  endtask

  task automatic check_line();
    int first_comma = -1;
    int restart = -1;
    int commas = 0;
    bit rd;
    logic [9:0] code;

    // Idle hyperframes: from the first comma every character is D0.0 in the
    // running disparity, with K28.5 every hyperframe, up to the restart.
    for (int i = 0; i + 10 <= line_count; i++)
      if (is_comma(code_at(i))) begin
        first_comma = i;
        break;
      end
    for (int i = 0; i + 10 <= line_count; i++)
      if (line_time[i] == ALIGN_NS) restart = i;
    if (first_comma < 0 || first_comma >= HF_BITS) report($sformatf("first comma at bit %0d", first_comma));
    if (restart < 0) report("aligned word time not on the line record");
    if (errors > 0) return;

    rd = (code_at(first_comma) == K28_5_POSITIVE);
    for (int i = first_comma; i + 10 <= restart; i += 10) begin
      code = code_at(i);
      if ((i - first_comma) % HF_BITS == 0) begin
        if (code != (rd ? K28_5_POSITIVE : K28_5_NEGATIVE))
          report($sformatf("bit %0d: %b where K28.5 is due", i, code));
        rd = !rd;
        commas++;
      end else if (code != (rd ? D0_0_POSITIVE : D0_0_NEGATIVE)) begin
        report($sformatf("bit %0d: %b where idle D0.0 is due", i, code));
      end
    end
    if (commas < 2) report($sformatf("only %0d idle hyperframes before the aligned word", commas));

    // Restart: the aligned word's K28.5 leaves at word_time, then its data.
    code = code_at(restart);
    if (!is_comma(code)) begin
      report($sformatf("%b at the aligned word time, K28.5 due", code));
      for (int i = restart - 40; i < restart + 40; i++)
        if (is_comma(code_at(i))) $display("INFO comma at bit %0d, %0d ns from word_time", i, line_time[i] - ALIGN_NS);
    end
    for (int i = restart + 10; i < restart + 40 * WORDS; i += 10)
      if (is_comma(code_at(i))) report($sformatf("comma at bit %0d inside the aligned words", i));
    $display("INFO first comma at bit %0d, %0d idle hyperframes, restart at bit %0d (%0d bits off the idle phase)",
             first_comma, commas, restart, (restart - first_comma) % 10);
  endtask

endmodule
