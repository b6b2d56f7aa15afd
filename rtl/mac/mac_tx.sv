// Transmit FIFO with FCS generation in clk_packet and byte framing in clk_rgmii_tx.
module mac_tx
  import mac_pkg::*;
(
  // PACKET DOMAIN
  input  logic        clk_packet,
  input  logic        rst_packet,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        tx_down,

  // RGMII TRANSMIT DOMAIN
  input  logic        clk_rgmii_tx,
  input  logic        rst_rgmii_tx,
  output logic [7:0]  tx_byte,
  output logic        tx_en,
  output logic        tx_reset,      // transmit reset as the framing sees it
  output logic        ev_tx_frame
);

  localparam int DEPTH       = 512;
  localparam int START_ROOM  = 200;  // words free before a frame is taken
  localparam int MAX_BEATS   = MAX_DATA_BYTES / 8;

  // RESETS
  // The buffer, its reader and the framing follow the port's transmit reset
  // alone, so a frame that has started on the wire is always finished. A
  // packet reset clears the input stage, and the FCS stage rewinds the frame
  // that was coming in, which was never committed. rst_rgmii_tx is sampled
  // as data first, for the same reason as the receive reset in mac_rx, by
  // flops that start set so the framing is held from the first edge.
  // The transmit reset reaches the buffer side through two more flops and
  // is asserted there on a clk_packet edge, because tx_down and in_ready
  // lead into the scheduler, the mappers and the host, which run on. The
  // buffer side is therefore cleared two to three clk_packet cycles after
  // the framing, which still waits for it in REQUEST.
  logic transmit_sample;
  logic transmit_reset;
  /* verilator lint_off SYNCASYNCNET */
  logic rst_tx;
  /* verilator lint_on SYNCASYNCNET */
  logic buffer_seen;
  logic buffer_reset;
  logic rst_buffer;
  logic packet_running;
  logic packet_running_seen;
  logic packet_hold;           // packet reset as the buffer side sees it

  keep_ff #(.RESET_VALUE(1'b1)) sample_first  (.clk(clk_rgmii_tx), .rst(1'b0), .d(rst_rgmii_tx),    .q(transmit_sample));
  keep_ff #(.RESET_VALUE(1'b1)) sample_second (.clk(clk_rgmii_tx), .rst(1'b0), .d(transmit_sample), .q(transmit_reset));

  reset_sync reset_transmit (.clk(clk_rgmii_tx), .rst_in(transmit_reset), .rst_out(rst_tx));

  keep_ff #(.RESET_VALUE(1'b1)) buffer_first  (.clk(clk_packet), .rst(1'b0), .d(rst_tx),      .q(buffer_seen));
  keep_ff #(.RESET_VALUE(1'b1)) buffer_second (.clk(clk_packet), .rst(1'b0), .d(buffer_seen), .q(buffer_reset));

  reset_sync reset_buffer (.clk(clk_packet), .rst_in(buffer_reset), .rst_out(rst_buffer));

  assign tx_reset = rst_tx;

  // The packet reset reaches the buffer side only through a synchronizer,
  // because its assertion is asynchronous and the buffer side runs on.
  always_ff @(posedge clk_packet or posedge rst_packet) begin
    if (rst_packet) packet_running <= 1'b0;
    else            packet_running <= 1'b1;
  end

  sync_bit sync_running (
    .clk (clk_packet),
    .rst (rst_buffer),
    .d   (packet_running),
    .q   (packet_running_seen)
  );

  assign packet_hold = !packet_running_seen;

  // DOWN HANDSHAKE
  // The framing raises tx_up only after it has seen the buffer down, and
  // runs only after it has seen it up again, so both sides of the word FIFO
  // start from empty pointers after a transmit reset.
  logic tx_up;
  logic tx_up_packet;
  logic buffer_down;
  logic buffer_down_tx;
  logic input_stop;            // buffer down or packet reset, a cycle late

  sync_bit sync_up (
    .clk (clk_packet),
    .rst (rst_buffer),
    .d   (tx_up),
    .q   (tx_up_packet)
  );

  always_ff @(posedge clk_packet or posedge rst_buffer) begin
    if (rst_buffer) begin
      buffer_down <= 1'b1;
      input_stop  <= 1'b1;
    end else begin
      buffer_down <= !tx_up_packet;
      input_stop  <= !tx_up_packet || packet_hold;
    end
  end

  assign tx_down = buffer_down;

  sync_bit sync_down (
    .clk (clk_rgmii_tx),
    .rst (rst_tx),
    .d   (buffer_down),
    .q   (buffer_down_tx)
  );

  // POINTERS
  logic [9:0] wr_ptr;
  logic [9:0] commit_ptr;
  logic [9:0] rd_ptr;

  // INPUT AND PADDING
  typedef enum logic [1:0] {WORDS, BYTES, MERGE, SPILL} fcs_state_t;

  fcs_state_t  fcs_state;
  logic        input_open;    // FCS stage idle since the last packet reset
  logic        hold_seen;     // buffer side has seen the last packet reset
  logic [7:0]  beat_count;    // input beats of this frame, saturating
  logic [2:0]  pad_index;
  logic        pad_active;
  logic        tail;          // last beat taken, FCS not yet written
  logic        oversize;
  logic        frame_done;
  logic [3:0]  in_bytes;
  logic [63:0] in_masked;
  logic        accept;
  logic        frame_start;
  logic        room_start;    // room for a whole frame, one cycle old
  logic        room_beat;
  logic        too_long;

  logic        a_valid;
  logic [63:0] a_data;
  logic [3:0]  a_bytes;
  logic        a_last;
  logic        a_abort;

  always_comb begin
    in_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (in_keep[i]) in_bytes = 4'(i + 1);
      in_masked[8*i +: 8] = in_keep[i] ? in_data[8*i +: 8] : 8'h00;
    end
  end

  assign in_ready = input_open && !buffer_down && !tail && !pad_active &&
                    (frame_start ? room_start : room_beat);
  assign accept   = in_valid && in_ready;
  // A frame longer than the largest legal frame is dropped whole. It could
  // otherwise fill the FIFO with words that can never be committed.
  assign too_long = (beat_count > 8'(MAX_BEATS)) ||
                    (beat_count == 8'(MAX_BEATS) && in_bytes > 4'(MAX_DATA_BYTES % 8));

  // After a packet reset the input opens only once the buffer side has seen
  // the reset come and go, and its FCS stage is idle. The synchronizer can
  // show the reset a cycle late, and a frame whose last beat was taken
  // before it may still be finishing there. hold_seen is a primitive flop,
  // so that synthesis names it alike in every port.
  keep_ff remember_hold (.clk(clk_packet), .rst(rst_packet), .d(hold_seen || packet_hold), .q(hold_seen));

  always_ff @(posedge clk_packet or posedge rst_packet) begin
    if (rst_packet) begin
      input_open  <= 1'b0;
      beat_count  <= '0;
      frame_start <= 1'b1;
      pad_index   <= '0;
      pad_active  <= 1'b0;
      tail        <= 1'b0;
      oversize    <= 1'b0;
      a_valid     <= 1'b0;
    end else if (input_stop) begin
      input_open  <= 1'b0;
      beat_count  <= '0;
      frame_start <= 1'b1;
      pad_index   <= '0;
      pad_active  <= 1'b0;
      tail        <= 1'b0;
      oversize    <= 1'b0;
      a_valid     <= 1'b0;
    end else begin
      a_valid <= 1'b0;
      if (!input_open) input_open <= hold_seen && !packet_hold && fcs_state == WORDS;
      if (frame_done) tail <= 1'b0;

      if (pad_active) begin
        a_valid   <= 1'b1;
        pad_index <= pad_index + 3'd1;
        if (pad_index == 3'd7) pad_active <= 1'b0;
      end else if (accept) begin
        if (beat_count != '1) beat_count <= beat_count + 8'd1;
        frame_start <= 1'b0;

        if (oversize || too_long) begin
          oversize <= !in_last;
          a_valid  <= in_last;
        end else begin
          a_valid <= 1'b1;
          if (in_last && beat_count < 8'd7) begin
            pad_active <= 1'b1;
            pad_index  <= 3'(beat_count + 8'd1);
          end
        end

        if (in_last) begin
          beat_count  <= '0;
          frame_start <= 1'b1;
          tail        <= 1'b1;
        end
      end
    end
  end

  // The word has no reset. It can still catch accept as the packet reset
  // clears it, so it is copied to the b stage before any logic uses it.
  always_ff @(posedge clk_packet) begin
    a_last  <= 1'b0;
    a_abort <= 1'b0;

    if (pad_active) begin
      a_data  <= '0;
      a_bytes <= (pad_index == 3'd7) ? 4'd4 : 4'd8;
      a_last  <= pad_index == 3'd7;
    end else if (accept) begin
      a_data <= in_masked;
      if (oversize || too_long) begin
        a_abort <= 1'b1;
        a_last  <= 1'b1;
      end else if (!in_last || beat_count < 8'd7) begin
        a_bytes <= 4'd8;
      end else if (beat_count >= 8'd8 || in_bytes >= 4'd4) begin
        a_bytes <= in_bytes;
        a_last  <= 1'b1;
      end else begin
        a_bytes <= 4'd4;
        a_last  <= 1'b1;
      end
    end
  end

  // SETTLE STAGE
  // b_valid is the first flop outside the packet reset to sample the input
  // stage, so it can catch a_valid as the reset clears it asynchronously. It
  // therefore drives c_valid alone and has a whole cycle to settle, as the
  // first flop of a synchronizer does. Either value is correct, because a
  // frame that loses its last beat here is rewound once packet_hold is seen.
  logic        b_valid;
  logic [63:0] b_data;
  logic [3:0]  b_bytes;
  logic        b_last;
  logic        b_abort;

  always_ff @(posedge clk_packet or posedge rst_buffer) begin
    if (rst_buffer) b_valid <= 1'b0;
    else            b_valid <= a_valid && !buffer_down && !packet_hold;
  end

  always_ff @(posedge clk_packet) begin
    b_data  <= a_data;
    b_bytes <= a_bytes;
    b_last  <= a_last;
    b_abort <= a_abort;
  end

  // DATA TERM ONE STAGE AHEAD
  logic        c_valid;
  logic [63:0] c_data;
  logic [3:0]  c_bytes;
  logic        c_last;
  logic        c_abort;
  logic [31:0] c_term;

  always_ff @(posedge clk_packet or posedge rst_buffer) begin
    if (rst_buffer) c_valid <= 1'b0;
    else            c_valid <= b_valid;
  end

  always_ff @(posedge clk_packet) begin
    c_data  <= b_data;
    c_bytes <= b_bytes;
    c_last  <= b_last;
    c_abort <= b_abort;
    c_term  <= crc_word_data(b_data);
  end

  // CRC LOOP AND FIFO WRITE
  // Full words advance the state by the 64-bit matrix alone, the data term
  // having been folded a stage earlier. A partial last word is finished one
  // byte per cycle, then the FCS is merged behind its last byte.
  logic [31:0] crc;
  logic [63:0] tail_data;
  logic [63:0] tail_shift;
  logic [2:0]  tail_bytes;     // data bytes in the word the FCS follows
  logic [2:0]  byte_index;
  logic [95:0] merged;
  logic        ram_we;
  logic [67:0] ram_wdata;

  assign merged = {32'h0, tail_data} | ({64'h0, ~crc} << (8 * tail_bytes));

  always_ff @(posedge clk_packet or posedge rst_buffer) begin
    if (rst_buffer) begin
      fcs_state   <= WORDS;
      crc         <= CRC_INIT;
      tail_data   <= '0;
      tail_shift  <= '0;
      tail_bytes  <= '0;
      byte_index  <= '0;
      wr_ptr      <= '0;
      commit_ptr  <= '0;
      frame_done  <= 1'b0;
      ram_we      <= 1'b0;
      ram_wdata   <= '0;
    end else if (buffer_down) begin
      fcs_state   <= WORDS;
      crc         <= CRC_INIT;
      wr_ptr      <= '0;
      commit_ptr  <= '0;
      frame_done  <= 1'b0;
      ram_we      <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      ram_we     <= 1'b0;
      if (ram_we) wr_ptr <= wr_ptr + 10'd1;

      case (fcs_state)
        // A packet reset rewinds the frame coming in, except in the cycle
        // that commits its last word, when there is none.
        WORDS: begin
          if ((packet_hold && !(ram_we && ram_wdata[67])) || (c_valid && c_abort)) begin
            wr_ptr     <= commit_ptr;
            crc        <= CRC_INIT;
            frame_done <= 1'b1;
          end else if (c_valid && c_bytes == 4'd8) begin
            crc       <= crc_word_state(crc) ^ c_term;
            ram_we    <= 1'b1;
            ram_wdata <= {1'b0, 3'd0, c_data};
            if (c_last) begin
              tail_data  <= '0;
              tail_bytes <= '0;
              fcs_state  <= MERGE;
            end
          end else if (c_valid) begin
            tail_data  <= c_data;
            tail_shift <= c_data;
            tail_bytes <= c_bytes[2:0];
            byte_index <= '0;
            fcs_state  <= BYTES;
          end
        end

        BYTES: begin
          crc        <= crc_byte_step(crc, tail_shift[7:0]);
          tail_shift <= tail_shift >> 8;
          byte_index <= byte_index + 3'd1;
          if (byte_index == tail_bytes - 3'd1) fcs_state <= MERGE;
        end

        MERGE: begin
          ram_we <= 1'b1;
          if (tail_bytes <= 3'd4) begin
            ram_wdata  <= {1'b1, tail_bytes + 3'd4, merged[63:0]};
            crc        <= CRC_INIT;
            fcs_state  <= WORDS;
            frame_done <= 1'b1;
          end else begin
            ram_wdata <= {1'b0, 3'd0, merged[63:0]};
            fcs_state <= SPILL;
          end
        end

        default: begin
          ram_we     <= 1'b1;
          ram_wdata  <= {1'b1, tail_bytes - 3'd4, 32'h0, merged[95:64]};
          crc        <= CRC_INIT;
          fcs_state  <= WORDS;
          frame_done <= 1'b1;
        end
      endcase

      // commit with the last word of the frame
      if (ram_we && ram_wdata[67]) commit_ptr <= wr_ptr + 10'd1;
    end
  end

  always_ff @(posedge clk_packet or posedge rst_buffer) begin
    if (rst_buffer) begin
      room_start <= 1'b0;
      room_beat  <= 1'b0;
    end else begin
      room_start <= (wr_ptr - rd_ptr) <= 10'(DEPTH - START_ROOM);
      room_beat  <= (wr_ptr - rd_ptr) <= 10'(DEPTH - 8);
    end
  end

  // BUFFER
  // The buffer is read in clk_packet, where its slow clock-to-output delay
  // fits, and committed words move to the transmit side through a short
  // dual-clock FIFO. The reader is many times faster than the wire, so a
  // frame that has started never runs dry. The block is read every cycle,
  // because a read enable makes synthesis hold the output through a LUT on
  // that slow path, and only a word read on ram_re is ever taken.
  logic        ram_re;
  logic [67:0] ram_rdata;
  logic        in_flight;
  logic        word_write;
  logic [2:0]  word_level;
  logic        word_take;
  logic [67:0] word_next;      // head word, staged
  logic        word_empty;     // no head word staged
  logic [67:0] fifo_data;
  logic        fifo_empty;
  logic        fifo_take;

  dc_ram #(.WIDTH(68), .DEPTH_LOG2(9)) buffer (
    .wr_clk  (clk_packet),
    .wr_en   (ram_we),
    .wr_addr (wr_ptr[8:0]),
    .wr_data (ram_wdata),
    .rd_clk  (clk_packet),
    .rd_en   (1'b1),
    .rd_addr (rd_ptr[8:0]),
    .rd_data (ram_rdata)
  );

  // READ DECISION
  // At most three words are queued, counting the read in flight. Both
  // conditions are registered for the next cycle, allowing for this cycle's
  // read, so the read enable is one gate of flops. Neither can be late in
  // the wrong direction, because the commit pointer never moves back and the
  // FIFO level seen here only lags the reads on the far side.
  logic [9:0] rd_ptr_next;     // rd_ptr + 1
  logic       words_waiting;
  logic       queue_room;

  assign ram_re     = !buffer_down && words_waiting && queue_room;
  assign word_write = in_flight;

  always_ff @(posedge clk_packet or posedge rst_buffer) begin
    if (rst_buffer) begin
      rd_ptr        <= '0;
      rd_ptr_next   <= 10'd1;
      in_flight     <= 1'b0;
      words_waiting <= 1'b0;
      queue_room    <= 1'b0;
    end else if (buffer_down) begin
      rd_ptr        <= '0;
      rd_ptr_next   <= 10'd1;
      in_flight     <= 1'b0;
      words_waiting <= 1'b0;
      queue_room    <= 1'b0;
    end else begin
      in_flight     <= ram_re;
      words_waiting <= ram_re ? commit_ptr != rd_ptr_next : commit_ptr != rd_ptr;
      queue_room    <= word_level + {2'b0, in_flight} + {2'b0, ram_re} < 3'd3;
      if (ram_re) begin
        rd_ptr      <= rd_ptr_next;
        rd_ptr_next <= rd_ptr_next + 10'd1;
      end
    end
  end

  word_fifo words (
    .wr_clk   (clk_packet),
    .wr_rst   (rst_buffer | buffer_down),
    .wr_en    (word_write),
    .wr_data  (ram_rdata),
    .wr_level (word_level),
    .rd_clk   (clk_rgmii_tx),
    .rd_rst   (rst_tx),
    .rd_en    (fifo_take),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty)
  );

  // HEAD WORD
  // The head of the word FIFO is staged in a register, so that the FIFO's
  // read multiplexer and the framing's word load are not one path.
  assign fifo_take = !fifo_empty && (word_empty || word_take);

  always_ff @(posedge clk_rgmii_tx or posedge rst_tx) begin
    if (rst_tx)         word_empty <= 1'b1;
    else if (fifo_take) word_empty <= 1'b0;
    else if (word_take) word_empty <= 1'b1;
  end

  always_ff @(posedge clk_rgmii_tx) begin
    if (fifo_take) word_next <= fifo_data;
  end

  // TRANSMIT SIDE STARTUP
  typedef enum logic [1:0] {REQUEST, RELEASE, RUN} link_state_t;

  link_state_t link_state;

  always_ff @(posedge clk_rgmii_tx or posedge rst_tx) begin
    if (rst_tx) begin
      link_state <= REQUEST;
      tx_up      <= 1'b0;
    end else begin
      case (link_state)
        REQUEST: if (buffer_down_tx) begin
          link_state <= RELEASE;
          tx_up      <= 1'b1;
        end
        RELEASE: if (!buffer_down_tx) link_state <= RUN;
        default: ;
      endcase
    end
  end

  // FRAMING
  typedef enum logic [1:0] {GAP, PREAMBLE, SEND} tx_state_t;

  tx_state_t   tx_state;
  logic [3:0]  gap_count;
  logic [2:0]  preamble_count;
  logic [63:0] word;
  logic [2:0]  bytes_left;     // after the byte on the wire, within this word
  logic        word_last;
  logic        word_ready;

  assign word_ready = (link_state == RUN) && !word_empty;
  assign word_take  = word_ready &&
                      ((tx_state == PREAMBLE && preamble_count == 3'd7) ||
                       (tx_state == SEND && bytes_left == 3'd0 && !word_last));

  always_ff @(posedge clk_rgmii_tx or posedge rst_tx) begin
    if (rst_tx) begin
      tx_state       <= GAP;
      gap_count      <= '0;
      preamble_count <= '0;
      bytes_left     <= '0;
      word_last      <= 1'b0;
      tx_byte        <= '0;
      tx_en          <= 1'b0;
      ev_tx_frame    <= 1'b0;
    end else begin
      ev_tx_frame <= 1'b0;

      case (tx_state)
        GAP: begin
          tx_en   <= 1'b0;
          tx_byte <= 8'h00;
          if (gap_count != 4'd11) begin
            gap_count <= gap_count + 4'd1;
          end else if (word_ready) begin
            tx_state       <= PREAMBLE;
            preamble_count <= '0;
          end
        end

        PREAMBLE: begin
          tx_en          <= 1'b1;
          tx_byte        <= (preamble_count == 3'd7) ? 8'hD5 : 8'h55;
          preamble_count <= preamble_count + 3'd1;
          if (preamble_count == 3'd7) begin
            bytes_left <= word_next[66:64] - 3'd1;
            word_last  <= word_next[67];
            tx_state   <= SEND;
          end
        end

        default: begin
          tx_en      <= 1'b1;
          tx_byte    <= word[7:0];
          bytes_left <= bytes_left - 3'd1;
          if (bytes_left == 3'd0) begin
            if (word_last) begin
              tx_state    <= GAP;
              gap_count   <= '0;
              ev_tx_frame <= 1'b1;
            end else begin
              bytes_left <= word_next[66:64] - 3'd1;
              word_last  <= word_next[67];
            end
          end
        end
      endcase
    end
  end

  // The word register has no reset, which keeps the transmit reset net
  // small. It is loaded before SEND reads it.
  always_ff @(posedge clk_rgmii_tx) begin
    if (tx_state == PREAMBLE && preamble_count == 3'd7) begin
      word <= word_next[63:0];
    end else if (tx_state == SEND) begin
      word <= (bytes_left == 3'd0 && !word_last) ? word_next[63:0] : word >> 8;
    end
  end

endmodule
