// Host logic of the four links on one side of the die, reached over the register bus.
module host_station
  import roe_pkg::*;
#(
  parameter int  SIDE          = 0,             // 0 links 0 to 3, 1 links 4 to 7
  parameter int  STATS_TIMEOUT = 1024,          // clk_ctrl cycles
  localparam int SIDE_LINKS    = LINKS / 2
) (
  // CLOCKS AND RESETS
  input  logic                        clk_ctrl,
  input  logic                        rst_ctrl,
  input  logic                        clk_radio,
  input  logic                        rst_radio,
  input  logic                        clk_packet,
  input  logic                        rst_packet,

  // REGISTER BUS
  input  logic                        bus_write,
  input  logic                        bus_read,
  input  logic [14:0]                 bus_address,
  input  logic [31:0]                 bus_data,
  output logic [31:0]                 bus_read_data,      // zero outside the return cycle

  // STATUS LEVELS TO THE HUB
  output logic                        commit_busy,
  output logic [1:0]                  snap_busy,          // radio [0], packet [1]
  output logic [1:0]                  snap_stale,
  output logic [1:0]                  snap_fresh,
  output logic [SIDE_LINKS-1:0]       mgmt_rx_busy,
  output logic [SIDE_LINKS-1:0]       mgmt_rx_done,
  output logic [SIDE_LINKS-1:0]       mgmt_tx_pending,
  output logic [SIDE_LINKS-1:0]       mgmt_tx_sent,

  // CONFIGURATION IN CLK_RADIO
  output logic [SIDE_LINKS-1:0][31:0] radio_latency_ns,
  output logic [SIDE_LINKS-1:0][7:0]  radio_tx_flow,
  output logic [SIDE_LINKS-1:0]       radio_link_enable,
  output logic [SIDE_LINKS-1:0]       radio_relink_rx,
  output logic [SIDE_LINKS-1:0]       radio_relink_tx,
  output logic                        radio_config_valid,

  // MANAGEMENT WORDS IN CLK_RADIO
  input  logic [SIDE_LINKS-1:0]       link_locked,
  input  logic [SIDE_LINKS-1:0][31:0] link_word,
  input  logic [SIDE_LINKS-1:0]       link_word_valid,
  input  logic [SIDE_LINKS-1:0][3:0]  link_word_index,
  input  logic [SIDE_LINKS-1:0][5:0]  link_bf_index,
  input  logic [SIDE_LINKS-1:0][15:0] link_hfn,

  // EVENTS IN CLK_RADIO
  input  logic [SIDE_LINKS-1:0]       ev_code_error,
  input  logic [SIDE_LINKS-1:0]       ev_disp_error,
  input  logic [SIDE_LINKS-1:0]       ev_retrain,
  input  logic [SIDE_LINKS-1:0]       ev_map_overflow,
  input  logic [SIDE_LINKS-1:0]       ev_idle_slot,
  input  logic [SIDE_LINKS-1:0]       ev_realign,
  input  logic [SIDE_LINKS-1:0]       ev_play_discard,
  input  logic [SIDE_LINKS-1:0]       ev_slip,
  input  logic [SIDE_LINKS-1:0]       ev_map_fill,
  input  logic [SIDE_LINKS-1:0]       ev_play_fill,

  // EVENTS IN CLK_PACKET
  input  logic [SIDE_LINKS-1:0]       ev_map_packet,
  input  logic [SIDE_LINKS-1:0]       ev_map_ecc_corrected,
  input  logic [SIDE_LINKS-1:0]       ev_map_ecc_uncorrected,
  input  logic [SIDE_LINKS-1:0]       ev_accept,
  input  logic [SIDE_LINKS-1:0]       ev_late,
  input  logic [SIDE_LINKS-1:0]       ev_early,
  input  logic [SIDE_LINKS-1:0]       ev_duplicate,
  input  logic [SIDE_LINKS-1:0]       ev_misdirected,
  input  logic [SIDE_LINKS-1:0]       ev_play_ecc_corrected,
  input  logic [SIDE_LINKS-1:0]       ev_play_ecc_uncorrected,
  input  logic [SIDE_LINKS-1:0]       ev_dest_down,

  // RELEASED WORDS IN CLK_RADIO, PLAYOUT TO LINK_TX
  input  logic [SIDE_LINKS-1:0]       rst_link_tx,
  input  logic [SIDE_LINKS-1:0][31:0] release_word,
  input  logic [SIDE_LINKS-1:0]       release_idle,
  input  logic [SIDE_LINKS-1:0][5:0]  release_bf,
  input  logic [SIDE_LINKS-1:0][3:0]  release_index,
  input  logic [SIDE_LINKS-1:0]       release_take,
  output logic [SIDE_LINKS-1:0][31:0] link_tx_word,
  output logic [SIDE_LINKS-1:0]       link_tx_idle
);

  // Outputs of shared blocks that this level does not need are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // REGISTER MAP
  localparam logic [14:0] REG_COMMIT      = 15'h0005;
  localparam logic [14:0] REG_SNAPSHOT    = 15'h0006;
  localparam logic [14:0] REG_MGMT_RX     = 15'h0007;
  localparam logic [14:0] REG_RELINK      = 15'h0009;
  localparam logic [14:0] REG_RELINK_RX   = 15'h0016;
  localparam logic [14:0] REG_RELINK_TX   = 15'h0017;
  localparam logic [14:0] REG_MGMT_TX     = 15'h001E;
  localparam logic [3:0]  PAGE_LATENCY    = 4'h2;      // 0x0020 + link
  localparam logic [3:0]  PAGE_FLOW       = 4'h3;      // 0x0030 + link

  localparam int          FIRST           = SIDE * SIDE_LINKS;
  localparam logic        SIDE_BIT        = SIDE[0];
  localparam logic [31:0] LATENCY_RESET   = 32'd300_000;

  // REQUEST ARRIVAL
  // The hub's request is registered again here, in primitive flops,
  // because synthesis would otherwise merge the two stations' copies into
  // one register that reaches across the die.
  logic        request_write;
  logic        request_read;
  logic [14:0] request_address;
  logic [31:0] request_data;
  logic [48:0] bus_bits;
  logic [48:0] request_bits;

  assign bus_bits = {bus_write, bus_read, bus_address, bus_data};
  assign {request_write, request_read, request_address, request_data} = request_bits;

  for (genvar b = 0; b < 49; b++) begin : arrival
    keep_ff flop (.clk(clk_ctrl), .rst(rst_ctrl), .d(bus_bits[b]), .q(request_bits[b]));
  end

  // ADDRESS DECODE
  // A link page address names link address[2:0], and a management buffer
  // address link address[8:6]. The top bit of either gives the side.
  logic                  link_page;
  logic [1:0]            page_link;
  logic [1:0]            buffer_link;
  logic                  commit;

  assign link_page   = request_address[14:8] == '0 && request_address[3] == 1'b0
                       && request_address[2] == SIDE_BIT;
  assign page_link   = request_address[1:0];
  assign buffer_link = request_address[7:6];
  assign commit      = request_write && request_address == REG_COMMIT && request_data[0];

  // REGISTERS
  logic [SIDE_LINKS-1:0][31:0] staged_latency;
  logic [SIDE_LINKS-1:0][7:0]  staged_tx_flow;
  logic [SIDE_LINKS-1:0]       staged_enable;
  logic [SIDE_LINKS-1:0][31:0] active_latency;
  logic [SIDE_LINKS-1:0][7:0]  active_tx_flow;
  logic [SIDE_LINKS-1:0]       active_enable;
  logic [SIDE_LINKS-1:0]       relink;
  logic [SIDE_LINKS-1:0]       relink_rx;
  logic [SIDE_LINKS-1:0]       relink_tx;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      relink    <= '0;
      relink_rx <= '0;
      relink_tx <= '0;
      for (int m = 0; m < SIDE_LINKS; m++) begin
        staged_latency[m] <= LATENCY_RESET;
        staged_tx_flow[m] <= 8'(FIRST + m);
        active_latency[m] <= LATENCY_RESET;
        active_tx_flow[m] <= 8'(FIRST + m);
      end
      staged_enable <= '1;
      active_enable <= '1;
    end else begin
      if (request_write) begin
        case (request_address)
          REG_RELINK:    relink    <= request_data[FIRST +: SIDE_LINKS];
          REG_RELINK_RX: relink_rx <= request_data[FIRST +: SIDE_LINKS];
          REG_RELINK_TX: relink_tx <= request_data[FIRST +: SIDE_LINKS];
          default: ;
        endcase
      end

      if (request_write && link_page && request_address[7:4] == PAGE_LATENCY) begin
        staged_latency[page_link] <= request_data;
      end
      if (request_write && link_page && request_address[7:4] == PAGE_FLOW) begin
        staged_tx_flow[page_link] <= request_data[7:0];
        staged_enable[page_link]  <= request_data[16];
      end

      if (commit) begin
        active_latency <= staged_latency;
        active_tx_flow <= staged_tx_flow;
        active_enable  <= staged_enable;
      end
    end
  end

  // RADIO CONFIGURATION CROSSING
  // The word is sent again as soon as the previous round ends, so a radio
  // reset is repaired within one round. A link stays in relink and
  // disabled until the first word after a radio reset has arrived.
  localparam int RADIO_BITS = 43 * SIDE_LINKS;

  function automatic logic [RADIO_BITS-1:0] radio_reset();
    logic [RADIO_BITS-1:0] word = '0;
    for (int m = 0; m < SIDE_LINKS; m++) begin
      word[32*m +: 32]                 = LATENCY_RESET;
      word[32*SIDE_LINKS + 8*m +: 8]   = 8'(FIRST + m);
      word[40*SIDE_LINKS + m]          = 1'b1;
    end
    return word;
  endfunction

  logic [RADIO_BITS-1:0] radio_word_src;
  logic [RADIO_BITS-1:0] radio_word;
  logic                  radio_taken;
  logic                  radio_delivered;
  logic                  radio_valid;

  always_comb begin
    radio_word_src = '0;
    for (int m = 0; m < SIDE_LINKS; m++) begin
      radio_word_src[32*m +: 32]               = active_latency[m];
      radio_word_src[32*SIDE_LINKS + 8*m +: 8] = active_tx_flow[m];
    end
    radio_word_src[40*SIDE_LINKS +: SIDE_LINKS] = active_enable;
    radio_word_src[41*SIDE_LINKS +: SIDE_LINKS] = relink | relink_rx;
    radio_word_src[42*SIDE_LINKS +: SIDE_LINKS] = relink | relink_tx;
  end

  host_handshake #(.WIDTH(RADIO_BITS), .RESET_VALUE(radio_reset())) radio_crossing (
    .clk_src    (clk_ctrl),
    .rst_src    (rst_ctrl),
    .send       (1'b1),
    .data_src   (radio_word_src),
    .taken      (radio_taken),
    .delivered  (radio_delivered),
    .clk_dst    (clk_radio),
    .rst_dst    (rst_radio),
    .data_dst   (radio_word),
    .valid_dst  (radio_valid),
    .update_dst ()
  );

  always_comb begin
    for (int m = 0; m < SIDE_LINKS; m++) begin
      radio_latency_ns[m] = radio_word[32*m +: 32];
      radio_tx_flow[m]    = radio_word[32*SIDE_LINKS + 8*m +: 8];
    end
    radio_link_enable  = radio_word[40*SIDE_LINKS +: SIDE_LINKS] & {SIDE_LINKS{radio_valid}};
    radio_relink_rx    = radio_word[41*SIDE_LINKS +: SIDE_LINKS] | {SIDE_LINKS{!radio_valid}};
    radio_relink_tx    = radio_word[42*SIDE_LINKS +: SIDE_LINKS] | {SIDE_LINKS{!radio_valid}};
    radio_config_valid = radio_valid;
  end

  // COMMIT TRACKING
  // A commit never restarts a round. It marks the next word taken as its
  // own and is complete when that word has been delivered.
  logic commit_sent;
  logic commit_waiting;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      commit_waiting <= 1'b0;
      commit_sent    <= 1'b0;
    end else if (commit) begin
      commit_waiting <= 1'b1;
      commit_sent    <= 1'b0;
    end else begin
      if (radio_taken)                    commit_sent    <= 1'b1;
      if (radio_delivered && commit_sent) commit_waiting <= 1'b0;
    end
  end

  // STATISTICS
  // Slot 16 * m + event of each part is slot 16 * (FIRST + m) + event of
  // the register map.
  localparam int COUNTER_SLOTS = 16 * SIDE_LINKS;

  function automatic logic [COUNTER_SLOTS-1:0] slots_used();
    logic [COUNTER_SLOTS-1:0] used = '0;
    for (int m = 0; m < SIDE_LINKS; m++) used[16*m +: 11] = '1;
    return used;
  endfunction

  logic [1:0]             snap_start;
  logic [1:0]             part_busy;
  logic [1:0]             part_stale;
  logic [1:0]             part_fresh;
  logic [1:0][31:0]       stats_data;
  logic [COUNTER_SLOTS-1:0]       radio_events;
  logic [COUNTER_SLOTS-1:0]       packet_events;
  logic [SIDE_LINKS-1:0]  ev_mgmt_sent;

  assign snap_start = (request_write && request_address == REG_SNAPSHOT) ? request_data[1:0] : '0;

  always_comb begin
    radio_events  = '0;
    packet_events = '0;
    for (int m = 0; m < SIDE_LINKS; m++) begin
      radio_events[16*m +: 11]  = {ev_play_fill[m], ev_map_fill[m],
                                   ev_mgmt_sent[m], ev_slip[m], ev_play_discard[m], ev_realign[m],
                                   ev_idle_slot[m], ev_map_overflow[m],
                                   ev_retrain[m], ev_disp_error[m], ev_code_error[m]};
      packet_events[16*m +: 11] = {ev_dest_down[m], ev_play_ecc_uncorrected[m], ev_play_ecc_corrected[m],
                                   ev_misdirected[m], ev_duplicate[m], ev_early[m], ev_late[m],
                                   ev_accept[m], ev_map_ecc_uncorrected[m], ev_map_ecc_corrected[m],
                                   ev_map_packet[m]};
    end
  end

  host_stats #(
    .COUNT        (COUNTER_SLOTS),
    .USED         (slots_used()),
    .STATUS_WIDTH (1),
    .TIMEOUT      (STATS_TIMEOUT)
  ) radio_stats (
    .clk_src     (clk_radio),
    .rst_src     (rst_radio),
    .events      (radio_events),
    .status_src  (1'b0),
    .clk_ctrl    (clk_ctrl),
    .rst_ctrl    (rst_ctrl),
    .snap_start  (snap_start[0]),
    .snap_busy   (part_busy[0]),
    .snap_stale  (part_stale[0]),
    .snap_fresh  (part_fresh[0]),
    .rd_addr     (request_address[5:0]),
    .rd_data     (stats_data[0]),
    .status_ctrl ()
  );

  host_stats #(
    .COUNT        (COUNTER_SLOTS),
    .USED         (slots_used()),
    .STATUS_WIDTH (1),
    .TIMEOUT      (STATS_TIMEOUT)
  ) packet_stats (
    .clk_src     (clk_packet),
    .rst_src     (rst_packet),
    .events      (packet_events),
    .status_src  (1'b0),
    .clk_ctrl    (clk_ctrl),
    .rst_ctrl    (rst_ctrl),
    .snap_start  (snap_start[1]),
    .snap_busy   (part_busy[1]),
    .snap_stale  (part_stale[1]),
    .snap_fresh  (part_fresh[1]),
    .rd_addr     (request_address[5:0]),
    .rd_data     (stats_data[1]),
    .status_ctrl ()
  );

  // MANAGEMENT WORD CAPTURE
  logic [SIDE_LINKS-1:0]       capture_busy;
  logic [SIDE_LINKS-1:0]       capture_done;
  logic [SIDE_LINKS-1:0][31:0] capture_data;
  logic [SIDE_LINKS-1:0][15:0] capture_hfn;
  logic [SIDE_LINKS-1:0]       capture_start;
  logic [SIDE_LINKS-1:0]       capture_cancel;

  assign capture_start  = (request_write && request_address == REG_MGMT_RX) ? request_data[FIRST +: SIDE_LINKS] : '0;
  assign capture_cancel = (request_write && request_address == REG_MGMT_RX) ? request_data[8 + FIRST +: SIDE_LINKS] : '0;

  for (genvar m = 0; m < SIDE_LINKS; m++) begin : mgmt_rx
    host_mgmt_rx capture (
      .clk_radio      (clk_radio),
      .rst_radio      (rst_radio),
      .word           (link_word[m]),
      .word_valid     (link_word_valid[m]),
      .word_index     (link_word_index[m]),
      .bf_index       (link_bf_index[m]),
      .hfn            (link_hfn[m]),
      .locked         (link_locked[m]),
      .clk_ctrl       (clk_ctrl),
      .rst_ctrl       (rst_ctrl),
      .capture_start  (capture_start[m]),
      .capture_cancel (capture_cancel[m]),
      .capture_busy   (capture_busy[m]),
      .capture_done   (capture_done[m]),
      .rd_addr        (request_address[4:0]),
      .rd_data        (capture_data[m]),
      .hfn_held       (capture_hfn[m])
    );
  end

  // MANAGEMENT WORDS TO SEND
  // The buffer's host port serves writes and reads at the request
  // address, because the bus carries one request a cycle.
  logic                  send_write;
  logic [31:0]           send_data;
  logic [SIDE_LINKS-1:0] send_pending;
  logic [SIDE_LINKS-1:0] send_done;
  logic [SIDE_LINKS-1:0] send_start;
  logic [SIDE_LINKS-1:0] send_cancel;

  assign send_write  = request_write && request_address[14:9] == 6'b010_100 && request_address[8] == SIDE_BIT
                       && request_address[5] == 1'b0;
  assign send_start  = (request_write && request_address == REG_MGMT_TX) ? request_data[FIRST +: SIDE_LINKS] : '0;
  assign send_cancel = (request_write && request_address == REG_MGMT_TX) ? request_data[8 + FIRST +: SIDE_LINKS] : '0;

  host_mgmt_tx #(.LINK_COUNT(SIDE_LINKS)) mgmt_tx (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl          (rst_ctrl),
    .buffer_addr       ({buffer_link, request_address[4:0]}),
    .buffer_write      (send_write),
    .buffer_write_data (request_data),
    .buffer_read_data  (send_data),
    .send_start        (send_start),
    .send_cancel       (send_cancel),
    .send_pending      (send_pending),
    .send_done         (send_done),
    .clk_radio         (clk_radio),
    .rst_link          (rst_link_tx),
    .in_word           (release_word),
    .in_idle           (release_idle),
    .in_bf             (release_bf),
    .in_index          (release_index),
    .in_take           (release_take),
    .out_word          (link_tx_word),
    .out_idle          (link_tx_idle),
    .ev_mgmt_sent      (ev_mgmt_sent)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // STATUS LEVELS
  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      commit_busy     <= 1'b0;
      snap_busy       <= '0;
      snap_stale      <= '0;
      snap_fresh      <= '0;
      mgmt_rx_busy    <= '0;
      mgmt_rx_done    <= '0;
      mgmt_tx_pending <= '0;
      mgmt_tx_sent    <= '0;
    end else begin
      commit_busy     <= commit_waiting;
      snap_busy       <= part_busy;
      snap_stale      <= part_stale;
      snap_fresh      <= part_fresh;
      mgmt_rx_busy    <= capture_busy;
      mgmt_rx_done    <= capture_done;
      mgmt_tx_pending <= send_pending;
      mgmt_tx_sent    <= send_done;
    end
  end

  // READ PIPELINE
  // Registers and the RAMs are read in the cycle after arrival, and the
  // word goes back to the hub one cycle later.
  logic        read_held;
  logic [14:0] read_address;
  logic [31:0] register_read;
  logic [31:0] read_result;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      read_held     <= 1'b0;
      read_address  <= '0;
      register_read <= '0;
    end else begin
      read_held     <= request_read;
      read_address  <= request_address;
      register_read <= '0;
      if (link_page && request_address[7:4] == PAGE_LATENCY) register_read <= staged_latency[page_link];
      if (link_page && request_address[7:4] == PAGE_FLOW)    register_read <= 32'(staged_tx_flow[page_link]);
    end
  end

  always_comb begin
    logic [1:0] link;
    link        = read_address[7:6];
    read_result = '0;
    case (read_address[14:12])
      3'd0: read_result = register_read;
      3'd1: begin
        if (read_address[11:9] == '0 && read_address[7:6] == {1'b0, SIDE_BIT}) begin
          read_result = stats_data[read_address[8]];
        end
      end
      3'd2: begin
        if (read_address[11:9] == 3'b000 && read_address[8] == SIDE_BIT) begin
          if (read_address[5] == 1'b0)     read_result = capture_data[link];
          if (read_address[5:0] == 6'd32)  read_result = {16'd0, capture_hfn[link]};
        end
        if (read_address[11:9] == 3'b100 && read_address[8] == SIDE_BIT && read_address[5] == 1'b0) begin
          read_result = send_data;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl)       bus_read_data <= '0;
    else if (read_held) bus_read_data <= read_result;
    else                bus_read_data <= '0;
  end

endmodule
