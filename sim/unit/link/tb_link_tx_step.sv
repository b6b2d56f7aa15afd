// Transmitter restarts with 6 and 10 ns counter steps around the start cycle, at every UI of the word time.
module tb_link_tx_step;
  import line_code_pkg::*;

  localparam longint TX_OFFSET_NS = 56;        // link_tx placement rule
  localparam longint START_NS     = 1_000_000;
  localparam int     LEAD_CYCLES  = 60;        // aligning word offered this far ahead
  localparam int     GAP_CYCLES   = 30;        // stream between a start and the next offer
  localparam int     LINE_BITS    = 65536;

  // CLOCK, RESET AND TIME
  // The counter steps 8 ns a cycle. A trial puts one or two odd steps into
  // chosen cycles, so the reading of cycle n is the last reading plus
  // step_of(n).
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] time_ns = 64'(START_NS);
  logic [63:0] time_next;
  int          cycle = 0;
  int          odd_cycle [2] = '{-1, -1};
  int          odd_step  [2] = '{8, 8};

  always #4 clk = ~clk;

  function automatic int step_of(input int at_cycle);
    for (int s = 0; s < 2; s++) if (odd_cycle[s] == at_cycle) return odd_step[s];
    return 8;
  endfunction

  always_comb time_next = time_ns + 64'(step_of(cycle + 1));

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
  int slips  = 0;

  task automatic report(input string text);
    if (errors < 20) $display("ERROR %s", text);
    errors++;
  endtask

  always @(posedge clk) if (!rst && ev_slip) slips++;

  // LINE RECORD
  // Bit k of tx_bits was placed two cycles earlier, by the cycle whose
  // reading T puts it at T + TX_OFFSET_NS + 2k at the pin.
  bit     line [LINE_BITS];
  longint line_time [LINE_BITS];
  int     line_count = 0;
  longint reading [3];                         // this cycle and the two before

  always @(posedge clk) begin
    reading[2] = reading[1];
    reading[1] = reading[0];
    reading[0] = longint'(time_ns);
    if (!rst && cycle > 4 && line_count + 4 <= LINE_BITS) begin
      for (int k = 0; k < 4; k++) begin
        line[line_count + k]      = tx_bits[k];
        line_time[line_count + k] = reading[2] + TX_OFFSET_NS + 2 * longint'(k);
      end
      line_count += 4;
    end
  end

  // STIMULUS
  // A continuous stream of words, and at every trial an aligning word with
  // a new time that replaces the word on offer. Inputs change on the
  // falling edge, so a word is taken at the rising edge after a falling
  // edge that saw it offered with word_ready high.
  typedef struct {
    longint      time_ns;
    logic [31:0] word;
    logic [9:0]  position;
    int          first_bit;                    // line bits recorded before its offer
    string       schedule;
  } aligned_t;

  aligned_t    aligned [$];
  bit          taken_seen = 1'b0;
  logic [9:0]  position = '0;

  task automatic next_word();
    word_time  = word_time + 64'd80;
    position   = position + 10'd1;
    word       = $urandom;
    word_bf    = position[9:4];
    word_index = position[3:0];
    word_align = 1'b0;
  endtask

  task automatic run_stream(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (taken_seen) next_word();
      taken_seen = word_valid && word_ready;
    end
  endtask

  task automatic trial(input int phase, input int kind, input int delta);
    aligned_t a;
    int       start_cycle;

    @(negedge clk);
    if (taken_seen) next_word();
    position   = 10'($urandom);
    word_time  = time_ns + 64'(8 * LEAD_CYCLES + 2 * phase);
    word       = $urandom;
    word_bf    = position[9:4];
    word_index = position[3:0];
    word_align = 1'b1;
    word_valid = 1'b1;

    // The start cycle of a flat counter, and the odd steps around it
    start_cycle = cycle + LEAD_CYCLES - int'(TX_OFFSET_NS / 8);
    case (kind)
      1: begin odd_cycle = '{start_cycle + delta, -1}; odd_step = '{6, 8};  end
      2: begin odd_cycle = '{start_cycle + delta, -1}; odd_step = '{10, 8}; end
      3: begin odd_cycle = '{start_cycle + delta, start_cycle + delta + 1}; odd_step = '{6, 10}; end
      4: begin odd_cycle = '{start_cycle + delta, start_cycle + delta + 1}; odd_step = '{10, 6}; end
      default: begin odd_cycle = '{-1, -1}; odd_step = '{8, 8}; end
    endcase

    a.time_ns   = longint'(word_time);
    a.word      = word;
    a.position  = position;
    a.first_bit = line_count;
    a.schedule  = $sformatf("phase %0d, steps %s at start %0d", phase,
                            kind == 0 ? "none" : kind == 1 ? "6" : kind == 2 ? "10" : kind == 3 ? "6,10" : "10,6",
                            delta);
    aligned.push_back(a);
    taken_seen = word_valid && word_ready;
    run_stream(LEAD_CYCLES + GAP_CYCLES);
  endtask

  // CHECKS
  // The aligning word starts at the first bit whose placement reads its
  // time or later. That is the exact time wherever the counter reads it,
  // and the next UI where a 10 ns step skips it. K28.5 replaces the first
  // character at position 0.
  function automatic bit word_at(input int n, input logic [31:0] value, input logic [9:0] at_position);
    for (int c = 0; c < 4; c++) begin
      logic [9:0] code;
      decoded_t   d;
      for (int b = 0; b < 10; b++) code[b] = line[n + 10 * c + b];
      d = decode(code);
      if (c == 0 && at_position == 0) begin
        if (!d.k || d.data != 8'hBC) return 1'b0;
      end else if (d.k || d.data != value[8 * c +: 8]) begin
        return 1'b0;
      end
      if (!(d.valid_negative || d.valid_positive)) return 1'b0;
    end
    return 1'b1;
  endfunction

  int skipped = 0;
  int exact   = 0;

  task automatic check_line();
    foreach (aligned[t]) begin
      int first = -1;
      for (int i = aligned[t].first_bit; i < line_count && first < 0; i++)
        if (line_time[i] >= aligned[t].time_ns) first = i;
      if (first < 0 || first + 80 > line_count) begin
        report($sformatf("%s: word time %0d not on the line record", aligned[t].schedule, aligned[t].time_ns));
        continue;
      end
      if (line_time[first] == aligned[t].time_ns) exact++;
      else skipped++;
      if (!word_at(first, aligned[t].word, aligned[t].position)) begin
        int found = -1;
        for (int i = first - 8; i <= first + 8; i++)
          if (i >= 0 && word_at(i, aligned[t].word, aligned[t].position)) found = i;
        if (found < 0)
          report($sformatf("%s: aligning word not found near %0d ns", aligned[t].schedule, aligned[t].time_ns));
        else
          report($sformatf("%s: aligning word placed %0d UI off, at the bit reading %0d ns for %0d ns",
                           aligned[t].schedule, found - first, line_time[found], aligned[t].time_ns));
      end
    end
  endtask

  int trials = 0;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // idle fill first, then the stream
    run_stream(200);
    for (int phase = 0; phase < 4; phase++) begin
      trial(phase, 0, 0);
      trials++;
      for (int kind = 1; kind <= 4; kind++)
        for (int delta = -3; delta <= 2; delta++) begin
          trial(phase, kind, delta);
          trials++;
        end
    end
    run_stream(40);

    check_line();
    $display("tb_link_tx_step: %0d aligning words, %0d at their exact reading, %0d on a skipped reading, %0d slips",
             trials, exact, skipped, slips);
    if (slips != 0) report($sformatf("%0d slips counted", slips));
    if (skipped == 0) report("no word time fell on a reading skipped by a 10 ns step");
    if (errors == 0) $display("PASS tb_link_tx_step");
    else             $fatal(1, "FAIL tb_link_tx_step: %0d errors", errors);
    $finish;
  end

endmodule
