// Self-checking testbench of the mapper against a model of its packets.
`timescale 1ns/1ps
module tb_mapper;
  import roe_pkg::*;

  int errors = 0;

  // CLOCKS AND RESETS
  logic clk_radio  = 0;
  logic clk_packet = 0;
  logic rst_radio  = 1;
  logic rst_packet = 1;

  bit   radio_clock_on = 0;

  always #4.0 if (radio_clock_on) clk_radio = ~clk_radio;
  always #5.0 clk_packet = ~clk_packet;

  // DUT
  logic [31:0] word;
  logic        word_valid = 0;
  logic [3:0]  word_index;
  logic [5:0]  bf_index;
  logic [15:0] hfn;
  logic [63:0] word_time;
  logic        locked = 0;
  logic [31:0] latency_ns = 32'd270_000;
  logic [7:0]  flow = 8'h35;
  logic [47:0] dst_mac = 48'h02_11_22_33_44_55;
  logic [47:0] src_mac = 48'h02_66_77_88_99_AA;
  logic        holdover = 0;
  logic        ev_overflow;
  logic        ev_fill_word;
  logic [63:0] out_data;
  logic [7:0]  out_keep;
  logic        out_last;
  logic        out_valid;
  logic        out_ready = 0;
  logic        ev_packet;
  logic        ev_ecc_corrected;
  logic        ev_ecc_uncorrected;

  mapper dut (.*);

  // TIME COUNTER
  logic [63:0] time_ns = 64'h0000_0012_3456_7000;

  always @(posedge clk_radio) time_ns <= time_ns + (($urandom_range(49) == 0) ? 64'd10 : 64'd8);

  // RADIO WORD SOURCE
  // Words come every 9 to 11 cycles at hyperframe position hf_position.
  int          hf_position = 700;
  logic [15:0] hf_number   = 16'h4A0;
  bit          source_on   = 0;
  int          jump_words  = 0;
  int          gap         = 0;

  function automatic logic [31:0] word_at(input logic [15:0] number, input int position);
    logic [31:0] value;
    value = 32'(position) * 32'h9E37_79B1 ^ {number, 16'h5A5A};
    return value ^ (value >> 13);
  endfunction

  always @(posedge clk_radio) begin
    word_valid <= 0;
    if (source_on && locked) begin
      if (gap == 0) begin
        hf_position = hf_position + jump_words;
        jump_words  = 0;
        if (hf_position >= 1024) begin
          hf_position -= 1024;
          hf_number++;
        end
        word_valid <= 1;
        word       <= word_at(hf_number, hf_position);
        word_index <= 4'(hf_position % 16);
        bf_index   <= 6'(hf_position / 16);
        hfn        <= hf_number;
        word_time  <= time_ns;
        hf_position++;
        gap = 8 + $urandom_range(2);
      end else begin
        gap--;
      end
    end
  end

  // PACKET MODEL
  typedef struct {
    logic [31:0] sequence_number;
    logic [63:0] presentation;
    logic [15:0] number;
    logic [7:0]  first_bf;
    logic [7:0]  flags;
    logic [7:0]  flow;
    logic [31:0] words [256];
    int          count;
    bit          victim;      // may be lost to a reset
  } packet_t;

  packet_t     expected [$];
  packet_t     building;
  bit          in_packet      = 0;
  logic [31:0] next_sequence  = 0;
  int          plant          = 0;
  int          dropped        = 0;
  int          starts         = 0;

  task automatic close_packet(input logic [7:0] flags);
    for (int w = building.count; w < 256; w++) building.words[w] = 32'h0;
    building.flags = building.flags | flags;
    expected.push_back(building);
    in_packet = 0;
  endtask

  // The model sees a word when the DUT can take it: radio side out of hold.
  always @(posedge clk_radio) begin
    if (dut.radio_hold) begin
      in_packet     = 0;
      next_sequence = 0;
    end else begin
      if (!locked) begin
        if (in_packet) close_packet(8'h05);
        next_sequence = 0;
      end
      if (word_valid && locked) begin
        int position;
        position = int'(bf_index) * 16 + int'(word_index);
        if (in_packet && position != (int'(building.first_bf) * 16 + building.count) % 1024) begin
          close_packet(8'h04);
        end else if (in_packet) begin
          building.words[building.count] = word;
          building.count++;
          if (building.count == 256) close_packet(8'h00);
        end else if (position % 256 == 0) begin
          building.sequence_number = next_sequence;
          building.presentation    = word_time + 64'(latency_ns) + ((plant == 1) ? 64'd2 : 64'd0);
          building.number          = hfn;
          building.first_bf        = 8'(bf_index);
          building.flags           = {6'd0, holdover, 1'b0};
          building.flow            = flow;
          building.words[0]        = word;
          building.count           = 1;
          building.victim          = 0;
          next_sequence++;
          starts++;
          in_packet = 1;
        end
      end
    end
  end

  // OUTPUT CHECKER
  logic [63:0] frame [FRAME_BEATS];
  int          beat          = 0;
  int          frames        = 0;
  bit          bad_pending   = 0;
  int          link_down_frames = 0;
  int          fill_frames      = 0;
  int          holdover_frames  = 0;
  int          first_frames     = 0;
  int          corrections   = 0;
  int          uncorrectable = 0;
  int          skip_beat     = -1;
  int          ready_percent = 80;
  int          gap_errors    = 0;
  int          cut_frames    = 0;
  int          fill_words    = 0;   // zero words ending the flagged frames

  // MAC ADDRESS HISTORY
  // A frame is issued ISSUE_DEPTH advance edges before its first beat
  // appears on out_data (issue, RAM, register, syndrome, decode, output),
  // and its header must carry the pair that the inputs held at the next
  // advance edge, which moves the first beat out of the issue stage.
  localparam int ISSUE_DEPTH = 5;

  logic [95:0] pair_history [ISSUE_DEPTH + 1];   // [0] at the last advance edge
  logic [95:0] pairs_applied [$];
  logic [95:0] issue_pair;
  bit          header_seen    = 0;
  bit          header_changed = 0;
  int          header_changes = 0;                // frames with a change between issue and beat 3

  initial pairs_applied.push_back({dst_mac, src_mac});

  function automatic bit pair_applied(input logic [95:0] pair);
    foreach (pairs_applied[n]) if (pairs_applied[n] == pair) return 1;
    return 0;
  endfunction

  always @(posedge clk_packet) begin
    if (rst_packet) begin
      header_seen = 0;
    end else begin
      if (out_valid && beat == 0 && !header_seen) begin
        issue_pair     = pair_history[ISSUE_DEPTH - 1];
        header_seen    = 1;
        header_changed = issue_pair != {dst_mac, src_mac};
      end
      if (out_valid && out_ready && beat == 3 && header_seen) begin
        header_changed |= issue_pair != {dst_mac, src_mac};
        if (header_changed) header_changes++;
      end
      if (out_valid && out_ready && out_last) header_seen = 0;
    end
    if (!out_valid || out_ready) begin
      for (int n = ISSUE_DEPTH; n > 0; n--) pair_history[n] = pair_history[n - 1];
      pair_history[0] = {dst_mac, src_mac};
    end
  end

  function automatic logic [7:0] frame_byte(input int n);
    return frame[n / 8][8 * (n % 8) +: 8];
  endfunction

  function automatic logic [63:0] field(input int first, input int size);
    logic [63:0] value = 0;
    for (int n = 0; n < size; n++) value = {value[55:0], frame_byte(first + n)};
    return value;
  endfunction

  task automatic check_frame();
    packet_t want;
    logic [31:0] got_sequence;
    logic [95:0] got_pair;
    bit found = 0;

    got_sequence = 32'(field(16, 4));
    while (expected.size() > 0 && !found) begin
      want = expected.pop_front();
      if (want.sequence_number == got_sequence) found = 1;
      else if (!want.victim) dropped++;
    end
    if (!found) begin
      $display("ERROR %0t frame with sequence %0d not expected", $time, got_sequence);
      errors++;
      return;
    end

    got_pair = {48'(field(0, 6)), 48'(field(6, 6))};
    if (!pair_applied(got_pair)) begin
      $display("ERROR %0t sequence %0d MAC addresses %h %h are no pair ever applied", $time, got_sequence,
               got_pair[95:48], got_pair[47:0]);
      errors++;
    end else if (got_pair != issue_pair) begin
      $display("ERROR %0t sequence %0d MAC addresses %h %h, the pair at its issue was %h %h", $time,
               got_sequence, got_pair[95:48], got_pair[47:0], issue_pair[95:48], issue_pair[47:0]);
      errors++;
    end
    if (field(12, 2) != 64'(ETHERTYPE) || frame_byte(14) != VERSION_TYPE || frame_byte(15) != want.flow) begin
      $display("ERROR %0t sequence %0d type or flow %h %h %h", $time, got_sequence,
               field(12, 2), frame_byte(14), frame_byte(15));
      errors++;
    end
    if (field(20, 8) != want.presentation) begin
      $display("ERROR %0t sequence %0d presentation time %0d expected %0d", $time, got_sequence,
               field(20, 8), want.presentation);
      errors++;
    end
    if (field(28, 2) != 64'(want.number) || frame_byte(30) != want.first_bf || frame_byte(31) != want.flags) begin
      $display("ERROR %0t sequence %0d hfn %h bf %0d flags %h expected %h %0d %h", $time, got_sequence,
               field(28, 2), frame_byte(30), frame_byte(31), want.number, want.first_bf, want.flags);
      errors++;
    end
    for (int w = 0; w < 256; w++) begin
      logic [31:0] got;
      got = frame[4 + w / 2][32 * (w % 2) +: 32];
      if (4 + w / 2 != skip_beat && got != want.words[w]) begin
        $display("ERROR %0t sequence %0d word %0d is %h expected %h", $time, got_sequence, w, got, want.words[w]);
        errors++;
        break;
      end
    end
    skip_beat = -1;
    frames++;
    if (want.flags[0]) link_down_frames++;
    if (want.flags[2]) fill_frames++;
    if (want.flags[0] || want.flags[2])
      for (int w = 255; w >= 0 && want.words[w] == '0; w--) fill_words++;
    if (want.flags[1]) holdover_frames++;
    if (want.sequence_number == 0) first_frames++;
  endtask

  always @(posedge clk_packet or posedge rst_packet) begin
    if (rst_packet) begin
      beat <= 0;
    end else begin
      if (ev_ecc_corrected) corrections++;
      if (ev_ecc_uncorrected) begin
        uncorrectable++;
        bad_pending = 1;
      end
      if (beat != 0 && !out_valid) begin
        if (gap_errors < 5) $display("ERROR %0t gap inside a frame at beat %0d", $time, beat);
        gap_errors++;
        errors++;
      end
      if (out_valid && out_ready) begin
        if (out_keep != 8'hFF) begin
          $display("ERROR %0t keep %h", $time, out_keep);
          errors++;
        end
        frame[beat] = out_data;
        if (bad_pending) begin
          skip_beat   = beat;
          bad_pending = 0;
        end
        if (out_last != (beat == FRAME_BEATS - 1)) begin
          $display("ERROR %0t last at beat %0d", $time, beat);
          errors++;
          beat <= 0;
        end else if (out_last) begin
          check_frame();
          beat <= 0;
        end else begin
          beat <= beat + 1;
        end
      end
      out_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // radio-domain event counted here
  // The first overflow of a stall that began with an empty buffer must come
  // at the fifth packet start, counting the one being collected then.
  int radio_overflows = 0;
  int stall_starts    = -1;
  int fill_counted    = 0;
  always @(posedge clk_radio) begin
    if (ev_fill_word) fill_counted++;
    if (ev_overflow) begin
      radio_overflows++;
      if (stall_starts >= 0) begin
        if (starts - stall_starts != 5) begin
          $display("ERROR %0t first overflow after %0d starts, buffer holds four packets", $time,
                   starts - stall_starts);
          errors++;
        end
        stall_starts = -1;
      end
    end
  end

  // HELPERS
  task automatic wait_radio(input int cycles);
    repeat (cycles) @(posedge clk_radio);
  endtask

  task automatic mark_victims();
    foreach (expected[n]) expected[n].victim = 1;
  endtask

  // Flip bits in a packet that is committed and not yet started.
  task automatic inject(input int bits, input int at_beat);
    logic [8:0] address;
    wait (dut.written != dut.issued && !dut.hold_packet);
    @(negedge clk_packet);
    address = {dut.issued[1:0], 7'(at_beat - 4)};
    dut.buffer.memory[address][5] = ~dut.buffer.memory[address][5];
    if (bits == 2) dut.buffer.memory[address][40] = ~dut.buffer.memory[address][40];
  endtask

  // FRAMES BEFORE THE RADIO SIDE HAS RUN
  int early_beats = 0;

  always @(posedge clk_packet) begin
    if (out_valid && !radio_clock_on) begin
      if (early_beats == 0) $display("ERROR %0t frame out while clk_radio has not yet run", $time);
      early_beats++;
      errors++;
    end
  end

  // STIMULUS
  int change_beats [8] = '{0, 1, 2, 3, 126, 127, 129, 131};

  initial begin
    void'($value$plusargs("plant=%d", plant));

    // POWER-UP WITH clk_radio STOPPED
    // Both resets are held from time zero, so no reset edge reaches the
    // radio side, whose hold and commit pointer keep the power-up values
    // placed here. The packet side is released first, as at the top level.
    #1;
    dut.radio_hold   = 1'b0;
    dut.written      = 3'd2;
    dut.written_gray = 3'b011;
    repeat (10) @(posedge clk_packet);
    @(negedge clk_packet) rst_packet = 0;
    repeat (2000) @(posedge clk_packet);
    radio_clock_on = 1;

    wait_radio(5);
    rst_radio  = 0;
    wait_radio(20);

    // NORMAL TRAFFIC
    source_on = 1;
    @(negedge clk_radio) locked = 1;
    wait_radio(10 * 256 * 6);
    holdover = 1;
    wait_radio(10 * 256 * 2);
    holdover = 0;

    // OVERFLOW
    wait (expected.size() == 0 && beat == 0 && in_packet);
    @(negedge clk_radio);
    ready_percent = 0;
    stall_starts  = starts - 1;
    wait_radio(10 * 256 * 7);
    ready_percent = 90;
    wait_radio(10 * 256 * 6);

    // ECC
    ready_percent = 0;
    wait_radio(10 * 256);
    inject(1, 30);
    ready_percent = 90;
    wait_radio(10 * 256 * 2);
    ready_percent = 0;
    wait_radio(10 * 256);
    inject(2, 77);
    ready_percent = 90;
    wait_radio(10 * 256 * 2);

    // LOSS OF LOCK MID PACKET
    wait (hf_position % 256 == 100);
    @(negedge clk_radio) locked = 0;
    wait_radio(3000);
    hf_position = (hf_position + 37) % 1024;
    @(negedge clk_radio) locked = 1;
    wait_radio(10 * 256 * 4);

    // WORD OUT OF POSITION
    wait (hf_position % 256 == 60);
    jump_words = 5;
    wait_radio(10 * 256 * 4);

    // CONFIGURATION CHANGE BETWEEN PACKETS
    wait (hf_position % 256 == 128);
    flow = 8'h36;
    wait_radio(10 * 256 * 3);

    // MAC ADDRESS CHANGES MID TRAFFIC
    // Two frames queue behind a stalled output, and a new pair is applied
    // while a chosen beat of the first is on the output. At beats 0 to 3
    // the change falls inside that frame's header, and at beats 127 to 131
    // between the second frame's issue and its first beat.
    for (int change = 0; change < 16; change++) begin
      ready_percent = 0;
      wait_radio(10 * 256 * 2);
      ready_percent = 70;
      wait (out_valid && beat == change_beats[change % 8]);
      @(negedge clk_packet);
      dst_mac = {16'h0200, $urandom};
      src_mac = {16'h0266, $urandom};
      pairs_applied.push_back({dst_mac, src_mac});
      ready_percent = 90;
      wait_radio(10 * 256);
    end

    // RADIO RESET MID TRAFFIC, WORDS IN THE FIRST CYCLE AFTER IT
    // The first reset comes with frames waiting behind a stalled output,
    // the second with the output running slowly.
    ready_percent = 0;
    wait_radio(10 * 256 * 2 + 1234);
    mark_victims();
    @(negedge clk_radio) rst_radio = 1;
    wait_radio(4);
    @(negedge clk_radio) rst_radio = 0;
    wait_radio(200);
    ready_percent = 30;
    wait_radio(10 * 256 * 2 + 1234);
    mark_victims();
    @(negedge clk_radio) rst_radio = 1;
    wait_radio(4);
    @(negedge clk_radio) rst_radio = 0;
    wait_radio(10 * 256 * 5);

    // PACKET RESET MID FRAME
    wait (beat == 60);
    mark_victims();
    @(negedge clk_packet) rst_packet = 1;
    repeat (3) @(posedge clk_packet);
    @(negedge clk_packet) rst_packet = 0;
    ready_percent = 100;
    wait_radio(10 * 256 * 5);

    // DRAIN
    wait (hf_position % 256 == 200);
    @(negedge clk_radio) locked = 0;
    ready_percent = 100;
    wait_radio(3000);

    if (expected.size() != 0) begin
      $display("ERROR %0d packets never left", expected.size());
      errors++;
    end
    if (dropped != radio_overflows) begin
      $display("ERROR %0d packets missing, %0d overflows counted", dropped, radio_overflows);
      errors++;
    end
    if (radio_overflows == 0) begin
      $display("ERROR overflow never happened");
      errors++;
    end
    if (corrections != 1 || uncorrectable != 1) begin
      $display("ERROR ECC events %0d corrected %0d uncorrectable, expected 1 and 1", corrections, uncorrectable);
      errors++;
    end
    if (link_down_frames < 2 || fill_frames < 3 || holdover_frames < 1 || first_frames < 5) begin
      $display("ERROR cases not reached: %0d link down, %0d filled, %0d holdover, %0d first frames",
               link_down_frames, fill_frames, holdover_frames, first_frames);
      errors++;
    end
    if (fill_counted != fill_words) begin
      $display("ERROR %0d fill words counted, the flagged frames end in %0d zero words", fill_counted, fill_words);
      errors++;
    end
    if (header_changes < 8) begin
      $display("ERROR only %0d MAC address changes fell between a frame's issue and its beat 3", header_changes);
      errors++;
    end
    if (frames < 30) begin
      $display("ERROR only %0d frames", frames);
      errors++;
    end
    $display("frames %0d overflows %0d corrected %0d uncorrectable %0d link down %0d filled %0d first %0d fill words %0d header changes %0d",
             frames, radio_overflows, corrections, uncorrectable, link_down_frames, fill_frames, first_frames,
             fill_words, header_changes);
    if (errors == 0) $display("PASS tb_mapper");
    else             $display("FAIL tb_mapper with %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_mapper timed out");
    $finish;
  end

endmodule
