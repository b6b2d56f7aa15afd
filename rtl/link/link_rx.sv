// Lane receiver: delay training, character and word alignment, decode and word separation.
module link_rx
  import line_code_pkg::*;
#(
  parameter int TRAIN_DWELL_CYCLES   = 512,     // 4.1 us a tap, 0.54 ms a sweep
  parameter int COMMA_TIMEOUT_CYCLES = 10752,   // one hyperframe and 5 %
  parameter int DEFAULT_TAP          = 0,       // DELAYF tap after LOADN
  parameter int RETRY_TAPS           = 40,      // half a UI
  parameter int TAP_PS               = 25,
  parameter int MIN_EYE_TAPS         = 8,
  parameter int RETRAIN_WINDOW_CYCLES = 1024,
  parameter int RETRAIN_ERRORS       = 16,
  parameter int LOCK_MISSES          = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  rx_bits,
  input  logic [63:0] time_ns,
  input  logic        relink,

  output logic        delay_load_n,
  output logic        delay_move,
  output logic        delay_direction,
  input  logic        delay_limit,

  output logic [31:0] word,
  output logic        word_valid,
  output logic [3:0]  word_index,
  output logic [5:0]  bf_index,
  output logic [15:0] hfn,
  output logic [63:0] word_time,
  output logic        locked,
  output logic [6:0]  tap,

  output logic        ev_code_error,
  output logic        ev_disp_error,
  output logic        ev_retrain
);

  // A bit in nibble position k of rx_bits in the cycle whose time_ns reads T
  // was sampled at the pin at T - 32 + 2k: IDDRX2F gathers the nibble over
  // one cycle and presents it on the next edge, and lane_io adds three
  // stages that match the right bank's FIFO. Training leaves the sample
  // about half a UI into its bit, and the tap residue below one UI adds up
  // to another UI, so one more UI is taken off to centre the stamp error
  // on zero.
  localparam int RX_OFFSET_NS = -34;

  localparam int TAPS          = 128;
  localparam int SETTLE_CYCLES = 16;
  localparam int UI_PS         = 2000;
  localparam int UI_TAPS       = (UI_PS + TAP_PS / 2) / TAP_PS;
  localparam int TAP_UI_1      = (UI_PS + TAP_PS - 1) / TAP_PS;
  localparam int TAP_UI_2      = (2 * UI_PS + TAP_PS - 1) / TAP_PS;
  localparam int RETRY_TAP     = (DEFAULT_TAP + RETRY_TAPS < TAPS) ? DEFAULT_TAP + RETRY_TAPS
                                                                   : DEFAULT_TAP - RETRY_TAPS;
  localparam int TIMER_BITS    = $clog2(TRAIN_DWELL_CYCLES > COMMA_TIMEOUT_CYCLES ?
                                        TRAIN_DWELL_CYCLES + 1 : COMMA_TIMEOUT_CYCLES + 1);

  typedef enum logic [3:0] {
    S_LOAD,          // DELAYF back to its default tap
    S_SEARCH_SETTLE,
    S_SEARCH,        // comma sets the character boundary
    S_QUALIFY,       // clean characters after it
    S_GRADE_SETTLE,
    S_DWELL,         // count errors at three boundaries
    S_SCORE,
    S_NEXT,
    S_NEIGHBOUR,     // centres of a cut-off run settle
    S_CHOOSE,
    S_CENTER,
    S_ALIGN,         // comma at the chosen tap sets word and hyperframe
    S_LOCKED
  } state_t;

  state_t state;

  // INPUT AND GEARBOX
  // sr holds the last 16 bits, the newest nibble in bits 15:12, and
  // sr_last is sr a cycle later, which is where characters are taken. A bit
  // at index i of sr_last reached rx_bits 6 - i/4 cycles ago.
  logic [3:0]  bits_in;
  logic [15:0] sr;
  logic [15:0] sr_last;
  logic [7:0]  time_history [1:6];  // low byte of time_ns one to six cycles back

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bits_in <= '0;
      sr      <= '0;
      sr_last <= '0;
      for (int i = 1; i <= 6; i++) time_history[i] <= '0;
    end else begin
      bits_in <= rx_bits;
      sr      <= {bits_in, sr[15:4]};
      sr_last <= sr;
      time_history[1] <= time_ns[7:0];
      for (int i = 2; i <= 6; i++) time_history[i] <= time_history[i-1];
    end
  end

  // COMMA SEARCH
  // Windows starting at 3 to 6 end in the newest nibble, so every bit
  // offset is tried once. The result is registered to line up with sr_last.
  logic       comma_found;
  logic [2:0] comma_start;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      comma_found <= 1'b0;
      comma_start <= 3'd3;
    end else begin
      comma_found <= 1'b0;
      comma_start <= 3'd3;
      for (int s = 6; s >= 3; s--) begin
        if (sr[s +: 10] == K28_5_NEGATIVE || sr[s +: 10] == K28_5_POSITIVE) begin
          comma_found <= 1'b1;
          comma_start <= 3'(s);
        end
      end
    end
  end

  // CHARACTER EXTRACTION
  // Outside the search the next character starts at next_start. One is taken
  // when it starts at 5 or below, which keeps the neighbours one bit either
  // side inside sr.
  logic        searching;          // state is S_SEARCH or S_ALIGN, kept by the training
  logic        take;
  logic        take_comma;
  logic [3:0]  next_start;
  logic [2:0]  start;
  logic [17:0] sr_padded;
  logic [11:0] comma_window;       // the character at comma_start and a bit either side
  logic [11:0] next_window;        // and at next_start
  logic [11:0] window;
  logic [1:0]  char_count;
  logic [9:0]  word_count;

  assign take_comma = searching && comma_found;
  assign take       = take_comma || (!searching && next_start <= 4'd5);
  assign start      = take_comma ? comma_start : next_start[2:0];
  assign sr_padded  = {1'b0, sr_last, 1'b0};

  // Both windows are cut before the choice between them, which keeps
  // searching off the front of the shifter.
  assign comma_window = sr_padded[5'(comma_start) +: 12];
  assign next_window  = sr_padded[5'(next_start[2:0]) +: 12];
  assign window       = searching ? comma_window : next_window;

  // ARRIVAL TIME
  // The first bit arrived with the time_ns whose low byte is kept in
  // time_history. The stamp is this cycle's time_ns less the counter's
  // advance since then, which stays exact through 6 and 10 ns steps.
  logic [1:0]  tap_ui;
  logic [11:0] tap_correction;     // RX_OFFSET_NS less the tap's whole UIs

  assign tap_ui = 2'(({1'b0, tap} >= 8'(TAP_UI_1 > 255 ? 255 : TAP_UI_1)))
                + 2'(({1'b0, tap} >= 8'(TAP_UI_2 > 255 ? 255 : TAP_UI_2)));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) tap_correction <= '0;
    else     tap_correction <= 12'(RX_OFFSET_NS) - {9'd0, tap_ui, 1'b0};
  end

  logic        extract_valid;
  logic [9:0]  extract_minus;
  logic [9:0]  extract_center;
  logic [9:0]  extract_plus;
  logic        extract_aligned;
  logic        extract_comma;
  logic [1:0]  extract_char;
  logic [9:0]  extract_word;
  // Arrival of the first character of a word, held until it is delivered
  logic        stamp_load;         // a first character was taken a cycle ago
  logic [63:0] take_time;          // and the arrival of its first bit
  logic [7:0]  take_history;
  logic [1:0]  take_bit;
  logic [63:0] extract_time;
  logic [7:0]  extract_history;    // time_ns low byte when its first bit arrived
  logic [1:0]  extract_bit;        // position of that bit in the nibble

  // The characters and their tags are loaded every cycle, because the
  // decoders and the tag stages only look at them with extract_valid. The
  // arrival is loaded a cycle after the take to keep take off 75 enables,
  // and is still in place a cycle before the character is delivered.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_start      <= '0;
      char_count      <= '0;
      word_count      <= '0;
      extract_valid   <= 1'b0;
      extract_minus   <= '0;
      extract_center  <= '0;
      extract_plus    <= '0;
      extract_aligned <= 1'b0;
      extract_comma   <= 1'b0;
      extract_char    <= '0;
      extract_word    <= '0;
      stamp_load      <= 1'b0;
      take_time       <= '0;
      take_history    <= '0;
      take_bit        <= '0;
      extract_time    <= '0;
      extract_history <= '0;
      extract_bit     <= '0;
    end else begin
      extract_valid   <= take;
      extract_minus   <= window[9:0];
      extract_center  <= window[10:1];
      extract_plus    <= window[11:2];
      extract_aligned <= (state == S_LOCKED) || (state == S_ALIGN);
      extract_comma   <= take_comma;
      extract_char    <= take_comma ? 2'd0 : char_count;
      extract_word    <= take_comma ? 10'd0 : word_count;

      // A take outside the search has next_start at 5 or below
      if (take_comma) begin
        next_start               <= {1'b0, comma_start} + 4'd6;
        {word_count, char_count} <= 12'd1;
      end else if (take) begin
        next_start               <= next_start + 4'd6;
        {word_count, char_count} <= {word_count, char_count} + 12'd1;
      end else begin
        next_start <= next_start - 4'd4;
      end

      stamp_load   <= take && (take_comma || char_count == 2'd0);
      take_time    <= time_ns;
      take_history <= time_history[start[2] ? 5 : 6];
      take_bit     <= start[1:0];
      if (stamp_load) begin
        extract_time    <= take_time;
        extract_history <= take_history;
        extract_bit     <= take_bit;
      end
    end
  end

  // DECODE AT THREE BOUNDARIES
  // The neighbour decoders are used for their error flags only.
  logic       minus_valid, center_valid, plus_valid;
  logic [7:0] center_data;
  logic       center_k;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] minus_data, plus_data;
  logic       minus_k, plus_k;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       minus_code_error, center_code_error, plus_code_error;
  logic       minus_disp_error, center_disp_error, plus_disp_error;

  dec8b10b decode_minus (
    .clk (clk), .rst (rst),
    .in_valid (extract_valid), .in_code (extract_minus),
    .out_valid (minus_valid), .out_data (minus_data), .out_k (minus_k),
    .out_code_error (minus_code_error), .out_disp_error (minus_disp_error)
  );

  dec8b10b decode_center (
    .clk (clk), .rst (rst),
    .in_valid (extract_valid), .in_code (extract_center),
    .out_valid (center_valid), .out_data (center_data), .out_k (center_k),
    .out_code_error (center_code_error), .out_disp_error (center_disp_error)
  );

  dec8b10b decode_plus (
    .clk (clk), .rst (rst),
    .in_valid (extract_valid), .in_code (extract_plus),
    .out_valid (plus_valid), .out_data (plus_data), .out_k (plus_k),
    .out_code_error (plus_code_error), .out_disp_error (plus_disp_error)
  );

  // Tags follow the two decoder stages
  logic        staged_aligned;
  logic        staged_comma;
  logic [1:0]  staged_char;
  logic [9:0]  staged_word;
  logic        decoded_aligned;
  logic        decoded_comma;
  logic [1:0]  decoded_char;
  logic [9:0]  decoded_word;
  logic        decoded_sync;       // character 0 of basic frame 0, word 0

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      staged_aligned  <= 1'b0;
      staged_comma    <= 1'b0;
      staged_char     <= '0;
      staged_word     <= '0;
      decoded_aligned <= 1'b0;
      decoded_comma   <= 1'b0;
      decoded_char    <= '0;
      decoded_word    <= '0;
      decoded_sync    <= 1'b0;
    end else begin
      staged_aligned  <= extract_aligned;
      staged_comma    <= extract_valid && extract_comma;
      staged_char     <= extract_char;
      staged_word     <= extract_word;
      decoded_aligned <= staged_aligned;
      decoded_comma   <= staged_comma;
      decoded_char    <= staged_char;
      decoded_word    <= staged_word;
      decoded_sync    <= staged_char == 2'd0 && staged_word == '0;
    end
  end

  logic [2:0] char_error;
  logic       center_error;
  logic       center_comma;

  // The comma that sets the boundary also sets the running disparity, so
  // its own disparity is not checked.
  logic center_disp_checked;

  assign center_disp_checked = center_disp_error && !decoded_comma;
  assign char_error   = {plus_valid && (plus_code_error || plus_disp_error),
                         center_valid && (center_code_error || center_disp_checked),
                         minus_valid && (minus_code_error || minus_disp_error)};
  assign center_error = char_error[1];
  assign center_comma = center_k && center_data == roe_pkg::K28_5 && !center_code_error;

  // K CHARACTERS WHILE LOCKED
  // Any K other than K28.5 is a bit error and counts as a code error. A
  // clean K28.5 off the sync position, or a comma at another bit boundary,
  // withholds its word and ends the lock without a retrain, so a framing
  // move never delivers a misframed word. A K28.5 made by a bit error costs
  // the same hyperframe of words.
  logic foreign_k;
  logic clean_comma;
  logic comma_off_boundary;
  logic realign;                   // a cycle after either

  assign foreign_k   = center_k && center_data != roe_pkg::K28_5;
  assign clean_comma = center_comma && !center_disp_error;

  assign comma_off_boundary = comma_found && !searching && next_start != {1'b0, comma_start};

  // WORD SEPARATION
  logic [7:0]  counter_advance;    // since the first bit arrived

  assign counter_advance = extract_time[7:0] - extract_history;

  logic [23:0] word_low;
  logic [63:0] word_stamp;
  logic [11:0] word_stamp_offset;
  logic        deliver;

  logic        sync_comma;         // the word being gathered began with K28.5

  assign deliver = center_valid && decoded_aligned && state == S_LOCKED && !realign;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) realign <= 1'b0;
    else     realign <= comma_off_boundary || (deliver && !decoded_sync && clean_comma);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_low      <= '0;
      word_stamp    <= '0;
      word_stamp_offset <= '0;
      sync_comma    <= 1'b0;
      word          <= '0;
      word_valid    <= 1'b0;
      word_index    <= '0;
      bf_index      <= '0;
      hfn           <= '0;
      word_time     <= '0;
      ev_code_error <= 1'b0;
      ev_disp_error <= 1'b0;
    end else begin
      word_valid    <= 1'b0;
      ev_code_error <= deliver && (center_code_error || foreign_k);
      ev_disp_error <= deliver && center_disp_checked;
      if (deliver) begin
        case (decoded_char)
          2'd0: begin
            word_low[7:0]     <= center_data;
            sync_comma        <= center_comma;
            word_stamp        <= extract_time;
            word_stamp_offset <= tap_correction + {9'd0, extract_bit, 1'b0}
                               - {4'd0, counter_advance};
          end
          2'd1: word_low[15:8]  <= center_data;
          2'd2: word_low[23:16] <= center_data;
          default: begin
            word       <= {center_data, word_low};
            word_valid <= !clean_comma;
            word_index <= decoded_word[3:0];
            bf_index   <= decoded_word[9:4];
            word_time  <= word_stamp + {{52{word_stamp_offset[11]}}, word_stamp_offset};
            if (decoded_word == '0 && sync_comma) hfn <= word_low[23:8];
          end
        endcase
      end
    end
  end

  // TAP MOVES
  // One tap every four cycles, DIRECTION set a cycle ahead of the MOVE edge.
  logic [6:0] tap_target;
  logic [1:0] move_phase;
  logic       tap_top;             // tap is at TAPS - 1
  logic       tap_bottom;          // and at 0
  logic       tap_settled;
  logic       load_request;

  assign tap_settled = (tap == tap_target) && (move_phase == 2'd0);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tap             <= 7'(DEFAULT_TAP);
      tap_top         <= DEFAULT_TAP == TAPS - 1;
      tap_bottom      <= DEFAULT_TAP == 0;
      move_phase      <= '0;
      delay_load_n    <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      delay_load_n <= !load_request;
      if (load_request) begin
        tap        <= 7'(DEFAULT_TAP);
        tap_top    <= DEFAULT_TAP == TAPS - 1;
        tap_bottom <= DEFAULT_TAP == 0;
        move_phase <= '0;
        delay_move <= 1'b0;
      end else begin
        case (move_phase)
          2'd0: if (tap != tap_target) begin
                  delay_direction <= tap_target < tap;
                  move_phase      <= 2'd1;
                end
          2'd1: begin
                  delay_move <= 1'b1;
                  move_phase <= 2'd2;
                end
          2'd2: move_phase <= 2'd3;
          default: begin
                  delay_move <= 1'b0;
                  tap        <= delay_direction ? tap - 7'd1 : tap + 7'd1;
                  tap_top    <= delay_direction ? tap == '0 : tap == 7'(TAPS - 2);
                  tap_bottom <= delay_direction ? tap == 7'd1 : tap == '1;
                  move_phase <= 2'd0;
                end
        endcase
      end
    end
  end

  // TRAINING AND LOCK
  // Each tap is graded at the comma's boundary and one bit either side,
  // because moving the tap over the range slides the data by up to 1.6 UI
  // and a comma caught on a transition can be one bit off. The widest clean
  // run of taps at any of the three boundaries wins, and its middle tap is
  // taken.
  //
  // The range is 1.6 UI, so it can hold two eyes that both run past its
  // ends, and the middle of the widest run is then half the cut-off part
  // away from the eye centre. Such a run has only its inner edge. Its
  // other edge is taken from the inner edge of the other boundary's run
  // across the transition, moved by one UI of taps, and the centre between
  // the two is used when it falls inside the run.
  logic [TIMER_BITS-1:0] timer;
  logic                  timer_settled;  // timer reads SETTLE_CYCLES
  logic                  timer_dwelt;    // TRAIN_DWELL_CYCLES
  logic                  timer_timeout;  // COMMA_TIMEOUT_CYCLES
  logic                  timer_expired;  // COMMA_TIMEOUT_CYCLES or more
  logic                  search_retry;   // searching half a UI from the default
  logic [2:0]            dirty;
  logic [7:0]            run_length [3];
  logic [6:0]            run_start  [3];
  logic [7:0]            best_length;
  logic                  best_moved;          // best_length was set in the last cycle
  logic [2:0]            run_reaches;         // run_length[j] at least best_length
  logic [2:1]            run_passes;          // run_length[j] above run_length[j - 1]
  logic [2:0]            run_longest;
  logic [6:0]            best_start;
  logic [1:0]            best_boundary;
  logic [6:0]            best_end;
  logic [2:0]            clean_seen;          // each boundary was clean at some tap
  logic [6:0]            clean_first [3];     // and the first and last such tap
  logic [6:0]            clean_last  [3];
  logic [6:0]            last_tap;            // end of the sweep
  logic [1:0]            other_seen;          // the two boundaries besides the best one
  logic [6:0]            other_first [2];
  logic [6:0]            other_last  [2];
  logic                  below_found;         // last clean tap of the other two
  logic [6:0]            below_end;
  logic                  above_found;         // and their first
  logic [6:0]            above_start;
  logic [7:0]            upper_centre;        // eye centre if the best run is cut at the top
  logic [8:0]            lower_centre;        // and at the bottom, signed
  logic                  start_zero;          // best run starts at tap 0
  logic                  end_last;            // and ends at the last tap
  logic                  below_before;        // below_end lies under the run
  logic                  above_after;         // above_start lies over it
  logic                  cut_high;
  logic                  cut_low;
  logic                  upper_from_start;    // upper_centre inside the run
  logic                  upper_to_end;
  logic                  lower_to_end;        // lower_centre inside the run
  logic                  use_upper;
  logic                  use_lower;
  logic [6:0]            run_middle;          // middle tap of the best run
  logic [$clog2(RETRAIN_WINDOW_CYCLES)-1:0] window_count;
  logic [$clog2(RETRAIN_ERRORS+1)-1:0] window_errors;
  logic [$clog2(LOCK_MISSES+1)-1:0]    misses;
  logic                  sweep_end;
  logic                  lost;
  logic [1:0]            score_index;
  logic [6:0]            qualify_count;  // 128 cycles, about 50 characters
  logic                  qualify_full;   // qualify_count is all ones

  // Centres of a cut-off best run, recomputed every cycle from the sweep
  // records. The records are final in S_NEXT, and the five stages here are
  // through by the last cycle of S_CHOOSE.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int j = 0; j < 2; j++) begin
        other_seen[j]  <= 1'b0;
        other_first[j] <= '0;
        other_last[j]  <= '0;
      end
      below_found      <= 1'b0;
      below_end        <= '0;
      above_found      <= 1'b0;
      above_start      <= '0;
      upper_centre     <= '0;
      lower_centre     <= '0;
      start_zero       <= 1'b0;
      end_last         <= 1'b0;
      below_before     <= 1'b0;
      above_after      <= 1'b0;
      cut_high         <= 1'b0;
      cut_low          <= 1'b0;
      upper_from_start <= 1'b0;
      upper_to_end     <= 1'b0;
      lower_to_end     <= 1'b0;
      use_upper        <= 1'b0;
      use_lower        <= 1'b0;
      run_middle       <= '0;
    end else begin
      // Records of the other two boundaries
      for (int j = 0; j < 2; j++) begin
        logic [1:0] other;
        other = (best_boundary == 2'(j)) ? 2'd2 : 2'(j);
        other_seen[j]  <= clean_seen[other];
        other_first[j] <= clean_first[other];
        other_last[j]  <= clean_last[other];
      end

      below_found  <= |other_seen;
      below_end    <= (other_seen[0] && (!other_seen[1] || other_last[0] > other_last[1]))
                    ? other_last[0] : other_last[1];
      above_found  <= |other_seen;
      above_start  <= (other_seen[0] && (!other_seen[1] || other_first[0] < other_first[1]))
                    ? other_first[0] : other_first[1];

      run_middle   <= best_start + 7'(best_length[7:1]);
      upper_centre <= 8'(({2'd0, best_start} + {2'd0, below_end} + 9'(UI_TAPS)) >> 1);
      lower_centre <= 9'(({3'd0, best_end} + {3'd0, above_start} - 10'(UI_TAPS)) >> 1);
      start_zero   <= best_start == '0;
      end_last     <= best_end == last_tap;
      below_before <= below_end < best_start;
      above_after  <= above_start > best_end;

      cut_high         <= !start_zero && end_last && below_found && below_before;
      cut_low          <= start_zero && !end_last && above_found && above_after;
      upper_from_start <= upper_centre >= {1'b0, best_start};
      upper_to_end     <= upper_centre <= {1'b0, best_end};
      lower_to_end     <= !lower_centre[8] && lower_centre[7:0] <= {1'b0, best_end};

      use_upper    <= cut_high && upper_from_start && upper_to_end;
      use_lower    <= cut_low && lower_to_end;
    end
  end

  // Run compares a cycle ahead of S_SCORE. A boundary scored right after a
  // new best is compared with the run that set it, which is the boundary
  // before it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      run_reaches <= '0;
      run_passes  <= '0;
    end else begin
      for (int j = 0; j < 3; j++) run_reaches[j] <= run_length[j] >= best_length;
      for (int j = 1; j < 3; j++) run_passes[j] <= run_length[j] > run_length[j - 1];
    end
  end

  assign run_longest = {best_moved ? run_passes : run_reaches[2:1], run_reaches[0]};

  assign load_request = (state == S_LOAD);
  assign sweep_end    = tap_top || (delay_limit && !tap_bottom && !delay_direction);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= S_LOAD;
      searching     <= 1'b0;
      timer         <= '0;
      timer_settled <= 1'b0;
      timer_dwelt   <= 1'b0;
      timer_timeout <= 1'b0;
      timer_expired <= 1'b0;
      search_retry  <= 1'b0;
      tap_target    <= 7'(DEFAULT_TAP);
      dirty         <= '0;
      for (int j = 0; j < 3; j++) begin
        run_length[j] <= '0;
        run_start[j]  <= '0;
      end
      best_length   <= '0;
      best_moved    <= 1'b0;
      best_start    <= '0;
      best_boundary <= '0;
      best_end      <= '0;
      clean_seen    <= '0;
      for (int j = 0; j < 3; j++) begin
        clean_first[j] <= '0;
        clean_last[j]  <= '0;
      end
      last_tap      <= '0;
      score_index   <= '0;
      qualify_count <= '0;
      qualify_full  <= 1'b0;
      window_count  <= '0;
      window_errors <= '0;
      misses        <= '0;
      locked        <= 1'b0;
      ev_retrain    <= 1'b0;
    end else begin : training
      // The timer counts up or clears, and its compares are made a cycle
      // ahead from that choice, so no state waits for a compare.
      logic timer_clear;

      timer_clear = 1'b0;
      ev_retrain <= 1'b0;
      best_moved <= 1'b0;

      case (state)
        S_LOAD: begin
          tap_target <= search_retry ? 7'(RETRY_TAP) : 7'(DEFAULT_TAP);
          timer_clear = 1'b1;
          if (!relink) state <= S_SEARCH_SETTLE;
        end

        S_SEARCH_SETTLE: begin
          if (!tap_settled) timer_clear = 1'b1;
          else if (timer_settled) begin
            timer_clear = 1'b1;
            state     <= S_SEARCH;
            searching <= 1'b1;
          end
        end

        S_SEARCH: begin
          qualify_count <= '0;
          qualify_full  <= 1'b0;
          if (comma_found) begin
            state     <= S_QUALIFY;
            searching <= 1'b0;
          end else if (timer_expired) begin
            search_retry <= !search_retry;
            tap_target   <= search_retry ? 7'(DEFAULT_TAP) : 7'(RETRY_TAP);
            timer_clear  = 1'b1;
            state        <= S_SEARCH_SETTLE;
            searching    <= 1'b0;
          end
        end

        // A comma found in noise or on the bit transitions is followed by
        // code errors, and the search goes on. This keeps a lost lane from
        // starting sweeps that a returning signal would have to wait out.
        S_QUALIFY: begin
          qualify_count <= qualify_count + 1'b1;
          qualify_full  <= qualify_count == 7'd126;
          if (center_error) begin
            state     <= S_SEARCH;
            searching <= 1'b1;
          end else if (qualify_full) begin
            tap_target  <= '0;
            timer_clear = 1'b1;
            best_length <= '0;
            for (int j = 0; j < 3; j++) run_length[j] <= '0;
            clean_seen  <= '0;
            score_index <= '0;
            state       <= S_GRADE_SETTLE;
          end
        end

        S_GRADE_SETTLE: begin
          dirty <= '0;
          if (!tap_settled) timer_clear = 1'b1;
          else if (timer_settled) begin
            timer_clear = 1'b1;
            state <= S_DWELL;
          end
        end

        S_DWELL: begin
          dirty <= dirty | char_error;
          if (timer_dwelt) state <= S_SCORE;
        end

        // One boundary a cycle, each tested on its own records
        S_SCORE: begin
          for (int j = 0; j < 3; j++) begin
            if (score_index == 2'(j) && dirty[j]) begin
              run_length[j] <= '0;
            end else if (score_index == 2'(j)) begin
              run_length[j] <= run_length[j] + 8'd1;
              if (run_length[j] == '0) run_start[j] <= tap;
              if (run_longest[j]) begin
                best_length   <= run_length[j] + 8'd1;
                best_moved    <= 1'b1;
                best_start    <= (run_length[j] == '0) ? tap : run_start[j];
                best_end      <= tap;
                best_boundary <= 2'(j);
              end
              if (!clean_seen[j]) clean_first[j] <= tap;
              clean_seen[j]  <= 1'b1;
              clean_last[j]  <= tap;
            end
          end
          score_index <= score_index + 2'd1;
          if (score_index == 2'd2) begin
            score_index <= '0;
            state       <= S_NEXT;
          end
        end

        S_NEXT: begin
          timer_clear = 1'b1;
          if (!sweep_end) begin
            tap_target <= tap + 7'd1;
            state      <= S_GRADE_SETTLE;
          end else if (best_length >= 8'(MIN_EYE_TAPS)) begin
            last_tap <= tap;
            state    <= S_NEIGHBOUR;
          end else begin
            search_retry <= !search_retry;
            ev_retrain   <= 1'b1;
            state        <= S_LOAD;
          end
        end

        S_NEIGHBOUR: state <= S_CHOOSE;

        // The centres are ready in the fourth cycle
        S_CHOOSE: begin
          score_index <= score_index + 2'd1;
          if (score_index == 2'd3) begin
            score_index <= '0;
            if (use_upper)      tap_target <= upper_centre[6:0];
            else if (use_lower) tap_target <= lower_centre[6:0];
            else                tap_target <= run_middle;
            state <= S_CENTER;
          end
        end

        S_CENTER: begin
          if (!tap_settled) timer_clear = 1'b1;
          else if (timer_settled) begin
            timer_clear = 1'b1;
            state     <= S_ALIGN;
            searching <= 1'b1;
          end
        end

        S_ALIGN: begin
          window_count  <= '0;
          window_errors <= '0;
          misses        <= '0;
          if (comma_found) begin
            locked    <= 1'b1;
            state     <= S_LOCKED;
            searching <= 1'b0;
          end else if (timer_timeout) begin
            ev_retrain <= 1'b1;
            state      <= S_LOAD;
            searching  <= 1'b0;
          end
        end

        // The timer stays clear for the settle count of S_CENTER
        S_LOCKED: begin
          timer_clear = 1'b1;
          // The count restarts one cycle after the window ends, so that the
          // test of lost still sees an error in the window's last cycle.
          window_count <= window_count + 1'b1;
          if (window_count == $bits(window_count)'(RETRAIN_WINDOW_CYCLES - 1)) window_count <= '0;
          if (window_count == '0) begin
            window_errors <= ($bits(window_errors))'(deliver && (center_error || foreign_k));
          end else if (deliver && (center_error || foreign_k) && window_errors != '1) begin
            window_errors <= window_errors + 1'b1;
          end

          if (deliver && decoded_sync) misses <= center_comma ? '0 : misses + 1'b1;

          if (lost) begin
            locked       <= 1'b0;
            search_retry <= 1'b0;
            ev_retrain   <= 1'b1;
            state        <= S_LOAD;
          end else if (realign) begin
            locked <= 1'b0;
            state  <= S_CENTER;
          end
        end

        default: begin
          state     <= S_LOAD;
          searching <= 1'b0;
        end
      endcase

      if (relink) begin
        locked       <= 1'b0;
        search_retry <= 1'b0;
        state        <= S_LOAD;
        searching    <= 1'b0;
      end

      timer         <= timer_clear ? '0 : timer + 1'b1;
      timer_settled <= !timer_clear && timer == TIMER_BITS'(SETTLE_CYCLES - 1);
      timer_dwelt   <= !timer_clear && timer == TIMER_BITS'(TRAIN_DWELL_CYCLES - 1);
      timer_timeout <= !timer_clear && timer == TIMER_BITS'(COMMA_TIMEOUT_CYCLES - 1);
      timer_expired <= !timer_clear && timer != '1
                    && timer >= TIMER_BITS'(COMMA_TIMEOUT_CYCLES - 1);
    end
  end

  // Registered, and held low outside S_LOCKED so that a lock taken in the
  // first cycle of S_ALIGN never sees the counts of the lock before it
  always_ff @(posedge clk or posedge rst) begin
    if (rst) lost <= 1'b0;
    else     lost <= state == S_LOCKED
                  && (window_errors >= ($bits(window_errors))'(RETRAIN_ERRORS)
                      || misses >= ($bits(misses))'(LOCK_MISSES));
  end

endmodule
