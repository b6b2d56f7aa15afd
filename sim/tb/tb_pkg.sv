`timescale 1ns/1ps

package tb_pkg;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int LINKS = 8;
  localparam int PORTS = 4;
  localparam longint UI_PS = 2000;
  localparam longint WORD_PS = 80000;
  localparam int WORDS_PER_HF = 1024;
  localparam longint SPREAD_PS = 8000;   // latency bound and paired skew bound
  localparam int MAX_REPORTS = 10;       // messages printed per kind of error

  // ERROR REPORTING
  /* verilator lint_off SYNCASYNCNET */
  int error_count;                          // testbench count, not a flop
  /* verilator lint_on SYNCASYNCNET */
  int error_kinds[string];

  function automatic void tb_error(string kind, string message);
    error_count++;
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= MAX_REPORTS)
      $display("ERROR %0t ps [%s] %s", $time, kind, message);
    else if (error_kinds[kind] == MAX_REPORTS + 1)
      $display("ERROR [%s] further messages of this kind suppressed", kind);
  endfunction

  function automatic void tb_info(string message);
    $display("INFO  %0t ps %s", $time, message);
  endfunction

  // The package counts in picoseconds, because a package function sees time
  // only in its own unit.
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  bit config_loaded;

  // 8B/10B TABLES
  // Codes are written with bit a (first on the line) as the most significant bit.
  function automatic logic [11:0] table_5b6b(int x);
    // {code for RD-, code for RD+}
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

  function automatic logic [7:0] table_3b4b(int y);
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

  function automatic int ones(logic [9:0] code, int width);
    int count = 0;
    for (int b = 0; b < width; b++) count += int'(code[b]);
    return count;
  endfunction

  // rd is 0 for RD- and 1 for RD+, updated in place
  function automatic logic [9:0] encode_char(logic [7:0] data, bit k, ref bit rd);
    logic [5:0] six;
    logic [3:0] four;
    logic [11:0] pair6;
    logic [7:0] pair4;
    int x = int'(data[4:0]);
    int y = int'(data[7:5]);
    if (k) six = rd ? 6'b110000 : 6'b001111;
    else begin
      pair6 = table_5b6b(x);
      six = rd ? pair6[5:0] : pair6[11:6];
    end
    if (ones({4'b0, six}, 6) != 3) rd = !rd;
    if (k) four = rd ? 4'b1010 : 4'b0101;
    else if (y == 7 && ((!rd && (x == 17 || x == 18 || x == 20)) ||
                        (rd && (x == 11 || x == 13 || x == 14))))
      four = rd ? 4'b1000 : 4'b0111;
    else begin
      pair4 = table_3b4b(y);
      four = rd ? pair4[3:0] : pair4[7:4];
    end
    if (ones({6'b0, four}, 4) != 2) rd = !rd;
    return {six, four};
  endfunction

  // CRC-32 OF ETHERNET
  function automatic logic [31:0] crc32(ref byte unsigned frame[$], input int length);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) begin
      crc ^= 32'(frame[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // TESTBENCH STATE AND CHECKS
  // Lint cannot follow members used through a handle from other modules, and
  // link, port and field numbers are ints narrower in use, so unused and
  // undriven reports are off for the class.
  /* verilator lint_off DECLFILENAME */
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  class Bench;

    // CASE CONFIGURATION
    string case_dir;
    string config_value[string];
    typedef struct {
      longint time_ns;
      string  what;
      string  arg;
    } event_t;
    event_t events[$];

    function string case_path(string name);
      return {case_dir, "/", name};
    endfunction

    function bit has_key(string key);
      return config_value.exists(key);
    endfunction

    function longint key_int(string key, longint fallback);
      longint value;
      if (!config_value.exists(key)) return fallback;
      if ($sscanf(config_value[key], "%d", value) != 1) begin
        tb_error("config", $sformatf("%s is not a number: %s", key, config_value[key]));
        return fallback;
      end
      return value;
    endfunction

    function real key_real(string key, real fallback);
      real value;
      if (!config_value.exists(key)) return fallback;
      if ($sscanf(config_value[key], "%f", value) != 1) begin
        tb_error("config", $sformatf("%s is not a number: %s", key, config_value[key]));
        return fallback;
      end
      return value;
    endfunction

    function longint need_int(string key);
      if (!config_value.exists(key)) begin
        tb_error("config", $sformatf("config.txt has no %s", key));
        return 0;
      end
      return key_int(key, 0);
    endfunction

    function void read_config();
      int file;
      string line, key, value, arg;
      longint time_ns;
      int fields;
      file = $fopen(case_path("config.txt"), "r");
      if (file == 0) begin
        tb_error("config", {"cannot open ", case_path("config.txt")});
        return;
      end
      while ($fgets(line, file) > 0) begin
        key = ""; value = "";
        if ($sscanf(line, "%s", key) != 1) continue;
        if (key.len() == 0 || key[0] == "#") continue;
        if (key == "event") begin
          fields = $sscanf(line, "%s %d %s %s", key, time_ns, value, arg);
          if (fields != 4) begin
            tb_error("config", {"bad event line: ", line});
            continue;
          end
          events.push_back('{time_ns, value, arg});
        end else begin
          if ($sscanf(line, "%s %s", key, value) != 2) begin
            tb_error("config", {"bad line: ", line});
            continue;
          end
          config_value[key] = value;
        end
      end
      $fclose(file);
    endfunction

    // DECODE TABLE
    // decode_entry[code] = {valid for RD-, valid for RD+, k, data}
    logic [10:0] decode_entry[1024];

    function new();
      foreach (last_index[n]) last_index[n] = -1;
      foreach (watch_hit_ps[n]) watch_hit_ps[n] = 0;
      foreach (phase_step_ps[n]) phase_step_ps[n] = 0;
      foreach (flow_partner[f]) flow_partner[f] = -1;
    endfunction

    function void build_decoder();
      bit rd;
      logic [9:0] code;
      for (int c = 0; c < 1024; c++) decode_entry[c] = '0;
      for (int r = 0; r < 2; r++) begin
        for (int d = 0; d < 257; d++) begin
          rd = (r == 1);
          if (d == 256) code = encode_char(8'hBC, 1'b1, rd);
          else code = encode_char(8'(d), 1'b0, rd);
          decode_entry[code][7:0] = (d == 256) ? 8'hBC : 8'(d);
          decode_entry[code][8] = (d == 256);
          if (r == 0) decode_entry[code][10] = 1'b1;
          else decode_entry[code][9] = 1'b1;
        end
      end
    endfunction

    function bit decoder_self_test();
      bit rd;
      logic [9:0] minus, plus;
      rd = 0; minus = encode_char(8'hBC, 1'b1, rd);
      rd = 1; plus = encode_char(8'hBC, 1'b1, rd);
      if (minus != 10'b0011111010 || plus != 10'b1100000101) return 0;
      rd = 0; minus = encode_char(8'h00, 1'b0, rd);      // D0.0
      if (minus != 10'b1001110100) return 0;
      rd = 0; minus = encode_char(8'hF1, 1'b0, rd);      // D17.7 takes A7 at RD-
      if (minus != 10'b1000110111) return 0;
      return 1;
    endfunction

    // RADIO STREAMS
    // Each link's words with the time their first bit left the radio unit, and what
    // the far end must see for each word: 0 no packet carried it, 1 data, 2 idle,
    // 3 either.
    int unsigned ru_word[LINKS][$];
    longint      ru_time[LINKS][$];
    byte         ru_expect[LINKS][$];
    bit          ru_released[LINKS][$];
    int          ru_first_pos[LINKS];
    bit          signal_lost[LINKS];         // radio unit's line held low
    longint      phase_step_ps[LINKS];       // lane phase moved by a signal loss
    longint      latency_ps;

    function int ru_position(int link, int index);
      return (ru_first_pos[link] + index) % WORDS_PER_HF;
    endfunction

    function bit idle_valued(int unsigned value, logic [3:0] kmask);
      return (value == 0 && kmask == 0) || (value == 32'h000000BC && kmask == 4'b0001);
    endfunction

    function void load_link(int link);
      int file;
      string line;
      int unsigned value;
      file = $fopen(case_path($sformatf("link%0d_rx.hex", link)), "r");
      if (file == 0) begin
        tb_error("config", $sformatf("cannot open link%0d_rx.hex", link));
        return;
      end
      while ($fgets(line, file) > 0) begin
        if ($sscanf(line, "%h", value) != 1) continue;
        ru_word[link].push_back(value);
        ru_expect[link].push_back(0);
        ru_released[link].push_back(0);
        ru_fill[link].push_back(0);
      end
      $fclose(file);
      ru_first_pos[link] = int'(key_int($sformatf("link%0d_first_pos", link), 0));
      for (int i = 0; i < ru_word[link].size(); i++)
        if (ru_position(link, i) == 0 && ru_word[link][i][7:0] != 8'hBC)
          tb_error("config", $sformatf("link %0d word %0d is at position 0 without K28.5", link, i));
    endfunction

    // MODEL EXPECTATION PER PACKET
    // Status 1 data, 2 idle, 3 either (the model cannot settle it), and a
    // released word of an unsettled packet must still be exact.
    typedef struct {
      int unsigned seq_number;
      byte status;
    } expect_t;
    expect_t expect_list[LINKS][$];
    int expect_next[LINKS];
    int unlisted_packets[LINKS];

    function void load_expect(int link);
      int file;
      string line, status;
      int unsigned seq_number;
      file = $fopen(case_path($sformatf("link%0d_expect.txt", link)), "r");
      if (file == 0) begin
        tb_error("config", $sformatf("cannot open link%0d_expect.txt", link));
        return;
      end
      while ($fgets(line, file) > 0) begin
        if ($sscanf(line, "%d %s", seq_number, status) != 2) continue;
        if (status != "data" && status != "idle" && status != "any")
          tb_error("config", $sformatf("link%0d_expect.txt has status %s", link, status));
        expect_list[link].push_back('{seq_number, status == "data" ? 8'd1 : status == "idle" ? 8'd2 : 8'd3});
      end
      $fclose(file);
    endfunction

    // The list falls into epochs at every drop to a lower sequence number,
    // and the packets seen start a new epoch the same way. A packet is looked
    // up only in its own epoch, because a number missing there would
    // otherwise match the next epoch and leave the rest of the flow unlisted.
    int design_epoch[LINKS];
    bit seq_seen[LINKS];
    int unsigned last_seq[LINKS];

    function int epoch_start(int link, int epoch);
      int found = 0;
      if (epoch == 0) return 0;
      for (int j = 1; j < expect_list[link].size(); j++)
        if (expect_list[link][j].seq_number <= expect_list[link][j - 1].seq_number) begin
          found++;
          if (found == epoch) return j;
        end
      return expect_list[link].size();
    endfunction

    function int expect_status(int link, int unsigned seq_number);
      if (seq_seen[link] && seq_number <= last_seq[link]) begin
        design_epoch[link]++;
        expect_next[link] = epoch_start(link, design_epoch[link]);
        tb_info($sformatf("link %0d restarts at sequence %0d after %0d, epoch %0d of the flow", link, seq_number,
                          last_seq[link], design_epoch[link]));
      end
      seq_seen[link] = 1;
      last_seq[link] = seq_number;
      for (int j = expect_next[link]; j < epoch_start(link, design_epoch[link] + 1); j++)
        if (expect_list[link][j].seq_number == seq_number) begin
          expect_next[link] = j + 1;
          return int'(expect_list[link][j].status);
        end
      unlisted_packets[link]++;
      return 3;
    endfunction

    // PACKETS SEEN LEAVING THE MAPPER
    localparam int NO_INDEX = -1000000000;
    int link_of_flow[256];
    int flow_partner[256];                  // other link a swapped flow may still come from
    int packets_tapped[LINKS];
    int     tapped_start[LINKS][$];         // radio word index of each packet seen
    longint tapped_ps[LINKS][$];
    int packets_bad[LINKS];
    longint stamp_offset_min[LINKS], stamp_offset_max[LINKS];
    int     stamps_seen[LINKS];
    longint stamp_first_offset[LINKS], stamp_first_ps[LINKS];     // radio unit's time of the first word
    longint stamp_last_offset[LINKS], stamp_last_ps[LINKS];

    function int hyperframe_index(int link, int unsigned hfn);
      // word index of the sync word of hyperframe hfn
      int first = (WORDS_PER_HF - ru_first_pos[link]) % WORDS_PER_HF;
      logic [15:0] first_hfn;
      logic [15:0] delta;
      if (first >= ru_word[link].size()) return NO_INDEX;
      first_hfn = {ru_word[link][first][23:16], ru_word[link][first][15:8]};
      delta = 16'(hfn) - first_hfn;
      return first + int'($signed(delta)) * WORDS_PER_HF;
    endfunction

    function bit payload_matches(int link, int unsigned hfn, int unsigned first_bf, ref byte unsigned frame[$]);
      int start = hyperframe_index(link, hfn);
      if (start == NO_INDEX) return 0;
      start += int'(first_bf) * 16;
      if (start < 0 || start + 256 > ru_word[link].size()) return 0;
      for (int w = 0; w < 256; w++)
        if ({frame[35 + 4 * w], frame[34 + 4 * w], frame[33 + 4 * w], frame[32 + 4 * w]} != ru_word[link][start + w])
          return 0;
      return 1;
    endfunction

    // A packet cut at the near end (flags bit 0 link down or bit 2 fill)
    // ends in zero words. From the last non-zero word on they are fill,
    // which the mapper counts and the far end must release as idle and
    // count again. Any other zero word is checked as data. Returns the
    // number of words carried.
    int     packets_cut[LINKS];
    int     fill_words[LINKS];              // fill words of the packets tapped
    int     fill_released[LINKS];           // fill words seen idle at the far end
    bit     ru_fill[LINKS][$];
    longint cut_ps[LINKS][$];               // radio unit's time of each cut packet's first fill word
    int     cut_fill[LINKS][$];
    longint fill_seen_ps[LINKS][$];         // far-end pin time of each fill word

    function int carried_words(int link, int start, int unsigned flags, ref byte unsigned frame[$]);
      int data_end = 0;
      if (flags[0] == 0 && flags[2] == 0) return 256;
      for (int w = 0; w < 256; w++)
        if ({frame[35 + 4 * w], frame[34 + 4 * w], frame[33 + 4 * w], frame[32 + 4 * w]} != 0) data_end = w + 1;
      packets_cut[link]++;
      fill_words[link] += 256 - data_end;
      cut_ps[link].push_back(ru_time[link][start + data_end]);
      cut_fill[link].push_back(256 - data_end);
      for (int w = data_end; w < 256; w++) ru_fill[link][start + w] = 1;
      tb_info($sformatf("link %0d packet from radio word %0d cut at the near end (flags %02h), %0d words carried",
                        link, start, flags, data_end));
      return data_end;
    endfunction

    // Called by a PHY model for every radio frame that leaves the box.
    bit closed;                             // set at the end of the run

    function void tap_packet(int port, ref byte unsigned frame[$]);
      int unsigned flow, seq_number, hfn, first_bf, flags;
      longint unsigned stamp;
      int link, start, status, cut;
      int unsigned word;
      longint offset;
      if (closed) return;
      flow = 32'(frame[15]);
      seq_number = {frame[16], frame[17], frame[18], frame[19]};
      stamp = 0;
      for (int b = 20; b < 28; b++) stamp = {stamp[55:0], frame[b]};
      hfn = 32'({frame[28], frame[29]});
      first_bf = 32'(frame[30]);
      flags = 32'(frame[31]);
      link = link_of_flow[flow];
      if (link >= 0 && flow_partner[flow] >= 0 && !payload_matches(link, hfn, first_bf, frame) &&
          payload_matches(flow_partner[flow], hfn, first_bf, frame))
        link = flow_partner[flow];
      if (link < 0) begin
        tb_error("packet", $sformatf("port %0d sent flow %0d, which no link owns", port, flow));
        return;
      end
      if (link / 2 != port)
        tb_error("packet", $sformatf("flow %0d of link %0d left on port %0d", flow, link, port));
      packets_tapped[link]++;
      if (first_bf % 16 != 0) begin
        tb_error("packet", $sformatf("link %0d sequence %0d first basic frame %0d", link, seq_number, first_bf));
        return;
      end
      start = hyperframe_index(link, hfn);
      if (start != NO_INDEX) start += int'(first_bf) * 16;
      if (start < 0 || start + 256 > ru_word[link].size()) begin
        tb_error("packet", $sformatf("link %0d sequence %0d names hyperframe %0d basic frame %0d, outside the radio stream",
                                     link, seq_number, hfn, first_bf));
        packets_bad[link]++;
        return;
      end
      cut = carried_words(link, start, flags, frame);
      for (int w = 0; w < cut; w++) begin
        word = {frame[35 + 4 * w], frame[34 + 4 * w], frame[33 + 4 * w], frame[32 + 4 * w]};
        if (word != ru_word[link][start + w]) begin
          tb_error("packet", $sformatf("link %0d sequence %0d payload word %0d is %08h, radio unit sent %08h (flags %02h)",
                                       link, seq_number, w, word, ru_word[link][start + w], flags));
          packets_bad[link]++;
          return;
        end
      end
      status = expect_status(link, seq_number);
      tapped_start[link].push_back(start);
      tapped_ps[link].push_back(now_ps());
      for (int w = 0; w < 256; w++) ru_expect[link][start + w] = w < cut ? byte'(status) : 8'd2;
      offset = longint'(stamp) * 1000 - latency_ps - ru_time[link][start];
      if (packets_tapped[link] == 1 || offset < stamp_offset_min[link]) stamp_offset_min[link] = offset;
      if (packets_tapped[link] == 1 || offset > stamp_offset_max[link]) stamp_offset_max[link] = offset;
      if (stamps_seen[link] == 0) begin
        stamp_first_offset[link] = offset;
        stamp_first_ps[link] = ru_time[link][start];
      end
      stamp_last_offset[link] = offset;
      stamp_last_ps[link] = ru_time[link][start];
      stamps_seen[link]++;
    endfunction

    // RELEASED WORD CHECK
    bit     k_known[LINKS];
    longint k_ps[LINKS];
    longint k_limit_ps = 8000;             // K beyond the latency bound is a latency error
    longint k_search_ps = 2560000;
    longint latency_min[LINKS], latency_max[LINKS], latency_last[LINKS];
    int     last_index[LINKS];
    int     data_checked[LINKS], idle_checked[LINKS], idle_expected[LINKS];
    int     unchecked_before_k[LINKS];
    longint first_data_ps[LINKS];
    int     realign_allowed[LINKS];
    int     realigns[LINKS];
    int     words_seen[LINKS];
    int     mismatches[LINKS];
    int     restart_fill[LINKS];
    longint first_mismatch_ps[LINKS], last_mismatch_ps[LINKS];
    longint watch_from_ps[LINKS];           // first released data word sent by the radio unit from then on
    longint watch_hit_ps[LINKS];

    typedef struct {
      int unsigned value;
      logic [3:0] kmask;
      bit valid;
      bit gap;
      longint time_ps;
    } word_t;
    word_t held[LINKS][$];

    function int nearest_index(int link, longint source_ps);
      int index;
      int best;
      longint distance, best_distance;
      if (ru_time[link].size() == 0) return -1;
      index = int'((source_ps - ru_time[link][0]) / WORD_PS);
      best = -1;
      for (int j = index - 1; j <= index + 1; j++) begin
        if (j < 0 || j >= ru_time[link].size()) continue;
        distance = source_ps - ru_time[link][j];
        if (distance < 0) distance = -distance;
        if (best < 0 || distance < best_distance) begin
          best = j;
          best_distance = distance;
        end
      end
      if (best >= 0 && best_distance > WORD_PS / 2) return -1;
      return best;
    endfunction

    function logic [3:0] expected_kmask(int link, int index);
      return ru_position(link, index) == 0 ? 4'b0001 : 4'b0000;
    endfunction

    // Try to fix the design's offset K from a held data word. Returns 1 when done.
    function bit find_offset(int link, word_t word);
      int candidates = 0;
      int found = -1;
      int centre, span;
      centre = nearest_index(link, word.time_ps - latency_ps);
      span = int'(k_search_ps / WORD_PS) + 1;
      if (centre < 0) centre = int'((word.time_ps - latency_ps - (ru_time[link].size() > 0 ? ru_time[link][0] : 0)) / WORD_PS);
      for (int j = centre - span; j <= centre + span; j++) begin
        if (j < 0 || j >= ru_time[link].size()) continue;
        if (ru_word[link][j] == word.value && expected_kmask(link, j) == word.kmask) begin
          candidates++;
          found = j;
        end
      end
      if (candidates != 1) return 0;
      k_ps[link] = word.time_ps - latency_ps - ru_time[link][found];
      k_known[link] = 1;
      tb_info($sformatf("link %0d first data word %08h at %0d ps is radio word %0d sent at %0d ps, K = %0d ps",
                        link, word.value, word.time_ps, found, ru_time[link][found], k_ps[link]));
      if (k_ps[link] > k_limit_ps || k_ps[link] < -k_limit_ps)
        tb_error("fixed_offset", $sformatf("link %0d fixed offset K = %0d ps is beyond +-%0d ps, so the latency is not what latency_ns sets",
                                     link, k_ps[link], k_limit_ps));
      return 1;
    endfunction

    function void check_known(int link, word_t word);
      int index;
      longint latency;
      int partner = link ^ 1;
      byte wanted;
      string where;
      index = nearest_index(link, word.time_ps - latency_ps - k_ps[link]);
      where = $sformatf("link %0d word at %0d ps", link, word.time_ps);
      if (!word.valid) begin
        if (lane_down(link, word.time_ps)) begin
          down_words[link]++;
          if (index >= 0 && ru_expect[link][index] == 1)
            tb_error("due_down", $sformatf("%s is held low, radio word %0d is due as data", where, index));
        end else if (index >= 0 && ru_expect[link][index] == 1)
          tb_error("code", $sformatf("%s has a code error where radio word %0d is due", where, index));
        else if (!word.gap)
          tb_error("code", $sformatf("%s has a code error inside a steady framing", where));
        else
          restart_fill[link]++;
        return;
      end
      if (index >= 0 && mgmt_word[link].exists(index)) begin
        check_mgmt_word(link, index, word, where);
        return;
      end
      if (idle_valued(word.value, word.kmask)) begin
        if (index >= 0 && ru_fill[link][index]) begin
          fill_released[link]++;
          fill_seen_ps[link].push_back(word.time_ps);
        end
        if (index >= 0 && ru_expect[link][index] == 1 && !idle_valued(ru_word[link][index], expected_kmask(link, index)))
          tb_error(lane_down(link, word.time_ps) ? "due_down" : $sformatf("missing%0d", link), $sformatf("%s is idle, radio word %0d (%08h) was due", where, index, ru_word[link][index]));
        else if (index >= 0 && ru_expect[link][index] == 2) idle_expected[link]++;
        idle_checked[link]++;
        return;
      end
      if (index < 0) begin
        tb_error("extra", $sformatf("%s is data %08h outside the radio stream", where, word.value));
        return;
      end
      // A serializer restart cuts the filler word before it, so a word next to
      // a framing change is checked only where a packet carried it.
      if (word.gap && ru_expect[link][index] == 0) begin
        restart_fill[link]++;
        return;
      end
      latency = word.time_ps - ru_time[link][index] - latency_ps;
      if (word.value != ru_word[link][index] || word.kmask != expected_kmask(link, index)) begin
        string near = "";
        for (int j = index - 8; j <= index + 8; j++)
          if (j >= 0 && j < ru_word[link].size() && j != index && ru_word[link][j] == word.value)
            near = $sformatf(", value matches radio word %0d (latency off by %0d ps)", j, ru_time[link][index] - ru_time[link][j]);
        if (mismatches[link] == 0) first_mismatch_ps[link] = word.time_ps;
        last_mismatch_ps[link] = word.time_ps;
        mismatches[link]++;
        tb_error($sformatf("mismatch%0d", link), $sformatf("%s is %08h k%b, radio word %0d was %08h k%b%s",
                                       where, word.value, word.kmask, index, ru_word[link][index],
                                       expected_kmask(link, index), near));
        return;
      end
      wanted = ru_expect[link][index];
      if (wanted == 2)
        tb_error("expect", $sformatf("%s carries radio word %0d, which the model expects as idle", where, index));
      else if (wanted == 0)
        tb_error("expect", $sformatf("%s carries radio word %0d, which no packet carried", where, index));
      if (index <= last_index[link])
        tb_error("order", $sformatf("%s carries radio word %0d after word %0d", where, index, last_index[link]));
      last_index[link] = index;
      if (ru_released[link][index])
        tb_error("order", $sformatf("%s repeats radio word %0d", where, index));
      ru_released[link][index] = 1;
      if (data_checked[link] == 0) begin
        latency_min[link] = latency;
        latency_max[link] = latency;
        first_data_ps[link] = word.time_ps;
      end
      if (latency < latency_min[link]) latency_min[link] = latency;
      if (latency > latency_max[link]) latency_max[link] = latency;
      if (latency_max[link] - latency_min[link] > SPREAD_PS)
        tb_error("latency", $sformatf("%s latency %0d ps over latency_ns, spread now %0d to %0d ps",
                                      where, latency, latency_min[link], latency_max[link]));
      if (data_checked[partner] > 0 &&
          (latency - latency_last[partner] > SPREAD_PS || latency_last[partner] - latency > SPREAD_PS))
        tb_error("skew", $sformatf("%s latency %0d ps, paired link %0d at %0d ps", where, latency, partner,
                                   latency_last[partner]));
      latency_last[link] = latency;
      data_checked[link]++;
      if (watch_hit_ps[link] < 0 && ru_time[link][index] >= watch_from_ps[link]) watch_hit_ps[link] = word.time_ps;
    endfunction

    // MANAGEMENT WORDS SENT BY THE HOST
    // A management send replaces the radio word at each of these stream
    // indices, in idle fill too, so the far end must see the host's word there.
    int unsigned mgmt_word[LINKS][int];
    int          mgmt_seen[LINKS];

    function void check_mgmt_word(int link, int index, word_t word, string where);
      if (word.value != mgmt_word[link][index] || word.kmask != 0) begin
        tb_error("mgmt_far", $sformatf("%s is %08h k%b, host management word %08h was due in place of radio word %0d (%08h)",
                                   where, word.value, word.kmask, mgmt_word[link][index], index, ru_word[link][index]));
        return;
      end
      mgmt_seen[link]++;
      ru_released[link][index] = 1;
      last_index[link] = index;
    endfunction

    // HOST FRAMES
    // Frames that HOST_TX has started, in order per port. Returns 1 for the
    // frame due next on the port, 2 for a frame that is neither due nor a
    // radio frame, and 0 for a radio frame.
    typedef byte unsigned frame_bytes_t[$];
    frame_bytes_t host_due[PORTS][$];
    int           host_out[PORTS];

    function int tap_host_frame(int port, ref byte unsigned frame[$]);
      bit same = host_due[port].size() > 0 && host_due[port][0].size() == frame.size();
      if (same) foreach (frame[b]) if (frame[b] != host_due[port][0][b]) same = 0;
      if (same) begin
        void'(host_due[port].pop_front());
        host_out[port]++;
        tb_info($sformatf("port %0d sent host frame of %0d bytes", port, frame.size()));
        return 1;
      end
      if (frame.size() >= 15 && {frame[12], frame[13]} == 16'h88B5 && frame[14] == 8'h10) return 0;
      tb_error("host_phy", $sformatf("port %0d sent a frame of %0d bytes (EtherType %02h%02h) that was not due",
                                    port, frame.size(), frame[12], frame[13]));
      return 2;
    endfunction

    // Entry point of the far-end receivers, in time order per lane.
    function void check_word(int link, int unsigned value, logic [3:0] kmask, bit valid, bit gap,
                                       longint time_ps);
      word_t word = '{value, kmask, valid, gap, time_ps};
      if (closed) return;
      words_seen[link]++;
      if (k_known[link]) begin
        check_known(link, word);
        return;
      end
      if (!valid || idle_valued(value, kmask)) begin
        if (held[link].size() == 0) begin
          unchecked_before_k[link]++;
          return;
        end
      end
      held[link].push_back(word);
      if (valid && !idle_valued(value, kmask) && find_offset(link, word)) begin
        while (held[link].size() > 0) check_known(link, held[link].pop_front());
      end else if (held[link].size() > 64) begin
        tb_error($sformatf("offset%0d", link), $sformatf("link %0d: no radio word within +-%0d ps of latency_ns matches the first released data",
                                     link, k_search_ps));
        word = held[link][0];
        tb_error($sformatf("offset%0d", link), $sformatf("link %0d first data word %08h k%b at %0d ps", link, word.value, word.kmask,
                                     word.time_ps));
        held[link].delete();
        unchecked_before_k[link] += 65;
      end
    endfunction

    // LANE HELD LOW
    // A radio reset, a whole relink and a transmit relink hold the lane low,
    // then send idle hyperframes. A window opens at the event that starts
    // the hold and closes at the first new far-end framing after every hold
    // has ended, or one hold-off allowance later if no comma comes. A word
    // still on the line when the window opens belongs to it.
    typedef enum int {HOLD_RADIO, HOLD_RELINK, HOLD_RELINK_TX} hold_t;
    localparam longint NEVER_PS = 64'h7FFF_FFFF_FFFF_FFFF;
    localparam longint HOLD_OFF_PS = 2 * WORDS_PER_HF * WORD_PS + 1000000;

    bit [2:0] hold_causes[LINKS];
    longint   down_from[LINKS][$];
    longint   down_to[LINKS][$];
    longint   hold_end_ps[LINKS];
    bit       hold_ending[LINKS];              // holds over, waiting for the new framing
    int       down_words[LINKS];

    function void lane_hold(int link, hold_t cause, bit on, longint time_ps);
      if (on) begin
        if (hold_causes[link] == 0 && !hold_ending[link]) begin
          down_from[link].push_back(time_ps);
          down_to[link].push_back(NEVER_PS);
        end
        hold_causes[link][cause] = 1'b1;
        hold_ending[link] = 0;
        down_to[link][down_to[link].size() - 1] = NEVER_PS;
      end else if (hold_causes[link][cause]) begin
        hold_causes[link][cause] = 1'b0;
        if (hold_causes[link] == 0) begin
          hold_end_ps[link] = time_ps;
          hold_ending[link] = 1;
          down_to[link][down_to[link].size() - 1] = time_ps + HOLD_OFF_PS;
        end
      end
    endfunction

    function bit lane_down(int link, longint time_ps);
      foreach (down_from[link][j])
        if (time_ps + WORD_PS > down_from[link][j] && time_ps < down_to[link][j]) return 1;
      return 0;
    endfunction

    // A far-end framing change is allowed before the first data and after an
    // event that restarts the link's release.
    function void note_realign(int link, longint time_ps);
      if (hold_ending[link] && time_ps >= hold_end_ps[link] && time_ps < down_to[link][down_to[link].size() - 1]) begin
        down_to[link][down_to[link].size() - 1] = time_ps;
        hold_ending[link] = 0;
        tb_info($sformatf("link %0d lane down from %0d to %0d ps", link, down_from[link][down_from[link].size() - 1], time_ps));
      end
      realigns[link]++;
      if (data_checked[link] > 0 || held[link].size() > 0) begin
        if (realign_allowed[link] > 0) realign_allowed[link]--;
        else tb_error("framing", $sformatf("link %0d far-end framing moved at %0d ps with no reset or relink", link, time_ps));
      end
    endfunction

    // WORD CUT BY A LANE HOLD
    // A hold can stop the line inside the last character of a word, which
    // may still decode. The word belongs to the packet that the hold cuts and
    // is as undetermined as the rest of it, so one such word per hold is
    // excused where the model leaves the packet open and the first three
    // characters are exact.
    int cut_excused[LINKS];
    bit cut_in_hold[LINKS][int];            // holds whose cut word was excused

    function int hold_of(int link, longint time_ps);
      foreach (down_from[link][j])
        if (time_ps + WORD_PS > down_from[link][j] && time_ps < down_to[link][j]) return j;
      return -1;
    endfunction

    function void check_cut_word(int link, int unsigned value, logic [3:0] kmask, bit gap, longint time_ps);
      int index, hold;
      logic [3:0] due_kmask;
      if (closed || !k_known[link]) begin
        check_word(link, value, kmask, 1'b1, gap, time_ps);
        return;
      end
      index = nearest_index(link, time_ps - latency_ps - k_ps[link]);
      hold = hold_of(link, time_ps);
      if (index >= 0) due_kmask = expected_kmask(link, index);
      if (hold < 0 || index < 0 || ru_expect[link][index] != 3 ||
          (value == ru_word[link][index] && kmask == due_kmask) ||
          value[23:0] != ru_word[link][index][23:0] || kmask[2:0] != due_kmask[2:0]) begin
        check_word(link, value, kmask, 1'b1, gap, time_ps);
        return;
      end
      words_seen[link]++;
      if (cut_in_hold[link].exists(hold)) begin
        tb_error("cut", $sformatf("link %0d word at %0d ps is %08h, radio word %0d was %08h, a second cut word in the hold from %0d ps",
                                  link, time_ps, value, index, ru_word[link][index], down_from[link][hold]));
        return;
      end
      cut_in_hold[link][hold] = 1;
      cut_excused[link]++;
      tb_info($sformatf("link %0d far end word at %0d ps is %08h, radio word %0d was %08h, cut by the lane hold from %0d ps",
                        link, time_ps, value, index, ru_word[link][index], down_from[link][hold]));
    endfunction

    // END OF RUN
    function void final_link_checks(longint end_ps);
      int total = 0;
      int cut_total = 0;
      for (int n = 0; n < LINKS; n++) begin
        int due = 0, missed = 0, missed_down = 0;
        longint due_ps;
        if (!k_known[n]) begin
          tb_error("coverage", $sformatf("link %0d: no released data word was found", n));
          continue;
        end
        for (int i = 0; i < ru_word[n].size(); i++) begin
          if (ru_expect[n][i] != 1) continue;
          due_ps = ru_time[n][i] + latency_ps + k_ps[n] + WORD_PS + SPREAD_PS;
          if (due_ps > end_ps || ru_time[n][i] + latency_ps + k_ps[n] < first_data_ps[n]) continue;
          due++;
          if (!ru_released[n][i] && !idle_valued(ru_word[n][i], expected_kmask(n, i))) begin
            missed++;
            if (lane_down(n, due_ps - WORD_PS - SPREAD_PS)) missed_down++;
            if (missed <= 3)
              tb_error(lane_down(n, due_ps - WORD_PS - SPREAD_PS) ? "due_down" : "missing",
                       $sformatf("link %0d radio word %0d (%08h) due at %0d ps was never released",
                                 n, i, ru_word[n][i], due_ps - SPREAD_PS));
          end
        end
        if (missed > 0) tb_error("missing", $sformatf("link %0d: %0d of %0d due data words never released, %0d of them while the lane was held low",
                                                      n, missed, due, missed_down));
        tb_info($sformatf("link %0d: %0d data and %0d idle words checked (%0d idle as expected), K %0d ps, latency spread %0d..%0d ps, %0d packets tapped, %0d framing changes (%0d cut words), %0d words held low, stamp offset %0d..%0d ps",
                          n, data_checked[n], idle_checked[n], idle_expected[n], k_ps[n], latency_min[n],
                          latency_max[n], packets_tapped[n], realigns[n], restart_fill[n], down_words[n],
                          stamp_offset_min[n], stamp_offset_max[n]));
        if (mismatches[n] > 0)
          tb_info($sformatf("link %0d: %0d words mismatched between %0d and %0d ps", n, mismatches[n],
                            first_mismatch_ps[n], last_mismatch_ps[n]));
        if (unlisted_packets[n] > 0)
          tb_info($sformatf("link %0d: %0d packets not listed in link%0d_expect.txt were taken as unsettled", n,
                            unlisted_packets[n], n));
        if (data_checked[n] == 0) tb_error("coverage", $sformatf("link %0d: no data word was checked", n));
        total += data_checked[n];
      end
      if (total == 0) tb_error("coverage", "the run checked no words");

      foreach (cut_excused[n]) cut_total += cut_excused[n];
      tb_info($sformatf("far end words cut by a lane hold and excused: %0d", cut_total));
    endfunction

  endclass
  /* verilator lint_on UNDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on DECLFILENAME */

  Bench bench;

endpackage
