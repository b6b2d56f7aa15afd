// Packetizer that cuts one link's word stream into radio frames through an ECC buffer.
module mapper
  import roe_pkg::*;
(
  // RADIO SIDE
  input  logic        clk_radio,
  input  logic        rst_radio,
  input  logic [31:0] word,
  input  logic        word_valid,
  input  logic [3:0]  word_index,
  input  logic [5:0]  bf_index,
  input  logic [15:0] hfn,
  input  logic [63:0] word_time,
  input  logic        locked,
  input  logic [31:0] latency_ns,
  input  logic [7:0]  flow,
  input  logic        holdover,
  output logic        ev_overflow,
  output logic        ev_fill_word,

  // PACKET SIDE
  input  logic        clk_packet,
  input  logic        rst_packet,
  input  logic [47:0] dst_mac,
  input  logic [47:0] src_mac,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        ev_packet,
  output logic        ev_ecc_corrected,
  output logic        ev_ecc_uncorrected
);

  localparam int RECORD_BITS = 8 + 32 + 64 + 16 + 2 + 1;
  localparam logic [7:0] LAST_BEAT = 8'(FRAME_BEATS - 1);
  localparam logic [7:0] HEADER_BEATS = 8'((PAYLOAD_OFFSET) / 8);

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // RESETS
  // A reset of either side restarts the radio side, which then stays held
  // until the packet side has finished the frame it is sending and cleared
  // its counters. Frames still waiting in the buffer are dropped. The
  // downstream stream never sees a cut frame unless clk_packet itself is
  // reset.
  logic radio_rst;
  // The hold flag is a reset here and a level crossing into clk_packet.
  /* verilator lint_off SYNCASYNCNET */
  logic radio_hold;
  /* verilator lint_on SYNCASYNCNET */
  logic packet_rst;
  logic clear_done;
  logic clear_done_radio;

  reset_sync radio_reset  (.clk(clk_radio),  .rst_in(rst_radio | rst_packet), .rst_out(radio_rst));
  reset_sync packet_reset (.clk(clk_packet), .rst_in(rst_packet),              .rst_out(packet_rst));

  sync_bit clear_sync (.clk(clk_radio), .rst(radio_rst), .d(clear_done), .q(clear_done_radio));

  always_ff @(posedge clk_radio or posedge radio_rst) begin
    if (radio_rst)             radio_hold <= 1'b1;
    else if (clear_done_radio) radio_hold <= 1'b0;
  end

  // INPUT REGISTERS
  logic        in_valid;
  logic        in_locked;
  logic [31:0] in_word;
  logic [3:0]  in_index;
  logic [5:0]  in_bf;
  logic [15:0] in_hfn;
  logic [63:0] in_time;

  always_ff @(posedge clk_radio or posedge radio_hold) begin
    if (radio_hold) begin
      in_valid  <= 1'b0;
      in_locked <= 1'b0;
    end else begin
      in_valid  <= word_valid;
      in_locked <= locked;
    end
  end

  always_ff @(posedge clk_radio) begin
    if (word_valid) begin
      in_word  <= word;
      in_index <= word_index;
      in_bf    <= bf_index;
      in_hfn   <= hfn;
      in_time  <= word_time;
    end
  end

  // BUFFER SPACE
  logic [2:0] written;            // packets committed
  logic [2:0] written_gray;
  logic [2:0] released_gray;
  logic [2:0] released_gray_radio;
  logic [2:0] released_radio;
  logic       buffer_full;
  logic       commit_settle;      // the cycle after a commit

  sync_bit #(.WIDTH(3)) released_sync (
    .clk (clk_radio),
    .rst (radio_hold),
    .d   (released_gray),
    .q   (released_gray_radio)
  );

  assign released_radio = from_gray(released_gray_radio);

  // COLLECTION
  // A loss of lock or a word out of position ends the packet early. The rest
  // is filled with idle words and flagged, so the words already taken still
  // leave on time. No packet starts again until lock returns, and the
  // sequence restarts at 0 then, because positions across the outage are
  // unknown. The fill of such a packet is counted after its last non-zero
  // word, which is what the far end can find and count again.
  typedef enum logic [1:0] {
    WAIT_START,
    COLLECT,
    PAD
  } collect_t;

  collect_t    state;
  logic [7:0]  count;             // words of the packet so far
  logic [1:0]  quarter;
  logic [31:0] low_word;
  logic [31:0] sequence_number;
  logic        link_down;
  logic        fill;
  logic        pair_write;
  logic        pair_last;
  logic [6:0]  pair_beat;
  logic [63:0] pair_data;
  logic        code_write;
  logic        code_last;
  logic [8:0]  code_addr;
  logic [71:1] code_data;
  logic        ram_write;
  logic        ram_last;
  logic [8:0]  ram_addr;
  logic [71:0] ram_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] pair_code;         // bit 0 is formed after the register
  /* verilator lint_on UNUSEDSIGNAL */
  logic        start_word;
  logic        word_in_place;
  logic        record_write;
  logic [8:0]  data_end;          // words up to the last non-zero one
  logic [8:0]  fill_left;         // fill words still to count

  assign start_word    = in_valid && in_locked && in_index == 4'd0 && in_bf[3:0] == 4'd0;
  assign word_in_place = in_bf == {quarter, count[7:4]} && in_index == count[3:0];
  assign record_write  = state == WAIT_START && start_word && !pair_write && !code_write && !ram_write
                         && !commit_settle && !buffer_full;

  always_ff @(posedge clk_radio or posedge radio_hold) begin
    if (radio_hold) begin
      state           <= WAIT_START;
      count           <= '0;
      quarter         <= '0;
      sequence_number <= '0;
      link_down       <= 1'b0;
      fill            <= 1'b0;
      pair_write      <= 1'b0;
      pair_last       <= 1'b0;
      ev_overflow     <= 1'b0;
    end else begin
      pair_write  <= 1'b0;
      pair_last   <= 1'b0;
      ev_overflow <= 1'b0;

      if (!in_locked) sequence_number <= '0;

      case (state)
        WAIT_START: begin
          // start only once the previous commit has left the write pipeline
          if (start_word && !pair_write && !code_write && !ram_write && !commit_settle) begin
            sequence_number <= sequence_number + 1'b1;
            if (buffer_full) begin
              ev_overflow <= 1'b1;
            end else begin
              state     <= COLLECT;
              count     <= 8'd1;
              quarter   <= in_bf[5:4];
              link_down <= 1'b0;
              fill      <= 1'b0;
            end
          end
        end

        COLLECT: begin
          if (!in_locked) begin
            state     <= PAD;
            link_down <= 1'b1;
            fill      <= 1'b1;
          end else if (in_valid && !word_in_place) begin
            state <= PAD;
            fill  <= 1'b1;
          end else if (in_valid) begin
            count <= count + 1'b1;
            if (count[0]) begin
              pair_write <= 1'b1;
              pair_last  <= count == 8'd255;
            end
            if (count == 8'd255) state <= WAIT_START;
          end
        end

        PAD: begin
          pair_write <= 1'b1;
          pair_last  <= count[7:1] == 7'd127;
          count      <= {count[7:1] + 1'b1, 1'b0};
          if (count[7:1] == 7'd127) state <= WAIT_START;
        end

        default: state <= WAIT_START;
      endcase
    end
  end

  // FILL COUNT
  // The end of the data is found on the pairs on their way to the encoder,
  // one register stage apart, and the count starts after the packet's last
  // pair, so none of this sits on the start or record paths. One event per
  // fill word.
  logic       pair_seen;
  logic       pair_seen_last;     // last pair of a cut packet
  logic [6:0] pair_seen_beat;
  logic [1:0] pair_nonzero;       // high and low word
  logic       fill_load;
  logic [8:0] data_end_next;

  always_ff @(posedge clk_radio) begin
    pair_seen_beat <= pair_beat;
    pair_nonzero   <= {pair_data[63:32] != '0, pair_data[31:0] != '0};
  end

  always_comb begin
    if (pair_nonzero[1])           data_end_next = {8'(pair_seen_beat) + 8'd1, 1'b0};
    else if (pair_nonzero[0])      data_end_next = {1'b0, pair_seen_beat, 1'b1};
    else if (pair_seen_beat == '0) data_end_next = '0;
    else                           data_end_next = data_end;
  end

  always_ff @(posedge clk_radio or posedge radio_hold) begin
    if (radio_hold) begin
      pair_seen      <= 1'b0;
      pair_seen_last <= 1'b0;
      fill_load      <= 1'b0;
      data_end       <= '0;
      fill_left      <= '0;
      ev_fill_word   <= 1'b0;
    end else begin
      pair_seen      <= pair_write;
      pair_seen_last <= pair_write && pair_last && (fill || link_down);
      fill_load      <= pair_seen_last;
      if (pair_seen) data_end <= data_end_next;

      ev_fill_word <= fill_left != '0;
      if (fill_load)              fill_left <= 9'd256 - data_end;
      else if (fill_left != '0)   fill_left <= fill_left - 9'd1;
    end
  end

  always_ff @(posedge clk_radio) begin
    // Every word seen while waiting is taken, because only a start moves on
    // to COLLECT and the start's own word is then the one held. This keeps
    // the start test off the enable of these 32 flops.
    if (in_valid && (state == WAIT_START || (state == COLLECT && !count[0]))) low_word <= in_word;

    if (state == COLLECT) begin
      pair_beat <= count[7:1];
      pair_data <= {in_word, low_word};
    end else begin
      pair_beat <= count[7:1];
      pair_data <= {32'h0, count[0] ? low_word : 32'h0};
    end
  end

  // ENCODE AND WRITE
  // The overall parity (bit 0) is formed after the register, so the
  // Hamming checks and the parity tree sit in different cycles.
  secded_enc64 encoder (.data(pair_data), .code(pair_code));

  always_ff @(posedge clk_radio or posedge radio_hold) begin
    if (radio_hold) begin
      code_write <= 1'b0;
      code_last  <= 1'b0;
    end else begin
      code_write <= pair_write;
      code_last  <= pair_write && pair_last;
    end
  end

  always_ff @(posedge clk_radio) begin
    code_data <= pair_code[71:1];
    code_addr <= {written[1:0], pair_beat};
  end

  // The parity tree gets a cycle of its own before the RAM, because the
  // placer may put the code register far from the block RAM. The commit
  // follows the last write, so the other side never sees an unwritten beat.
  always_ff @(posedge clk_radio or posedge radio_hold) begin
    if (radio_hold) begin
      ram_write <= 1'b0;
      ram_last  <= 1'b0;
    end else begin
      ram_write <= code_write;
      ram_last  <= code_last;
    end
  end

  always_ff @(posedge clk_radio) begin
    ram_data <= {code_data, ^code_data};
    ram_addr <= code_addr;
  end

  logic [71:0] read_code;
  logic        read_enable;
  logic [8:0]  read_addr;

  dc_ram #(.WIDTH(72), .DEPTH_LOG2(9)) buffer (
    .wr_clk  (clk_radio),
    .wr_en   (ram_write),
    .wr_addr (ram_addr),
    .wr_data (ram_data),
    .rd_clk  (clk_packet),
    .rd_en   (read_enable),
    .rd_addr (read_addr),
    .rd_data (read_code)
  );

  // COMMIT
  always_ff @(posedge clk_radio or posedge radio_hold) begin
    if (radio_hold) begin
      written      <= '0;
      written_gray <= '0;
    end else if (ram_last) begin
      written      <= written + 1'b1;
      written_gray <= to_gray(written + 1'b1);
    end
  end

  // The fill test is registered, because behind the pointer decode it left
  // no time for the header records' write enable. A start is refused in
  // the cycle after a commit (commit_settle), so the registered test always
  // sees the new count. Words arrive every ten cycles, so no start is lost.
  always_ff @(posedge clk_radio or posedge radio_hold) begin
    if (radio_hold) begin
      buffer_full   <= 1'b0;
      commit_settle <= 1'b0;
    end else begin
      buffer_full   <= (written - released_radio) == 3'd4;
      commit_settle <= ram_last;
    end
  end

  // HEADER RECORDS
  // One record per buffer slot, written in clk_radio and read in clk_packet
  // only after the slot's commit has crossed, so the read data are settled.
  logic [RECORD_BITS-1:0] header_mem [4];
  logic [1:0]             flags_mem [4];

  // The record is registered and written a cycle later, so the start test
  // and the presentation-time adder do not share a cycle with the write
  // enable of every record cell. The packet side reads a record only after
  // its commit, many cycles after this write. The holdover flag is the same
  // in every link and goes straight into the record, because a register for
  // it here was merged into one flop for all links.
  logic                   record_pending;
  logic [1:0]             record_slot;
  logic [RECORD_BITS-2:0] record_data;

  always_ff @(posedge clk_radio or posedge radio_hold) begin
    if (radio_hold) record_pending <= 1'b0;
    else            record_pending <= record_write;
  end

  always_ff @(posedge clk_radio) begin
    record_slot <= written[1:0];
    record_data <= {flow, sequence_number, in_time + {32'h0, latency_ns}, in_hfn, in_bf[5:4]};
    if (record_pending) header_mem[record_slot] <= {record_data, holdover};
    if (ram_last) flags_mem[written[1:0]] <= {fill, link_down};
  end

  // PACKET SIDE POINTERS
  logic       hold_packet;
  logic [1:0] clear_wait;
  logic [2:0] written_gray_packet;
  logic [2:0] written_packet;
  logic [2:0] issued;             // frames started
  logic [2:0] released;           // frames read out of the buffer
  logic       hold_seen;
  logic       frame_ready;

  // One stage more than the hold flag, so the flag is seen no later than
  // the pointer's jump back to zero at a radio reset.
  sync_bit #(.WIDTH(3), .STAGES(3)) written_sync (
    .clk (clk_packet),
    .rst (packet_rst),
    .d   (written_gray),
    .q   (written_gray_packet)
  );

  sync_bit hold_sync (.clk(clk_packet), .rst(packet_rst), .d(radio_hold), .q(hold_packet));

  // The radio side's pointer is trusted only after its hold has been seen
  // since this side's own reset. Before clk_radio first runs, the radio
  // side's flops have their power-up values, and a pointer from them would
  // issue frames from unwritten header records.
  always_ff @(posedge clk_packet or posedge packet_rst) begin
    if (packet_rst)       hold_seen <= 1'b0;
    else if (hold_packet) hold_seen <= 1'b1;
  end

  assign written_packet = from_gray(written_gray_packet);
  assign frame_ready    = issued != written_packet && !hold_packet && hold_seen;

  // READ PIPELINE
  // Issue, RAM, register, syndrome, decode, output. The whole pipeline stalls while the
  // output beat waits, so a frame leaves without gaps once it has started.
  logic       advance;
  logic       issue_valid;
  logic [7:0] issue_beat;
  logic [1:0] issue_slot;
  logic       ram_valid;
  logic [7:0] ram_beat;
  logic [1:0] ram_slot;
  logic       check_valid;
  logic [7:0] check_beat;
  logic [1:0] check_slot;
  logic [71:0] check_code;
  logic       syndrome_valid;
  logic [7:0] syndrome_beat;
  logic [1:0] syndrome_slot;
  logic       fixed_valid;
  logic [7:0] fixed_beat;
  logic [1:0] fixed_slot;
  logic [63:0] fixed_data;
  logic       fixed_corrected;
  logic       fixed_uncorrected;

  assign advance     = !out_valid || out_ready;
  assign read_enable = advance;
  assign read_addr   = {issue_slot, 7'(issue_beat - HEADER_BEATS)};

  always_ff @(posedge clk_packet or posedge packet_rst) begin
    if (packet_rst) begin
      issue_valid   <= 1'b0;
      issue_beat    <= '0;
      issue_slot    <= '0;
      issued        <= '0;
      released      <= '0;
      released_gray <= '0;
      ram_valid     <= 1'b0;
      check_valid    <= 1'b0;
      syndrome_valid <= 1'b0;
      fixed_valid    <= 1'b0;
      clear_wait    <= '0;
      clear_done    <= 1'b0;
    end else begin
      if (advance) begin
        if (issue_valid && issue_beat != LAST_BEAT) begin
          issue_beat <= issue_beat + 1'b1;
        end else if (frame_ready) begin
          issue_valid <= 1'b1;
          issue_beat  <= '0;
          issue_slot  <= issued[1:0];
          issued      <= issued + 1'b1;
        end else begin
          issue_valid <= 1'b0;
        end

        // the last payload beat is read at this edge, so the slot can go
        if (issue_valid && issue_beat == LAST_BEAT) begin
          released      <= released + 1'b1;
          released_gray <= to_gray(released + 1'b1);
        end

        ram_valid      <= issue_valid;
        check_valid    <= ram_valid;
        syndrome_valid <= check_valid;
        fixed_valid    <= syndrome_valid;
      end

      // Counters are cleared while the radio side is held, and the release
      // follows a few cycles later so the cleared pointer crosses first.
      if (!hold_packet) begin
        clear_wait <= '0;
        clear_done <= 1'b0;
      end else if (!issue_valid && !ram_valid && !check_valid && !syndrome_valid && !fixed_valid
                   && !out_valid) begin
        issued        <= '0;
        released      <= '0;
        released_gray <= '0;
        if (clear_wait != 2'd3) clear_wait <= clear_wait + 1'b1;
        else                    clear_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_packet) begin
    if (advance) begin
      ram_beat  <= issue_beat;
      ram_slot  <= issue_slot;
      check_beat <= ram_beat;
      check_slot <= ram_slot;
      check_code <= read_code;
      syndrome_beat <= check_beat;
      syndrome_slot <= check_slot;
    end
  end

  // FRAME ADDRESSES
  // The MAC addresses are taken while a frame's first beat waits in the
  // issue stage, and so hold the pair of the edge that moves it on, for the
  // whole frame. A new pair never meets an old one in a header, because
  // the header leaves the pipeline long before the next frame's issue. The
  // enable comes from flops alone: gated with the advance, it put the
  // scheduler's ready in front of 96 clock enables. The enable is this
  // mapper's own, which keeps synthesis from merging the copies of all
  // links into one register.
  logic [47:0] frame_dst;
  logic [47:0] frame_src;

  always_ff @(posedge clk_packet) begin
    if (issue_valid && issue_beat == 8'd0) begin
      frame_dst <= dst_mac;
      frame_src <= src_mac;
    end
  end

  // DECODE
  logic [63:0] payload;
  logic        corrected;
  logic        uncorrected;

  secded_split ecc_check (
    .clk         (clk_packet),
    .enable      (advance),
    .code        (check_code),
    .data        (payload),
    .corrected   (corrected),
    .uncorrected (uncorrected)
  );

  always_ff @(posedge clk_packet) begin
    if (advance) begin
      fixed_beat        <= syndrome_beat;
      fixed_slot        <= syndrome_slot;
      fixed_data        <= payload;
      fixed_corrected   <= corrected;
      fixed_uncorrected <= uncorrected;
    end
  end

  // HEADER BEATS
  logic [RECORD_BITS-1:0] record;
  logic [1:0]             record_flags;
  logic [7:0]             record_flow;
  logic [31:0]            record_sequence;
  logic [63:0]            record_time;
  logic [15:0]            record_hfn;
  logic [1:0]             record_quarter;
  logic                   record_holdover;
  logic [255:0]           header_bytes;

  assign record       = header_mem[fixed_slot];
  assign record_flags = flags_mem[fixed_slot];
  assign {record_flow, record_sequence, record_time, record_hfn, record_quarter, record_holdover} = record;

  // byte n of the frame in bits 8n+7:8n, fields big endian
  function automatic logic [255:0] place_bytes(input logic [255:0] big_endian);
    logic [255:0] placed;
    for (int n = 0; n < 32; n++) placed[8*n +: 8] = big_endian[255 - 8*n -: 8];
    return placed;
  endfunction

  assign header_bytes = place_bytes({frame_dst, frame_src, ETHERTYPE, VERSION_TYPE, record_flow,
                                     record_sequence, record_time, record_hfn,
                                     {2'd0, record_quarter, 4'd0}, 5'd0, record_flags[1],
                                     record_holdover, record_flags[0]});

  // OUTPUT
  logic payload_beat;

  assign payload_beat = fixed_beat >= HEADER_BEATS;

  always_ff @(posedge clk_packet or posedge packet_rst) begin
    if (packet_rst) begin
      out_valid          <= 1'b0;
      out_last           <= 1'b0;
      ev_packet          <= 1'b0;
      ev_ecc_corrected   <= 1'b0;
      ev_ecc_uncorrected <= 1'b0;
    end else begin
      ev_packet          <= out_valid && out_ready && out_last;
      ev_ecc_corrected   <= 1'b0;
      ev_ecc_uncorrected <= 1'b0;
      if (advance) begin
        out_valid          <= fixed_valid;
        out_last           <= fixed_valid && fixed_beat == LAST_BEAT;
        ev_ecc_corrected   <= fixed_valid && payload_beat && fixed_corrected;
        ev_ecc_uncorrected <= fixed_valid && payload_beat && fixed_uncorrected;
      end
    end
  end

  always_ff @(posedge clk_packet) begin
    if (advance) out_data <= payload_beat ? fixed_data : header_bytes[64*fixed_beat[1:0] +: 64];
  end

  assign out_keep = 8'hFF;

endmodule
