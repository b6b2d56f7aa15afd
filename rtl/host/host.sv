// Host block: SPI register file, configuration crossings, statistics and status.
module host
  import roe_pkg::*;
#(
  parameter int STATS_TIMEOUT = 1024,   // clk_ctrl cycles
  parameter int CLOCK_TIMEOUT = 1024,   // clk_osc cycles, RXC
  parameter int REF_TIMEOUT   = 128     // clk_osc cycles, reference
) (
  // CLOCKS AND RESETS
  input  logic                    clk_ctrl,
  input  logic                    rst_ctrl,
  input  logic                    clk_osc,
  input  logic                    rst_osc,
  input  logic                    clk_radio,
  input  logic                    rst_radio,
  input  logic                    clk_packet,
  input  logic                    rst_packet,
  input  logic                    clk_rgmii_tx,
  input  logic                    rst_rgmii_tx,
  input  logic [PORTS-1:0]        clk_rgmii_rx,
  input  logic [PORTS-1:0]        rst_rgmii_rx,
  input  logic                    clk_ref,

  // SPI AND INTERRUPT PINS
  input  logic                    spi_sck,
  input  logic                    spi_cs_n,
  input  logic                    spi_mosi,
  output logic                    spi_miso,
  output logic                    spi_miso_oe,
  output logic                    irq_n,

  // CONFIGURATION IN CLK_CTRL
  output logic [LINKS-1:0]        ctrl_relink,        // either direction
  output logic [PORTS-1:0]        ctrl_port_reset,
  output logic                    soft_reset_radio,
  output logic                    soft_reset_packet,
  output logic                    soft_reset_ref,
  output logic [63:0]             next_pps_time,
  output logic                    next_pps_write,
  output logic [31:0]             steer_fraction,
  output logic                    steer_load,

  // CONFIGURATION IN CLK_RADIO
  output logic [LINKS-1:0][31:0]  radio_latency_ns,
  output logic [LINKS-1:0][7:0]   radio_tx_flow,
  output logic [LINKS-1:0]        radio_link_enable,
  output logic [LINKS-1:0]        radio_relink_rx,
  output logic [LINKS-1:0]        radio_relink_tx,
  output logic [47:0]             radio_dst_mac,
  output logic [47:0]             radio_src_mac,
  output logic                    radio_config_valid,

  // CONFIGURATION IN CLK_PACKET
  output logic [LINKS-1:0][7:0]   packet_rx_flow,
  output logic [LINKS-1:0]        packet_link_enable,
  output logic [LINKS-1:0]        packet_relink_tx,
  output logic [PORTS-1:0]        packet_port_reset,
  output logic                    packet_config_valid,

  // STATUS
  input  logic [LINKS-1:0]        link_locked,        // clk_radio
  input  logic [LINKS-1:0][6:0]   link_tap,           // clk_radio
  input  logic [63:0]             time_ns,            // clk_radio
  input  logic                    pps_seen,           // level, any domain
  input  logic                    holdover,           // level, any domain
  input  logic [1:0]              pll_lock,           // asynchronous
  input  logic                    time_valid,         // clk_radio
  input  logic                    dividers_aligned,   // clk_osc
  input  logic                    divider_align_failed, // clk_osc
  input  logic [63:0]             pps_time,           // clk_ctrl
  input  logic                    ev_pps,             // clk_ctrl
  output logic                    osc_ref_lost,
  output logic [PORTS-1:0]        osc_rxc_lost,

  // MANAGEMENT WORDS IN CLK_RADIO
  input  logic [LINKS-1:0][31:0]  link_word,
  input  logic [LINKS-1:0]        link_word_valid,
  input  logic [LINKS-1:0][3:0]   link_word_index,
  input  logic [LINKS-1:0][5:0]   link_bf_index,
  input  logic [LINKS-1:0][15:0]  link_hfn,

  // EVENTS IN CLK_RADIO
  input  logic [LINKS-1:0]        ev_code_error,
  input  logic [LINKS-1:0]        ev_disp_error,
  input  logic [LINKS-1:0]        ev_retrain,
  input  logic [LINKS-1:0]        ev_map_overflow,
  input  logic [LINKS-1:0]        ev_idle_slot,
  input  logic [LINKS-1:0]        ev_realign,
  input  logic [LINKS-1:0]        ev_play_discard,
  input  logic [LINKS-1:0]        ev_slip,
  input  logic [LINKS-1:0]        ev_map_fill,        // mapper fill word after a cut
  input  logic [LINKS-1:0]        ev_play_fill,       // fill word released as idle
  input  logic                    ev_time_jump,

  // EVENTS IN CLK_PACKET
  input  logic [LINKS-1:0]        ev_map_packet,
  input  logic [LINKS-1:0]        ev_map_ecc_corrected,
  input  logic [LINKS-1:0]        ev_map_ecc_uncorrected,
  input  logic [LINKS-1:0]        ev_accept,
  input  logic [LINKS-1:0]        ev_late,
  input  logic [LINKS-1:0]        ev_early,
  input  logic [LINKS-1:0]        ev_duplicate,
  input  logic [LINKS-1:0]        ev_misdirected,
  input  logic [LINKS-1:0]        ev_play_ecc_corrected,
  input  logic [LINKS-1:0]        ev_play_ecc_uncorrected,
  input  logic [LINKS-1:0]        ev_dest_down,
  input  logic [PORTS-1:0]        ev_discard,
  input  logic                    ev_unknown_flow,
  input  logic                    ev_not_radio,
  input  logic                    ev_host_drop,       // frame for the host dropped, buffer full

  // EVENTS IN THE MAC CLOCKS
  input  logic [PORTS-1:0]        ev_tx_frame,        // clk_rgmii_tx
  input  logic [PORTS-1:0]        ev_rx_frame,        // clk_rgmii_rx[p]
  input  logic [PORTS-1:0]        ev_rx_fcs_error,
  input  logic [PORTS-1:0]        ev_rx_overflow,
  input  logic [PORTS-1:0]        ev_rx_length_error,

  // SERVO IN CLK_CTRL
  output logic                    servo_enable,
  output logic [15:0]             servo_gain_p,
  output logic [15:0]             servo_gain_i,
  input  logic [31:0]             servo_phase_error,
  input  logic [31:0]             servo_frequency,
  input  logic                    servo_locked,
  input  logic [31:0]             pps_interval,

  // PHY MANAGEMENT IN CLK_CTRL, LEFT [0] AND RIGHT [1]
  output logic [1:0]              mdc,
  output logic [1:0]              mdio_out,
  output logic [1:0]              mdio_oe,
  input  logic [1:0]              mdio_in,

  // RELEASED WORDS IN CLK_RADIO, PLAYOUT TO LINK_TX
  input  logic [LINKS-1:0]        rst_link_tx,        // link_tx reset of each link
  input  logic [LINKS-1:0][31:0]  release_word,
  input  logic [LINKS-1:0]        release_idle,
  input  logic [LINKS-1:0][5:0]   release_bf,
  input  logic [LINKS-1:0][3:0]   release_index,
  input  logic [LINKS-1:0]        release_take,       // valid and ready
  output logic [LINKS-1:0][31:0]  link_tx_word,
  output logic [LINKS-1:0]        link_tx_idle,

  // HOST FRAMES IN CLK_PACKET
  output logic [63:0]             host_tx_data,
  output logic [7:0]              host_tx_keep,
  output logic                    host_tx_last,
  output logic                    host_tx_valid,
  input  logic                    host_tx_ready,
  output logic [1:0]              host_tx_port,
  input  logic [63:0]             host_rx_data,
  input  logic [7:0]              host_rx_keep,
  input  logic                    host_rx_last,
  input  logic                    host_rx_valid,
  input  logic [1:0]              host_rx_port,
  output logic                    host_rx_space
);

  // REGISTER MAP
  localparam logic [14:0] REG_ID          = 15'h0000;
  localparam logic [14:0] REG_SCRATCH     = 15'h0001;
  localparam logic [14:0] REG_STATUS      = 15'h0002;
  localparam logic [14:0] REG_STICKY      = 15'h0003;
  localparam logic [14:0] REG_IRQ_ENABLE  = 15'h0004;
  localparam logic [14:0] REG_COMMIT      = 15'h0005;
  localparam logic [14:0] REG_SNAPSHOT    = 15'h0006;
  localparam logic [14:0] REG_MGMT_RX     = 15'h0007;
  localparam logic [14:0] REG_PORT_RESET  = 15'h0008;
  localparam logic [14:0] REG_RELINK      = 15'h0009;
  localparam logic [14:0] REG_DST_MAC_HI  = 15'h000A;
  localparam logic [14:0] REG_DST_MAC_LO  = 15'h000B;
  localparam logic [14:0] REG_SRC_MAC_HI  = 15'h000C;
  localparam logic [14:0] REG_SRC_MAC_LO  = 15'h000D;
  localparam logic [14:0] REG_NEXT_PPS_LO = 15'h000E;
  localparam logic [14:0] REG_NEXT_PPS_HI = 15'h000F;
  localparam logic [14:0] REG_TIME_LO     = 15'h0010;
  localparam logic [14:0] REG_TIME_HI     = 15'h0011;
  localparam logic [14:0] REG_PPS_TIME_LO = 15'h0012;
  localparam logic [14:0] REG_PPS_TIME_HI = 15'h0013;
  localparam logic [14:0] REG_PPS_COUNT   = 15'h0014;
  localparam logic [14:0] REG_STEER       = 15'h0015;
  localparam logic [14:0] REG_RELINK_RX   = 15'h0016;
  localparam logic [14:0] REG_RELINK_TX   = 15'h0017;
  localparam logic [14:0] REG_SOFT_RESET  = 15'h0018;
  localparam logic [14:0] REG_SERVO_CTRL  = 15'h0019;
  localparam logic [14:0] REG_SERVO_GAIN  = 15'h001A;
  localparam logic [14:0] REG_SERVO_ERROR = 15'h001B;
  localparam logic [14:0] REG_SERVO_FREQ  = 15'h001C;
  localparam logic [14:0] REG_PPS_INTERVAL = 15'h001D;
  localparam logic [14:0] REG_MGMT_TX     = 15'h001E;
  localparam logic [14:0] REG_MDIO        = 15'h001F;
  localparam logic [14:0] REG_HOST_TX     = 15'h0050;
  localparam logic [14:0] REG_HOST_RX     = 15'h0051;
  localparam logic [11:0] PAGE_LATENCY    = 12'h002;   // 0x0020 + link
  localparam logic [11:0] PAGE_FLOW       = 12'h003;   // 0x0030 + link
  localparam logic [11:0] PAGE_LINK       = 12'h004;   // 0x0040 + link

  localparam logic [31:0] ID_VALUE        = 32'h524F_4501;
  localparam logic [31:0] LATENCY_RESET   = 32'd300_000;
  localparam logic [15:0] GAIN_P_RESET    = 16'h0100;
  localparam logic [15:0] GAIN_I_RESET    = 16'h0010;
  localparam int          DOMAINS         = 3 + PORTS;
  localparam int          FLAGS           = 5 + PORTS;

  // STATISTICS SLOTS
  localparam int RADIO_SLOTS  = 16 * LINKS + 1;
  localparam int PACKET_SLOTS = 16 * LINKS + PORTS + 5;

  function automatic logic [RADIO_SLOTS-1:0] radio_used();
    logic [RADIO_SLOTS-1:0] used = '0;
    for (int n = 0; n < LINKS; n++) used[16*n +: 11] = '1;
    used[16*LINKS] = 1'b1;
    return used;
  endfunction

  function automatic logic [PACKET_SLOTS-1:0] packet_used();
    logic [PACKET_SLOTS-1:0] used = '1;
    for (int n = 0; n < LINKS; n++) used[16*n + 11 +: 5] = '0;
    return used;
  endfunction

  // CONFIGURATION WORDS
  localparam int RADIO_BITS  = 32 * LINKS + 8 * LINKS + 3 * LINKS + 96;
  localparam int PACKET_BITS = 8 * LINKS + 2 * LINKS + PORTS;
  localparam int OSC_BITS    = 2 * FLAGS;

  function automatic logic [RADIO_BITS-1:0] radio_reset();
    logic [RADIO_BITS-1:0] word = '0;
    for (int n = 0; n < LINKS; n++) begin
      word[32*n +: 32]                = LATENCY_RESET;
      word[32*LINKS + 8*n +: 8]       = 8'(n);
      word[40*LINKS + n]              = 1'b1;
    end
    return word;
  endfunction

  function automatic logic [PACKET_BITS-1:0] packet_reset();
    logic [PACKET_BITS-1:0] word = '0;
    for (int n = 0; n < LINKS; n++) begin
      word[8*n +: 8]    = 8'(n);
      word[8*LINKS + n] = 1'b1;
    end
    return word;
  endfunction

  // Outputs of shared blocks that this level does not need are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // SPI
  logic        rd_req;
  logic        wr_req;
  logic [14:0] addr;
  logic [31:0] wr_data;
  logic [31:0] rd_data;
  logic        rd_valid;

  spi_slave spi (
    .clk         (clk_ctrl),
    .rst         (rst_ctrl),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_oe (spi_miso_oe),
    .rd_req      (rd_req),
    .wr_req      (wr_req),
    .addr        (addr),
    .wr_data     (wr_data),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid)
  );

  logic [14:0] read_addr;                      // read pipeline, below
  logic [1:0]  read_stage;

  // WRITE DECODE
  logic write_link_page;
  logic [2:0] write_link;

  assign write_link_page = wr_req && addr[14:8] == '0 && addr[3] == 1'b0;
  assign write_link      = addr[2:0];

  // REGISTERS
  logic [31:0]            scratch;
  logic [FLAGS-1:0]       irq_enable;
  logic [FLAGS-1:0]       clear_pending;
  logic                   enable_pending;
  logic [LINKS-1:0]       relink;
  logic [LINKS-1:0]       relink_rx;
  logic [LINKS-1:0]       relink_tx;
  logic [LINKS-1:0]       relink_rx_any;
  logic [LINKS-1:0]       relink_tx_any;
  logic [2:0]             soft_reset;
  logic [PORTS-1:0]       port_reset;
  logic [LINKS-1:0][31:0] staged_latency;
  logic [LINKS-1:0][7:0]  staged_tx_flow;
  logic [LINKS-1:0][7:0]  staged_rx_flow;
  logic [LINKS-1:0]       staged_enable;
  logic [47:0]            staged_dst_mac;
  logic [47:0]            staged_src_mac;
  logic [LINKS-1:0][31:0] active_latency;
  logic [LINKS-1:0][7:0]  active_tx_flow;
  logic [LINKS-1:0][7:0]  active_rx_flow;
  logic [LINKS-1:0]       active_enable;
  logic [47:0]            active_dst_mac;
  logic [47:0]            active_src_mac;
  logic [31:0]            next_pps_low;
  logic                   commit;
  logic                   osc_taken;

  assign commit = wr_req && addr == REG_COMMIT && wr_data[0];

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      scratch        <= '0;
      irq_enable     <= '0;
      enable_pending <= 1'b0;
      clear_pending  <= '0;
      relink         <= '0;
      relink_rx      <= '0;
      relink_tx      <= '0;
      soft_reset     <= '0;
      port_reset     <= '0;
      staged_dst_mac <= '0;
      staged_src_mac <= '0;
      active_dst_mac <= '0;
      active_src_mac <= '0;
      next_pps_low   <= '0;
      next_pps_time  <= '0;
      next_pps_write <= 1'b0;
      steer_fraction <= '0;
      steer_load     <= 1'b0;
      servo_enable   <= 1'b0;
      servo_gain_p   <= GAIN_P_RESET;
      servo_gain_i   <= GAIN_I_RESET;
      for (int n = 0; n < LINKS; n++) begin
        staged_latency[n] <= LATENCY_RESET;
        staged_tx_flow[n] <= 8'(n);
        staged_rx_flow[n] <= 8'(n);
        active_latency[n] <= LATENCY_RESET;
        active_tx_flow[n] <= 8'(n);
        active_rx_flow[n] <= 8'(n);
      end
      staged_enable  <= '1;
      active_enable  <= '1;
    end else begin
      next_pps_write <= 1'b0;
      steer_load     <= 1'b0;
      if (osc_taken) begin
        clear_pending  <= '0;
        enable_pending <= 1'b0;
      end

      if (wr_req) begin
        case (addr)
          REG_SCRATCH:     scratch        <= wr_data;
          REG_STICKY:      clear_pending  <= (osc_taken ? '0 : clear_pending) | wr_data[FLAGS-1:0];
          REG_IRQ_ENABLE: begin
            irq_enable     <= wr_data[FLAGS-1:0];
            enable_pending <= 1'b1;
          end
          REG_PORT_RESET:  port_reset     <= wr_data[PORTS-1:0];
          REG_RELINK:      relink         <= wr_data[LINKS-1:0];
          REG_RELINK_RX:   relink_rx      <= wr_data[LINKS-1:0];
          REG_RELINK_TX:   relink_tx      <= wr_data[LINKS-1:0];
          REG_SOFT_RESET:  soft_reset     <= wr_data[2:0];
          REG_DST_MAC_HI:  staged_dst_mac[47:32] <= wr_data[15:0];
          REG_DST_MAC_LO:  staged_dst_mac[31:0]  <= wr_data;
          REG_SRC_MAC_HI:  staged_src_mac[47:32] <= wr_data[15:0];
          REG_SRC_MAC_LO:  staged_src_mac[31:0]  <= wr_data;
          REG_NEXT_PPS_LO: next_pps_low   <= wr_data;
          REG_NEXT_PPS_HI: begin
            next_pps_time  <= {wr_data, next_pps_low};
            next_pps_write <= 1'b1;
          end
          REG_STEER: begin
            steer_fraction <= wr_data;
            steer_load     <= 1'b1;
          end
          REG_SERVO_CTRL:  servo_enable   <= wr_data[0];
          REG_SERVO_GAIN: begin
            servo_gain_p <= wr_data[15:0];
            servo_gain_i <= wr_data[31:16];
          end
          default: ;
        endcase
      end

      if (write_link_page && addr[7:4] == PAGE_LATENCY[3:0]) staged_latency[write_link] <= wr_data;
      if (write_link_page && addr[7:4] == PAGE_FLOW[3:0]) begin
        staged_tx_flow[write_link] <= wr_data[7:0];
        staged_rx_flow[write_link] <= wr_data[15:8];
        staged_enable[write_link]  <= wr_data[16];
      end

      // staged flow table and addresses go live together
      if (commit) begin
        active_latency <= staged_latency;
        active_tx_flow <= staged_tx_flow;
        active_rx_flow <= staged_rx_flow;
        active_enable  <= staged_enable;
        active_dst_mac <= staged_dst_mac;
        active_src_mac <= staged_src_mac;
      end
    end
  end

  // RELINK holds both directions of a link.
  assign relink_rx_any     = relink | relink_rx;
  assign relink_tx_any     = relink | relink_tx;
  assign ctrl_relink       = relink_rx_any | relink_tx_any;
  assign ctrl_port_reset   = port_reset;
  assign soft_reset_radio  = soft_reset[0];
  assign soft_reset_packet = soft_reset[1];
  assign soft_reset_ref    = soft_reset[2];

  // RADIO CONFIGURATION CROSSING
  // Both configuration words are sent again as soon as the previous round
  // ends, so a destination reset is repaired within one round.
  logic [RADIO_BITS-1:0]  radio_word_src;
  logic [RADIO_BITS-1:0]  radio_word;
  logic                   radio_taken;
  logic                   radio_delivered;
  logic                   radio_valid;

  always_comb begin
    radio_word_src = '0;
    for (int n = 0; n < LINKS; n++) begin
      radio_word_src[32*n +: 32]          = active_latency[n];
      radio_word_src[32*LINKS + 8*n +: 8] = active_tx_flow[n];
    end
    radio_word_src[40*LINKS +: LINKS]            = active_enable;
    radio_word_src[41*LINKS +: LINKS]            = relink_rx_any;
    radio_word_src[42*LINKS +: LINKS]            = relink_tx_any;
    radio_word_src[43*LINKS +: 48]               = active_src_mac;
    radio_word_src[43*LINKS + 48 +: 48]          = active_dst_mac;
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

  // A link stays in relink until its first configuration word has arrived.
  always_comb begin
    for (int n = 0; n < LINKS; n++) begin
      radio_latency_ns[n] = radio_word[32*n +: 32];
      radio_tx_flow[n]    = radio_word[32*LINKS + 8*n +: 8];
    end
    radio_link_enable  = radio_word[40*LINKS +: LINKS] & {LINKS{radio_valid}};
    radio_relink_rx    = radio_word[41*LINKS +: LINKS] | {LINKS{!radio_valid}};
    radio_relink_tx    = radio_word[42*LINKS +: LINKS] | {LINKS{!radio_valid}};
    radio_src_mac      = radio_word[43*LINKS +: 48];
    radio_dst_mac      = radio_word[43*LINKS + 48 +: 48];
    radio_config_valid = radio_valid;
  end

  // PACKET CONFIGURATION CROSSING
  logic [PACKET_BITS-1:0] packet_word_src;
  logic [PACKET_BITS-1:0] packet_word;
  logic                   packet_taken;
  logic                   packet_delivered;
  logic                   packet_valid;

  always_comb begin
    packet_word_src = '0;
    for (int n = 0; n < LINKS; n++) packet_word_src[8*n +: 8] = active_rx_flow[n];
    packet_word_src[8*LINKS +: LINKS]  = active_enable;
    packet_word_src[9*LINKS +: LINKS]  = relink_tx_any;
    packet_word_src[10*LINKS +: PORTS] = port_reset;
  end

  host_handshake #(.WIDTH(PACKET_BITS), .RESET_VALUE(packet_reset())) packet_crossing (
    .clk_src    (clk_ctrl),
    .rst_src    (rst_ctrl),
    .send       (1'b1),
    .data_src   (packet_word_src),
    .taken      (packet_taken),
    .delivered  (packet_delivered),
    .clk_dst    (clk_packet),
    .rst_dst    (rst_packet),
    .data_dst   (packet_word),
    .valid_dst  (packet_valid),
    .update_dst ()
  );

  always_comb begin
    for (int n = 0; n < LINKS; n++) packet_rx_flow[n] = packet_word[8*n +: 8];
    packet_link_enable  = packet_word[8*LINKS +: LINKS] & {LINKS{packet_valid}};
    packet_relink_tx    = packet_word[9*LINKS +: LINKS] | {LINKS{!packet_valid}};
    packet_port_reset   = packet_word[10*LINKS +: PORTS] | {PORTS{!packet_valid}};
    packet_config_valid = packet_valid;
  end

  // COMMIT TRACKING
  // A commit is complete once each crossing has delivered a word taken
  // after the commit.
  logic [1:0] commit_waiting;
  logic [1:0] commit_sent;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      commit_waiting <= '0;
      commit_sent    <= '0;
    end else if (commit) begin
      commit_waiting <= '1;
      commit_sent    <= '0;
    end else begin
      if (radio_taken)                      commit_sent[0]    <= 1'b1;
      if (radio_delivered && commit_sent[0]) commit_waiting[0] <= 1'b0;
      if (packet_taken)                      commit_sent[1]    <= 1'b1;
      if (packet_delivered && commit_sent[1]) commit_waiting[1] <= 1'b0;
    end
  end

  // STICKY STATUS IN CLK_OSC
  // The flags and the interrupt enables have only the power-on reset, so
  // they survive the relock reset of every other domain and irq_n works
  // while clk_ctrl is stopped. Writes cross from clk_ctrl as one word, and
  // a clear loses to a condition that is still present.
  logic                   pps_seen_osc;
  logic                   pps_seen_last;
  logic [1:0]             pll_unlock_osc;
  logic [FLAGS-1:0]       flag_set;
  logic [FLAGS-1:0]       sticky;
  logic [FLAGS-1:0]       irq_enable_osc;
  logic [OSC_BITS:0]      osc_word;
  logic                   osc_update;
  logic [FLAGS-1:0]       sticky_ctrl;
  logic [FLAGS-1:0]       irq_enable_ctrl;

  // PLL lock is synchronized inverted, so the stages' reset value does not
  // read as an unlock.
  sync_bit #(.WIDTH(3)) osc_level_sync (
    .clk (clk_osc),
    .rst (rst_osc),
    .d   ({pps_seen, ~pll_lock}),
    .q   ({pps_seen_osc, pll_unlock_osc})
  );

  // The reference is watched on bit 4 (640 ns a level) with a short
  // timeout, so a 100 us stop is flagged at every clk_osc from 2.4 to
  // 62 MHz. The window is derived in the specification.
  host_clock_monitor #(.TIMEOUT(REF_TIMEOUT), .TICK_BIT(4)) ref_monitor (
    .clk_watched (clk_ref),
    .clk_osc     (clk_osc),
    .rst_osc     (rst_osc),
    .lost        (osc_ref_lost)
  );

  for (genvar p = 0; p < PORTS; p++) begin : rxc
    host_clock_monitor #(.TIMEOUT(CLOCK_TIMEOUT)) monitor (
      .clk_watched (clk_rgmii_rx[p]),
      .clk_osc     (clk_osc),
      .rst_osc     (rst_osc),
      .lost        (osc_rxc_lost[p])
    );
  end

  host_handshake #(.WIDTH(OSC_BITS + 1)) osc_crossing (
    .clk_src    (clk_ctrl),
    .rst_src    (rst_ctrl),
    .send       (enable_pending || clear_pending != '0),
    .data_src   ({enable_pending, irq_enable, clear_pending}),
    .taken      (osc_taken),
    .delivered  (),
    .clk_dst    (clk_osc),
    .rst_dst    (rst_osc),
    .data_dst   (osc_word),
    .valid_dst  (),
    .update_dst (osc_update)
  );

  assign flag_set = {divider_align_failed,
                     osc_rxc_lost,
                     pps_seen_last && !pps_seen_osc,
                     pll_unlock_osc,
                     osc_ref_lost};

  always_ff @(posedge clk_osc or posedge rst_osc) begin
    if (rst_osc) begin
      pps_seen_last  <= 1'b0;
      sticky         <= '0;
      irq_enable_osc <= '0;
      irq_n          <= 1'b1;
    end else begin
      pps_seen_last <= pps_seen_osc;
      if (osc_update) sticky <= (sticky & ~osc_word[FLAGS-1:0]) | flag_set;
      else            sticky <= sticky | flag_set;
      if (osc_update && osc_word[OSC_BITS]) irq_enable_osc <= osc_word[OSC_BITS-1:FLAGS];
      irq_n <= !(|(sticky & irq_enable_osc));
    end
  end

  sync_bit #(.WIDTH(2 * FLAGS)) sticky_sync (
    .clk (clk_ctrl),
    .rst (rst_ctrl),
    .d   ({irq_enable_osc, sticky}),
    .q   ({irq_enable_ctrl, sticky_ctrl})
  );

  // LIVE STATUS IN CLK_CTRL
  logic             pps_seen_ctrl;
  logic             holdover_ctrl;
  logic [1:0]       pll_lock_ctrl;
  logic [2:0]       timing_ctrl;
  logic [LINKS-1:0] locked_ctrl;

  sync_bit #(.WIDTH(7 + LINKS)) status_sync (
    .clk (clk_ctrl),
    .rst (rst_ctrl),
    .d   ({link_locked, divider_align_failed, dividers_aligned, time_valid, pll_lock, holdover, pps_seen}),
    .q   ({locked_ctrl, timing_ctrl, pll_lock_ctrl, holdover_ctrl, pps_seen_ctrl})
  );

  // PPS TIME AND COUNT
  // A read of PPS_TIME_LO holds the upper half for the next PPS_TIME_HI
  // read, so a PPS between the two reads cannot tear the value.
  logic [31:0] pps_time_high;
  logic [31:0] pps_count;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      pps_time_high <= '0;
      pps_count     <= '0;
    end else begin
      if (read_stage[0] && read_addr == REG_PPS_TIME_LO) pps_time_high <= pps_time[63:32];
      if (ev_pps) pps_count <= pps_count + 32'd1;
    end
  end

  // STATISTICS
  localparam int RADIO_STATUS = 64 + 8 * LINKS;

  logic [DOMAINS-1:0]      snap_start;
  logic [DOMAINS-1:0]      snap_busy;
  logic [DOMAINS-1:0]      snap_stale;
  logic [DOMAINS-1:0]      snap_fresh;
  logic [DOMAINS-1:0][31:0] stats_data;
  logic [7:0]              stats_addr;
  logic [RADIO_SLOTS-1:0]  radio_events;
  logic [PACKET_SLOTS-1:0] packet_events;
  logic [RADIO_STATUS-1:0] radio_status_src;
  logic [RADIO_STATUS-1:0] radio_status;
  logic [LINKS-1:0]        ev_mgmt_sent;
  logic                    ev_host_sent;
  logic                    ev_host_received;

  assign snap_start = (wr_req && addr == REG_SNAPSHOT) ? wr_data[DOMAINS-1:0] : '0;

  always_comb begin
    radio_events  = '0;
    packet_events = '0;
    for (int n = 0; n < LINKS; n++) begin
      radio_events[16*n +: 11] = {ev_play_fill[n], ev_map_fill[n],
                                  ev_mgmt_sent[n], ev_slip[n], ev_play_discard[n], ev_realign[n],
                                  ev_idle_slot[n], ev_map_overflow[n],
                                  ev_retrain[n], ev_disp_error[n], ev_code_error[n]};
      packet_events[16*n +: 11] = {ev_dest_down[n], ev_play_ecc_uncorrected[n], ev_play_ecc_corrected[n],
                                   ev_misdirected[n], ev_duplicate[n], ev_early[n], ev_late[n],
                                   ev_accept[n], ev_map_ecc_uncorrected[n], ev_map_ecc_corrected[n],
                                   ev_map_packet[n]};
      radio_status_src[64 + 8*n +: 8] = {link_locked[n], link_tap[n]};
    end
    packet_events[16*LINKS +: PORTS]  = ev_discard;
    packet_events[16*LINKS + PORTS]     = ev_unknown_flow;
    packet_events[16*LINKS + PORTS + 1] = ev_not_radio;
    packet_events[16*LINKS + PORTS + 2] = ev_host_sent;
    packet_events[16*LINKS + PORTS + 3] = ev_host_received;
    packet_events[16*LINKS + PORTS + 4] = ev_host_drop;
    radio_events[16*LINKS]              = ev_time_jump;
    radio_status_src[63:0] = time_ns;
  end

  host_stats #(
    .COUNT        (RADIO_SLOTS),
    .USED         (radio_used()),
    .STATUS_WIDTH (RADIO_STATUS),
    .TIMEOUT      (STATS_TIMEOUT)
  ) radio_stats (
    .clk_src     (clk_radio),
    .rst_src     (rst_radio),
    .events      (radio_events),
    .status_src  (radio_status_src),
    .clk_ctrl    (clk_ctrl),
    .rst_ctrl    (rst_ctrl),
    .snap_start  (snap_start[0]),
    .snap_busy   (snap_busy[0]),
    .snap_stale  (snap_stale[0]),
    .snap_fresh  (snap_fresh[0]),
    .rd_addr     (stats_addr[$clog2(RADIO_SLOTS)-1:0]),
    .rd_data     (stats_data[0]),
    .status_ctrl (radio_status)
  );

  host_stats #(
    .COUNT        (PACKET_SLOTS),
    .USED         (packet_used()),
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
    .snap_busy   (snap_busy[1]),
    .snap_stale  (snap_stale[1]),
    .snap_fresh  (snap_fresh[1]),
    .rd_addr     (stats_addr[$clog2(PACKET_SLOTS)-1:0]),
    .rd_data     (stats_data[1]),
    .status_ctrl ()
  );

  host_stats #(
    .COUNT        (PORTS),
    .STATUS_WIDTH (1),
    .TIMEOUT      (STATS_TIMEOUT)
  ) rgmii_tx_stats (
    .clk_src     (clk_rgmii_tx),
    .rst_src     (rst_rgmii_tx),
    .events      (ev_tx_frame),
    .status_src  (1'b0),
    .clk_ctrl    (clk_ctrl),
    .rst_ctrl    (rst_ctrl),
    .snap_start  (snap_start[2]),
    .snap_busy   (snap_busy[2]),
    .snap_stale  (snap_stale[2]),
    .snap_fresh  (snap_fresh[2]),
    .rd_addr     (stats_addr[1:0]),
    .rd_data     (stats_data[2]),
    .status_ctrl ()
  );

  for (genvar p = 0; p < PORTS; p++) begin : rgmii_rx
    host_stats #(
      .COUNT        (4),
      .STATUS_WIDTH (1),
      .TIMEOUT      (STATS_TIMEOUT)
    ) stats (
      .clk_src     (clk_rgmii_rx[p]),
      .rst_src     (rst_rgmii_rx[p]),
      .events      ({ev_rx_length_error[p], ev_rx_overflow[p], ev_rx_fcs_error[p], ev_rx_frame[p]}),
      .status_src  (1'b0),
      .clk_ctrl    (clk_ctrl),
      .rst_ctrl    (rst_ctrl),
      .snap_start  (snap_start[3+p]),
      .snap_busy   (snap_busy[3+p]),
      .snap_stale  (snap_stale[3+p]),
      .snap_fresh  (snap_fresh[3+p]),
      .rd_addr     (stats_addr[1:0]),
      .rd_data     (stats_data[3+p]),
      .status_ctrl ()
    );
  end

  // MANAGEMENT WORD BUFFERS
  logic [LINKS-1:0]       mgmt_busy;
  logic [LINKS-1:0]       mgmt_done;
  logic [LINKS-1:0][31:0] mgmt_data;
  logic [LINKS-1:0][15:0] mgmt_hfn;
  logic [4:0]             mgmt_addr;
  logic [LINKS-1:0]       mgmt_start;
  logic [LINKS-1:0]       mgmt_cancel;

  assign mgmt_start  = (wr_req && addr == REG_MGMT_RX) ? wr_data[LINKS-1:0] : '0;
  assign mgmt_cancel = (wr_req && addr == REG_MGMT_RX) ? wr_data[8 +: LINKS] : '0;

  for (genvar n = 0; n < LINKS; n++) begin : mgmt_rx
    host_mgmt_rx capture (
      .clk_radio      (clk_radio),
      .rst_radio      (rst_radio),
      .word           (link_word[n]),
      .word_valid     (link_word_valid[n]),
      .word_index     (link_word_index[n]),
      .bf_index       (link_bf_index[n]),
      .hfn            (link_hfn[n]),
      .locked         (link_locked[n]),
      .clk_ctrl       (clk_ctrl),
      .rst_ctrl       (rst_ctrl),
      .capture_start  (mgmt_start[n]),
      .capture_cancel (mgmt_cancel[n]),
      .capture_busy   (mgmt_busy[n]),
      .capture_done   (mgmt_done[n]),
      .rd_addr        (mgmt_addr),
      .rd_data        (mgmt_data[n]),
      .hfn_held       (mgmt_hfn[n])
    );
  end

  // MANAGEMENT WORDS TO SEND
  // The buffer's host port serves writes and the read pipeline at one
  // address, because a write and a read never fall in the same cycle.
  logic             mgmt_tx_write;
  logic [7:0]       mgmt_tx_addr;
  logic [31:0]      mgmt_tx_data;
  logic [LINKS-1:0] mgmt_tx_pending;
  logic [LINKS-1:0] mgmt_tx_sent;
  logic [LINKS-1:0] mgmt_tx_start;
  logic [LINKS-1:0] mgmt_tx_cancel;

  assign mgmt_tx_write  = wr_req && addr[14:9] == 6'b010_100 && addr[5] == 1'b0;
  assign mgmt_tx_addr   = mgmt_tx_write ? {addr[8:6], addr[4:0]} : {read_addr[8:6], read_addr[4:0]};
  assign mgmt_tx_start  = (wr_req && addr == REG_MGMT_TX) ? wr_data[LINKS-1:0] : '0;
  assign mgmt_tx_cancel = (wr_req && addr == REG_MGMT_TX) ? wr_data[8 +: LINKS] : '0;

  host_mgmt_tx mgmt_tx (
    .clk_ctrl          (clk_ctrl),
    .rst_ctrl          (rst_ctrl),
    .buffer_addr       (mgmt_tx_addr),
    .buffer_write      (mgmt_tx_write),
    .buffer_write_data (wr_data),
    .buffer_read_data  (mgmt_tx_data),
    .send_start        (mgmt_tx_start),
    .send_cancel       (mgmt_tx_cancel),
    .send_pending      (mgmt_tx_pending),
    .send_done         (mgmt_tx_sent),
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

  // HOST FRAMES
  // Lengths outside 60 to 1,514 bytes do not start a send.
  logic        host_tx_start;
  logic        host_tx_busy;
  logic [31:0] host_rx_word;
  logic        host_rx_present;
  logic [10:0] host_rx_length;
  logic [1:0]  host_rx_frame_port;

  assign host_tx_start = wr_req && addr == REG_HOST_TX && !host_tx_busy
                         && wr_data[10:0] >= 11'd60 && wr_data[10:0] <= 11'd1514;

  host_frames frames (
    .clk_ctrl         (clk_ctrl),
    .rst_ctrl         (rst_ctrl),
    .tx_write         (wr_req && addr[14:9] == 6'b011_000),
    .tx_write_addr    (addr[8:0]),
    .tx_write_data    (wr_data),
    .tx_start         (host_tx_start),
    .tx_length        (wr_data[10:0]),
    .tx_port          (wr_data[17:16]),
    .tx_busy          (host_tx_busy),
    .rx_read_addr     (read_addr[9:0]),
    .rx_read_data     (host_rx_word),
    .rx_present       (host_rx_present),
    .rx_length        (host_rx_length),
    .rx_port          (host_rx_frame_port),
    .rx_release       (wr_req && addr == REG_HOST_RX && wr_data[0]),
    .clk_packet       (clk_packet),
    .rst_packet       (rst_packet),
    .host_tx_data     (host_tx_data),
    .host_tx_keep     (host_tx_keep),
    .host_tx_last     (host_tx_last),
    .host_tx_valid    (host_tx_valid),
    .host_tx_ready    (host_tx_ready),
    .host_tx_port     (host_tx_port),
    .host_rx_data     (host_rx_data),
    .host_rx_keep     (host_rx_keep),
    .host_rx_last     (host_rx_last),
    .host_rx_valid    (host_rx_valid),
    .host_rx_port     (host_rx_port),
    .host_rx_space    (host_rx_space),
    .ev_host_sent     (ev_host_sent),
    .ev_host_received (ev_host_received)
  );

  // PHY MANAGEMENT
  logic        mdio_busy;
  logic [15:0] mdio_read_data;
  logic        mdio_no_turnaround;

  host_mdio mdio (
    .clk              (clk_ctrl),
    .rst              (rst_ctrl),
    .start            (wr_req && addr == REG_MDIO),
    .read             (wr_data[11]),
    .bus              (wr_data[10]),
    .phy              (wr_data[9:5]),
    .register_address (wr_data[4:0]),
    .write_data       (wr_data[31:16]),
    .busy             (mdio_busy),
    .read_data        (mdio_read_data),
    .no_turnaround    (mdio_no_turnaround),
    .mdc              (mdc),
    .mdio_out         (mdio_out),
    .mdio_oe          (mdio_oe),
    .mdio_in          (mdio_in)
  );

  // READ PIPELINE
  // The RAMs are read one cycle after the address is registered and the
  // result is ready three cycles after rd_req, far inside the eight
  // turnaround bits.
  logic [31:0] register_value;
  logic [31:0] register_read;
  logic [31:0] read_result;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      read_addr  <= '0;
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], rd_req};
      if (rd_req) read_addr <= addr;
    end
  end

  assign stats_addr = read_addr[7:0];
  assign mgmt_addr  = read_addr[4:0];

  always_comb begin
    logic [2:0] link;
    link           = read_addr[2:0];
    register_value = '0;
    case (read_addr)
      REG_ID:          register_value = ID_VALUE;
      REG_SCRATCH:     register_value = scratch;
      REG_STATUS:      register_value = {16'd0, locked_ctrl, servo_locked, timing_ctrl, pll_lock_ctrl, holdover_ctrl, pps_seen_ctrl};
      REG_STICKY:      register_value = 32'(sticky_ctrl);
      REG_IRQ_ENABLE:  register_value = 32'(irq_enable_ctrl);
      REG_COMMIT:      register_value = {31'd0, |commit_waiting};
      REG_SNAPSHOT:    register_value = {8'd0, 8'(snap_fresh), 8'(snap_stale), 8'(snap_busy)};
      REG_MGMT_RX:     register_value = {16'd0, mgmt_done, mgmt_busy};
      REG_PORT_RESET:  register_value = 32'(port_reset);
      REG_RELINK:      register_value = 32'(relink);
      REG_RELINK_RX:   register_value = 32'(relink_rx);
      REG_RELINK_TX:   register_value = 32'(relink_tx);
      REG_SOFT_RESET:  register_value = 32'(soft_reset);
      REG_DST_MAC_HI:  register_value = {16'd0, staged_dst_mac[47:32]};
      REG_DST_MAC_LO:  register_value = staged_dst_mac[31:0];
      REG_SRC_MAC_HI:  register_value = {16'd0, staged_src_mac[47:32]};
      REG_SRC_MAC_LO:  register_value = staged_src_mac[31:0];
      REG_NEXT_PPS_LO: register_value = next_pps_low;
      REG_NEXT_PPS_HI: register_value = next_pps_time[63:32];
      REG_TIME_LO:     register_value = radio_status[31:0];
      REG_TIME_HI:     register_value = radio_status[63:32];
      REG_PPS_TIME_LO: register_value = pps_time[31:0];
      REG_PPS_TIME_HI: register_value = pps_time_high;
      REG_PPS_COUNT:   register_value = pps_count;
      REG_STEER:       register_value = steer_fraction;
      REG_SERVO_CTRL:  register_value = {31'd0, servo_enable};
      REG_SERVO_GAIN:  register_value = {servo_gain_i, servo_gain_p};
      REG_SERVO_ERROR: register_value = servo_phase_error;
      REG_SERVO_FREQ:  register_value = servo_frequency;
      REG_PPS_INTERVAL: register_value = pps_interval;
      REG_MGMT_TX:     register_value = {16'd0, mgmt_tx_sent, mgmt_tx_pending};
      REG_MDIO:        register_value = {14'd0, mdio_no_turnaround, mdio_busy, mdio_read_data};
      REG_HOST_TX:     register_value = {31'd0, host_tx_busy};
      REG_HOST_RX:     register_value = host_rx_present ? {1'b1, 13'd0, host_rx_frame_port, 5'd0, host_rx_length} : '0;
      default: begin
        if (read_addr[14:8] == '0 && read_addr[3] == 1'b0) begin
          case (read_addr[7:4])
            PAGE_LATENCY[3:0]: register_value = staged_latency[link];
            PAGE_FLOW[3:0]:    register_value = {15'd0, staged_enable[link], staged_rx_flow[link], staged_tx_flow[link]};
            PAGE_LINK[3:0]:    register_value = {24'd0, radio_status[64 + 8*link +: 8]};
            default: ;
          endcase
        end
      end
    endcase
  end

  // Statistics live at 0x1000 + 0x100 * domain + slot, management words
  // at 0x2000 + 0x40 * link + word (received) and 0x2800 + 0x40 * link +
  // word (to send), and the oldest received host frame at 0x3800 + word.
  always_ff @(posedge clk_ctrl) begin
    register_read <= register_value;
  end

  always_comb begin
    logic [3:0] domain;
    domain      = read_addr[11:8];
    read_result = register_read;
    if (read_addr[14:12] == 3'd1) begin
      read_result = '0;
      case (domain)
        4'd0: if (read_addr[7:0] < 8'(RADIO_SLOTS))  read_result = stats_data[0];
        4'd1: if (read_addr[7:0] < 8'(PACKET_SLOTS)) read_result = stats_data[1];
        default: begin
          if (domain < 4'(DOMAINS) && read_addr[7:0] < 8'd4) read_result = stats_data[domain];
        end
      endcase
    end else if (read_addr[14:12] == 3'd2) begin
      read_result = '0;
      if (read_addr[11:9] == '0 && read_addr[5] == 1'b0) read_result = mgmt_data[read_addr[8:6]];
      if (read_addr[11:9] == '0 && read_addr[5:0] == 6'd32) read_result = {16'd0, mgmt_hfn[read_addr[8:6]]};
      if (read_addr[11:9] == 3'b100 && read_addr[5] == 1'b0) read_result = mgmt_tx_data;
    end else if (read_addr[14:12] == 3'd3) begin
      read_result = read_addr[11:10] == 2'b10 ? host_rx_word : '0;
    end
  end

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      rd_data  <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_stage[1];
      if (read_stage[1]) rd_data <= read_result;
    end
  end

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
