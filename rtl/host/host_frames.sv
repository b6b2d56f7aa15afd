// Host frame buffers between the register port and the packet core.
module host_frames (
  // CONTROL DOMAIN
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        tx_write,
  input  logic [8:0]  tx_write_addr,          // 32-bit word of the frame
  input  logic [31:0] tx_write_data,
  input  logic        tx_start,
  input  logic [10:0] tx_length,              // bytes, 60 to 1,514
  input  logic [1:0]  tx_port,
  output logic        tx_busy,
  input  logic [9:0]  rx_read_addr,           // 32-bit word of the oldest frame
  output logic [31:0] rx_read_data,           // one cycle after rx_read_addr
  output logic        rx_present,
  output logic [10:0] rx_length,
  output logic [1:0]  rx_port,
  input  logic        rx_release,

  // PACKET DOMAIN
  input  logic        clk_packet,
  input  logic        rst_packet,
  output logic [63:0] host_tx_data,
  output logic [7:0]  host_tx_keep,
  output logic        host_tx_last,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,
  output logic [1:0]  host_tx_port,
  input  logic [63:0] host_rx_data,
  input  logic [7:0]  host_rx_keep,
  input  logic        host_rx_last,
  input  logic        host_rx_valid,
  input  logic [1:0]  host_rx_port,
  output logic        host_rx_space,
  output logic        ev_host_sent,
  output logic        ev_host_received
);

  localparam int MAX_BEATS = 190;            // 1,518 bytes
  localparam int RING_LOG2 = 9;

  function automatic logic [RING_LOG2:0] to_gray(input logic [RING_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [RING_LOG2:0] from_gray(input logic [RING_LOG2:0] value);
    logic [RING_LOG2:0] binary;
    binary[RING_LOG2] = value[RING_LOG2];
    for (int i = RING_LOG2 - 1; i >= 0; i--) binary[i] = binary[i+1] ^ value[i];
    return binary;
  endfunction

  // TRANSMIT BUFFER
  // Word 2b is the low half of beat b and word 2b+1 the high half.
  logic        fetch;
  logic [7:0]  fetch_beat;
  logic [63:0] fetch_data;

  dc_ram #(.WIDTH(32), .DEPTH_LOG2(8)) tx_low (
    .wr_clk  (clk_ctrl),
    .wr_en   (tx_write && !tx_busy && !tx_write_addr[0]),
    .wr_addr (tx_write_addr[8:1]),
    .wr_data (tx_write_data),
    .rd_clk  (clk_packet),
    .rd_en   (fetch),
    .rd_addr (fetch_beat),
    .rd_data (fetch_data[31:0])
  );

  dc_ram #(.WIDTH(32), .DEPTH_LOG2(8)) tx_high (
    .wr_clk  (clk_ctrl),
    .wr_en   (tx_write && !tx_busy && tx_write_addr[0]),
    .wr_addr (tx_write_addr[8:1]),
    .wr_data (tx_write_data),
    .rd_clk  (clk_packet),
    .rd_en   (fetch),
    .rd_addr (fetch_beat),
    .rd_data (fetch_data[63:32])
  );

  // TRANSMIT REQUEST
  // Length and port are held without reset from the start until the
  // request ends, so the packet side reads them as quasi-static. The
  // acknowledge stages have no reset either, so after a ctrl reset a new
  // start waits for the packet side to drop its acknowledge.
  typedef enum logic [1:0] {TX_IDLE, TX_REQUEST, TX_RELEASE} tx_state_t;

  tx_state_t   tx_state;
  logic [10:0] tx_length_held;
  logic [1:0]  tx_port_held;
  logic        tx_req;
  logic        tx_ack;
  logic [1:0]  tx_ack_stages;
  logic        tx_ack_ctrl;

  always_ff @(posedge clk_ctrl) tx_ack_stages <= {tx_ack_stages[0], tx_ack};
  assign tx_ack_ctrl = tx_ack_stages[1];

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      tx_state <= TX_IDLE;
      tx_req   <= 1'b0;
    end else begin
      case (tx_state)
        TX_IDLE: begin
          if (tx_start && !tx_ack_ctrl) begin
            tx_req   <= 1'b1;
            tx_state <= TX_REQUEST;
          end
        end
        TX_REQUEST: begin
          if (tx_ack_ctrl) begin
            tx_req   <= 1'b0;
            tx_state <= TX_RELEASE;
          end
        end
        TX_RELEASE: begin
          if (!tx_ack_ctrl) tx_state <= TX_IDLE;
        end
        default: tx_state <= TX_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (tx_state == TX_IDLE && tx_start && !tx_ack_ctrl) begin
      tx_length_held <= tx_length;
      tx_port_held   <= tx_port;
    end
  end

  assign tx_busy = tx_state != TX_IDLE || tx_ack_ctrl;

  // TRANSMIT STREAM
  // The RAM output and the output register form a two-stage prefetch, so
  // beats leave back to back while host_tx_ready is high.
  logic       tx_req_packet;
  logic       sending;
  logic [7:0] beats;
  logic [7:0] last_keep;
  logic       ram_valid;
  logic       ram_last;
  logic       move;
  logic       take;

  sync_bit tx_req_sync (.clk(clk_packet), .rst(rst_packet), .d(tx_req), .q(tx_req_packet));

  assign take  = host_tx_valid && host_tx_ready;
  assign move  = ram_valid && (!host_tx_valid || host_tx_ready);
  assign fetch = sending && fetch_beat != beats && (!ram_valid || move);

  always_ff @(posedge clk_packet or posedge rst_packet) begin
    if (rst_packet) begin
      tx_ack        <= 1'b0;
      sending       <= 1'b0;
      beats         <= '0;
      last_keep     <= '0;
      host_tx_port  <= '0;
      fetch_beat    <= '0;
      ram_valid     <= 1'b0;
      ram_last      <= 1'b0;
      host_tx_valid <= 1'b0;
      host_tx_last  <= 1'b0;
      host_tx_keep  <= '0;
      ev_host_sent  <= 1'b0;
    end else begin
      ev_host_sent <= take && host_tx_last;

      if (!sending) begin
        if (!tx_req_packet) begin
          tx_ack <= 1'b0;
        end else if (!tx_ack) begin
          sending      <= 1'b1;
          beats        <= 8'((tx_length_held + 11'd7) >> 3);
          last_keep    <= tx_length_held[2:0] == 3'd0 ? 8'hFF : 8'((9'd1 << tx_length_held[2:0]) - 9'd1);
          host_tx_port <= tx_port_held;
          fetch_beat   <= '0;
        end
      end else if (take && host_tx_last) begin
        sending <= 1'b0;
        tx_ack  <= 1'b1;
      end

      if (fetch) begin
        fetch_beat <= fetch_beat + 8'd1;
        ram_last   <= fetch_beat == beats - 8'd1;
      end

      if (fetch)     ram_valid <= 1'b1;
      else if (move) ram_valid <= 1'b0;

      if (move) begin
        host_tx_valid <= 1'b1;
        host_tx_last  <= ram_last;
        host_tx_keep  <= ram_last ? last_keep : 8'hFF;
      end else if (take) begin
        host_tx_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_packet) begin
    if (move) host_tx_data <= fetch_data;
  end

  // RECEIVE RESETS
  // Either domain's reset empties the receive ring on both sides, and each
  // side stays in reset until both resets have ended.
  logic rst_rx_packet;
  logic rst_rx_ctrl;

  reset_sync rx_packet_reset (.clk(clk_packet), .rst_in(rst_packet | rst_ctrl), .rst_out(rst_rx_packet));
  reset_sync rx_ctrl_reset   (.clk(clk_ctrl),   .rst_in(rst_packet | rst_ctrl), .rst_out(rst_rx_ctrl));

  // RECEIVE FRAMING
  // Frame edges are followed from the packet reset alone, so beats of a
  // frame that began before an empty of the ring are recognized and dropped.
  logic in_frame;
  logic first_beat;

  assign first_beat = host_rx_valid && !in_frame;

  always_ff @(posedge clk_packet or posedge rst_packet) begin
    if (rst_packet)         in_frame <= 1'b0;
    else if (host_rx_valid) in_frame <= !host_rx_last;
  end

  // RECEIVE RING
  // Frames are stored back to back. A frame is committed by writing its
  // length and port into the descriptor ring after its last beat.
  logic [RING_LOG2:0] write_position;
  logic [RING_LOG2:0] frame_start;
  logic [RING_LOG2:0] write_next;
  logic [RING_LOG2:0] released_gray;
  logic [RING_LOG2:0] released_packet;
  logic [RING_LOG2:0] released_beats;
  logic [RING_LOG2:0] used;
  logic               writing;
  logic               accept;
  logic               too_long;
  logic [1:0]         frame_port;
  logic [10:0]        frame_bytes;
  logic [10:0]        bytes_next;
  logic               commit;
  logic [6:0]         descriptor_written;
  logic [6:0]         descriptor_gray;
  logic [6:0]         descriptor_taken_gray;
  logic [6:0]         descriptor_taken_packet;
  logic [6:0]         descriptor_taken;
  logic [6:0]         descriptor_level;
  logic [RING_LOG2:0] read_base;
  logic [RING_LOG2:0] released;
  logic [RING_LOG2-1:0] rx_ram_addr;
  logic [31:0]        rx_low_data;
  logic [31:0]        rx_high_data;
  logic               rx_read_high;

  sync_bit #(.WIDTH(RING_LOG2 + 1)) released_sync (
    .clk (clk_packet),
    .rst (rst_rx_packet),
    .d   (released_gray),
    .q   (released_packet)
  );

  function automatic logic [3:0] keep_bytes(input logic [7:0] keep);
    logic [3:0] total = '0;
    for (int i = 0; i < 8; i++) total += 4'(keep[i]);
    return total;
  endfunction

  assign accept      = host_rx_valid && (first_beat ? host_rx_space : writing);
  assign bytes_next  = (first_beat ? 11'd0 : frame_bytes) + 11'(keep_bytes(host_rx_keep));
  assign too_long    = accept && !host_rx_last && (write_position - frame_start) == (RING_LOG2 + 1)'(MAX_BEATS - 1);
  assign commit      = accept && host_rx_last;
  assign write_next  = too_long ? frame_start : write_position + (RING_LOG2 + 1)'(accept);
  assign used        = write_position - released_beats;
  assign descriptor_level = descriptor_written - descriptor_taken;

  always_ff @(posedge clk_packet or posedge rst_rx_packet) begin
    if (rst_rx_packet) begin
      write_position   <= '0;
      released_beats   <= '0;
      descriptor_written <= '0;
      descriptor_gray  <= '0;
      descriptor_taken <= '0;
      frame_start      <= '0;
      writing          <= 1'b0;
      frame_port       <= '0;
      frame_bytes      <= '0;
      host_rx_space    <= 1'b0;
      ev_host_received <= 1'b0;
    end else begin
      write_position   <= write_next;
      released_beats   <= from_gray(released_packet);
      descriptor_taken <= 7'(from_gray(10'(descriptor_taken_packet)));
      if (commit) begin
        descriptor_written <= descriptor_written + 7'd1;
        descriptor_gray    <= 7'(to_gray(10'(descriptor_written + 7'd1)));
      end
      ev_host_received <= commit;
      if (accept) frame_bytes <= bytes_next;
      if (accept && first_beat) frame_port <= host_rx_port;

      if (commit)               frame_start <= write_next;
      if (commit || too_long)   writing     <= 1'b0;
      else if (accept)          writing     <= 1'b1;

      // The position and level used here trail by a cycle, so one more beat
      // and one more descriptor are kept free.
      host_rx_space <= used < (RING_LOG2 + 1)'(2**RING_LOG2 - MAX_BEATS) && descriptor_level < 7'd63;
    end
  end

  dc_ram #(.WIDTH(32), .DEPTH_LOG2(RING_LOG2)) rx_low (
    .wr_clk  (clk_packet),
    .wr_en   (accept),
    .wr_addr (write_position[RING_LOG2-1:0]),
    .wr_data (host_rx_data[31:0]),
    .rd_clk  (clk_ctrl),
    .rd_en   (1'b1),
    .rd_addr (rx_ram_addr),
    .rd_data (rx_low_data)
  );

  dc_ram #(.WIDTH(32), .DEPTH_LOG2(RING_LOG2)) rx_high (
    .wr_clk  (clk_packet),
    .wr_en   (accept),
    .wr_addr (write_position[RING_LOG2-1:0]),
    .wr_data (host_rx_data[63:32]),
    .rd_clk  (clk_ctrl),
    .rd_en   (1'b1),
    .rd_addr (rx_ram_addr),
    .rd_data (rx_high_data)
  );

  // DESCRIPTORS
  // A descriptor is written only while the ring offers room, which needs
  // two free entries, so the write has no full check. The count crosses in
  // Gray code, and the entry is read one cycle before it is shown.
  (* ram_style = "block" *) logic [12:0] descriptors [64];
  logic [12:0] descriptor;
  logic [6:0]  descriptor_read;
  logic [6:0]  written_ctrl;
  logic        rx_take;

  always_ff @(posedge clk_packet) begin
    if (commit) descriptors[descriptor_written[5:0]] <= {first_beat ? host_rx_port : frame_port, bytes_next};
  end

  sync_bit #(.WIDTH(7)) descriptor_sync (
    .clk (clk_ctrl),
    .rst (rst_rx_ctrl),
    .d   (descriptor_gray),
    .q   (written_ctrl)
  );

  sync_bit #(.WIDTH(7)) taken_sync (
    .clk (clk_packet),
    .rst (rst_rx_packet),
    .d   (descriptor_taken_gray),
    .q   (descriptor_taken_packet)
  );

  assign rx_take = rx_release && rx_present;

  always_ff @(posedge clk_ctrl or posedge rst_rx_ctrl) begin
    if (rst_rx_ctrl) begin
      descriptor_read       <= '0;
      descriptor_taken_gray <= '0;
      rx_present            <= 1'b0;
    end else begin
      if (rx_take) begin
        descriptor_read       <= descriptor_read + 7'd1;
        descriptor_taken_gray <= 7'(to_gray(10'(descriptor_read + 7'd1)));
      end
      rx_present <= !rx_take && written_ctrl != 7'(to_gray(10'(descriptor_read)));
    end
  end

  always_ff @(posedge clk_ctrl) begin
    descriptor <= descriptors[descriptor_read[5:0]];
  end

  assign rx_length = descriptor[10:0];
  assign rx_port   = descriptor[12:11];

  // RECEIVE READ SIDE
  // The read base jumps to the next frame at a release. The pointer sent
  // back to the packet side follows it one beat per cycle, so its Gray
  // code changes by one bit at a time.
  always_ff @(posedge clk_ctrl or posedge rst_rx_ctrl) begin
    if (rst_rx_ctrl) begin
      read_base     <= '0;
      released      <= '0;
      released_gray <= '0;
    end else begin
      if (rx_take) read_base <= read_base + (RING_LOG2 + 1)'((rx_length + 11'd7) >> 3);
      if (released != read_base) begin
        released      <= released + 1'b1;
        released_gray <= to_gray(released + 1'b1);
      end
    end
  end

  assign rx_ram_addr = read_base[RING_LOG2-1:0] + rx_read_addr[RING_LOG2:1];

  always_ff @(posedge clk_ctrl) rx_read_high <= rx_read_addr[0];

  assign rx_read_data = rx_read_high ? rx_high_data : rx_low_data;

endmodule
