// Host hub: SPI port, global registers and the register bus to the two side stations.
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

  // REGISTER BUS TO THE STATIONS, LEFT [0] AND RIGHT [1]
  output logic                    bus_write,
  output logic                    bus_read,
  output logic [14:0]             bus_address,
  output logic [31:0]             bus_data,
  input  logic [1:0][31:0]        station_read_data,

  // STATION STATUS LEVELS
  input  logic [1:0]              station_commit_busy,
  input  logic [1:0][1:0]         station_snap_busy,  // radio [0], packet [1]
  input  logic [1:0][1:0]         station_snap_stale,
  input  logic [1:0][1:0]         station_snap_fresh,
  input  logic [LINKS-1:0]        mgmt_rx_busy,
  input  logic [LINKS-1:0]        mgmt_rx_done,
  input  logic [LINKS-1:0]        mgmt_tx_pending,
  input  logic [LINKS-1:0]        mgmt_tx_sent,

  // CONFIGURATION IN CLK_PACKET
  output logic [LINKS-1:0][7:0]   packet_rx_flow,
  output logic [LINKS-1:0]        packet_link_enable,
  output logic [LINKS-1:0]        packet_relink_tx,
  output logic [PORTS-1:0]        packet_port_reset,
  output logic [47:0]             packet_dst_mac,
  output logic [47:0]             packet_src_mac,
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
  input  logic [23:0]             ref_offset_ppm,     // clk_osc, held for a gate
  input  logic                    ref_offset_toggle,  // clk_osc, flips after each gate
  input  logic                    ref_out_of_range,   // clk_osc
  input  logic [63:0]             pps_time,           // clk_ctrl
  input  logic                    ev_pps,             // clk_ctrl
  output logic                    osc_ref_lost,
  output logic [PORTS-1:0]        osc_rxc_lost,

  // EVENTS IN CLK_RADIO
  input  logic                    ev_time_jump,

  // EVENTS IN CLK_PACKET
  input  logic [PORTS-1:0]        ev_discard,
  input  logic                    ev_unknown_flow,
  input  logic                    ev_not_radio,
  input  logic                    ev_host_drop,       // frame for the host dropped, buffer full
  input  logic [PORTS-1:0]        ev_rx_flushed,      // receive frames lost by a packet reset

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
  localparam logic [14:0] REG_REF_FREQ    = 15'h0052;
  localparam logic [11:0] PAGE_FLOW       = 12'h003;   // 0x0030 + link
  localparam logic [11:0] PAGE_LINK       = 12'h004;   // 0x0040 + link

  localparam logic [31:0] ID_VALUE        = 32'h524F_4501;
  localparam logic [15:0] GAIN_P_RESET    = 16'd10995;   // loop gain 1/4 per second
  localparam logic [15:0] GAIN_I_RESET    = 16'd687;     // 1/64 per second
  localparam int          DOMAINS         = 3 + PORTS;
  localparam int          FLAGS           = 6 + PORTS;

  // STATISTICS SLOTS
  // The hub counts slot 128 of the radio domain and slots 128 and up of the
  // packet domain. The per-link slots below 128 are the stations'.
  localparam int RADIO_SLOTS  = 4;                  // slot 128 only, the rest read 0
  localparam int PACKET_SLOTS = PORTS + 5 + PORTS;  // slots 128 to 140

  // CONFIGURATION WORDS
  localparam int PACKET_BITS = 8 * LINKS + 2 * LINKS + PORTS + 96;
  localparam int OSC_BITS    = 2 * FLAGS;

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
  logic [4:0]  read_stage;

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
  logic [LINKS-1:0][7:0]  staged_rx_flow;
  logic [LINKS-1:0]       staged_enable;
  logic [47:0]            staged_dst_mac;
  logic [47:0]            staged_src_mac;
  logic [LINKS-1:0][7:0]  active_rx_flow;
  logic [LINKS-1:0]       active_enable;
  logic [47:0]            active_dst_mac;
  logic [47:0]            active_src_mac;
  logic [31:0]            next_pps_low;

  // These drive the reset block directly, so they start at their reset
  // value as the device's flops do. Simulation would otherwise hold a
  // random value until the first clk_ctrl edge, because rst_ctrl is high
  // from time zero and never rises.
  /* verilator lint_off PROCASSINIT */
  logic [2:0]             soft_reset = '0;
  logic [PORTS-1:0]       port_reset = '0;
  /* verilator lint_on PROCASSINIT */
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
        staged_rx_flow[n] <= 8'(n);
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

      if (write_link_page && addr[7:4] == PAGE_FLOW[3:0]) begin
        staged_rx_flow[write_link] <= wr_data[15:8];
        staged_enable[write_link]  <= wr_data[16];
      end

      // receive flow table and MAC addresses
      if (commit) begin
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

  // PACKET CONFIGURATION CROSSING
  // The word is sent again as soon as a round ends, so a packet reset is
  // repaired within one round. Until then every link is disabled and in
  // relink, and every port is held.
  logic [PACKET_BITS-1:0] packet_word_src;
  logic [PACKET_BITS-1:0] packet_word;
  logic                   packet_taken;
  logic                   packet_delivered;
  logic                   packet_valid;

  always_comb begin
    packet_word_src = '0;
    for (int n = 0; n < LINKS; n++) packet_word_src[8*n +: 8] = active_rx_flow[n];
    packet_word_src[8*LINKS +: LINKS]            = active_enable;
    packet_word_src[9*LINKS +: LINKS]            = relink_tx_any;
    packet_word_src[10*LINKS +: PORTS]           = port_reset;
    packet_word_src[10*LINKS + PORTS +: 48]      = active_src_mac;
    packet_word_src[10*LINKS + PORTS + 48 +: 48] = active_dst_mac;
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
    packet_src_mac      = packet_word[10*LINKS + PORTS +: 48];
    packet_dst_mac      = packet_word[10*LINKS + PORTS + 48 +: 48];
    packet_config_valid = packet_valid;
  end

  // COMMIT TRACKING
  // A commit is complete once the packet crossing and both stations' radio
  // crossings have delivered a word taken after it. The stations' levels
  // arrive 5 cycles after the write, before a packet round can complete, so
  // COMMIT never reads 0 in between.
  logic       commit_waiting;
  logic       commit_sent;
  logic [1:0] station_committing;
  logic       commit_level;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      commit_waiting <= 1'b0;
      commit_sent    <= 1'b0;
    end else if (commit) begin
      commit_waiting <= 1'b1;
      commit_sent    <= 1'b0;
    end else begin
      if (packet_taken)                    commit_sent    <= 1'b1;
      if (packet_delivered && commit_sent) commit_waiting <= 1'b0;
    end
  end

  assign commit_level = commit_waiting || station_committing != '0;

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

  assign flag_set = {ref_out_of_range,
                     divider_align_failed,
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

  // REFERENCE FREQUENCY
  // The reading is held for a whole 40 ms gate after its toggle flips, so
  // it is taken in clk_ctrl once the synchronized toggle has moved. The
  // first cycles after a ctrl reset only fill the synchronizer, so its
  // start value is never taken for a toggle.
  logic        ref_toggle_ctrl;
  logic        ref_toggle_seen;
  logic [1:0]  ref_settle;
  logic        ref_taken;
  logic [23:0] ref_offset_ctrl;

  sync_bit ref_sync (
    .clk (clk_ctrl),
    .rst (rst_ctrl),
    .d   (ref_offset_toggle),
    .q   (ref_toggle_ctrl)
  );

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      ref_toggle_seen <= 1'b0;
      ref_settle      <= '0;
      ref_taken       <= 1'b0;
      ref_offset_ctrl <= '0;
    end else begin
      ref_toggle_seen <= ref_toggle_ctrl;
      if (ref_settle != 2'd3) begin
        ref_settle <= ref_settle + 2'd1;
      end else if (ref_toggle_ctrl != ref_toggle_seen) begin
        ref_taken       <= 1'b1;
        ref_offset_ctrl <= ref_offset_ppm;
      end
    end
  end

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
  // TIME and LINK are the status word of the hub's radio part, so both are
  // taken in one clk_radio cycle.
  localparam int RADIO_STATUS = 64 + 8 * LINKS;

  logic [DOMAINS-1:0]       snap_start;
  logic [DOMAINS-1:0]       part_busy;
  logic [DOMAINS-1:0]       part_stale;
  logic [DOMAINS-1:0]       part_fresh;
  logic [DOMAINS-1:0]       snap_busy;
  logic [DOMAINS-1:0]       snap_stale;
  logic [DOMAINS-1:0]       snap_fresh;
  logic [DOMAINS-1:0][31:0] stats_data;
  logic [3:0]               stats_addr;
  logic [PACKET_SLOTS-1:0]  packet_events;
  logic [RADIO_STATUS-1:0]  radio_status_src;
  logic [RADIO_STATUS-1:0]  radio_status;
  logic                     ev_host_sent;
  logic                     ev_host_received;

  assign snap_start = (wr_req && addr == REG_SNAPSHOT) ? wr_data[DOMAINS-1:0] : '0;

  always_comb begin
    for (int n = 0; n < LINKS; n++) radio_status_src[64 + 8*n +: 8] = {link_locked[n], link_tap[n]};
    radio_status_src[63:0] = time_ns;
    packet_events = {ev_rx_flushed, ev_host_drop, ev_host_received, ev_host_sent,
                     ev_not_radio, ev_unknown_flow, ev_discard};
  end

  host_stats #(
    .COUNT        (RADIO_SLOTS),
    .USED         (4'b0001),
    .STATUS_WIDTH (RADIO_STATUS),
    .TIMEOUT      (STATS_TIMEOUT)
  ) radio_stats (
    .clk_src     (clk_radio),
    .rst_src     (rst_radio),
    .events      ({3'b000, ev_time_jump}),
    .status_src  (radio_status_src),
    .clk_ctrl    (clk_ctrl),
    .rst_ctrl    (rst_ctrl),
    .snap_start  (snap_start[0]),
    .snap_busy   (part_busy[0]),
    .snap_stale  (part_stale[0]),
    .snap_fresh  (part_fresh[0]),
    .rd_addr     (stats_addr[1:0]),
    .rd_data     (stats_data[0]),
    .status_ctrl (radio_status)
  );

  host_stats #(
    .COUNT        (PACKET_SLOTS),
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
    .rd_addr     (stats_addr[3:0]),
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
    .snap_busy   (part_busy[2]),
    .snap_stale  (part_stale[2]),
    .snap_fresh  (part_fresh[2]),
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
      .snap_busy   (part_busy[3+p]),
      .snap_stale  (part_stale[3+p]),
      .snap_fresh  (part_fresh[3+p]),
      .rd_addr     (stats_addr[1:0]),
      .rd_data     (stats_data[3+p]),
      .status_ctrl ()
    );
  end

  // STATION LEVELS
  // Registered on arrival from across the die. Domains 0 and 1 are busy
  // while any part is, stale if any part timed out, and fresh once every
  // part has completed a pass. The hub's own part of either domain is busy
  // for longer than the 5 cycles that a station's level takes to arrive.
  logic [1:0][1:0]   station_busy;
  logic [1:0][1:0]   station_stale;
  logic [1:0][1:0]   station_fresh;
  logic [LINKS-1:0]  capture_busy;
  logic [LINKS-1:0]  capture_done;
  logic [LINKS-1:0]  send_pending;
  logic [LINKS-1:0]  send_done;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      station_committing <= '0;
      station_busy       <= '0;
      station_stale      <= '0;
      station_fresh      <= '0;
      capture_busy       <= '0;
      capture_done       <= '0;
      send_pending       <= '0;
      send_done          <= '0;
    end else begin
      station_committing <= station_commit_busy;
      station_busy       <= station_snap_busy;
      station_stale      <= station_snap_stale;
      station_fresh      <= station_snap_fresh;
      capture_busy       <= mgmt_rx_busy;
      capture_done       <= mgmt_rx_done;
      send_pending       <= mgmt_tx_pending;
      send_done          <= mgmt_tx_sent;
    end
  end

  always_comb begin
    snap_busy  = part_busy;
    snap_stale = part_stale;
    snap_fresh = part_fresh;
    for (int d = 0; d < 2; d++) begin
      snap_busy[d]  = part_busy[d]  || station_busy[0][d]  || station_busy[1][d];
      snap_stale[d] = part_stale[d] || station_stale[0][d] || station_stale[1][d];
      snap_fresh[d] = part_fresh[d] && station_fresh[0][d] && station_fresh[1][d];
    end
  end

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

  // REGISTER BUS
  // The request is registered here and again on arrival at each station.
  // A station answers the LATENCY page, FLOW bits 7:0, the per-link
  // counters and the management buffers of its own links and drives zero
  // elsewhere. Its word reaches the hub three cycles after the hub's own
  // result, which is held for it.
  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      bus_write   <= 1'b0;
      bus_read    <= 1'b0;
      bus_address <= '0;
      bus_data    <= '0;
    end else begin
      bus_write <= wr_req;
      bus_read  <= rd_req;
      if (rd_req || wr_req) bus_address <= addr;
      if (wr_req)           bus_data    <= wr_data;
    end
  end

  assign read_addr = bus_address;

  // READ PIPELINE
  // Hub registers are sampled in the cycle after rd_req and the RAMs are
  // read one cycle later, as the stations' are after arrival.
  logic [31:0]      register_value;
  logic [31:0]      register_read;
  logic [31:0]      read_result;
  logic [31:0]      hub_read;
  logic [1:0][31:0] station_return;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) read_stage <= '0;
    else          read_stage <= {read_stage[3:0], rd_req};
  end

  assign stats_addr = read_addr[3:0];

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
      REG_COMMIT:      register_value = {31'd0, commit_level};
      REG_SNAPSHOT:    register_value = {8'd0, 8'(snap_fresh), 8'(snap_stale), 8'(snap_busy)};
      REG_MGMT_RX:     register_value = {16'd0, capture_done, capture_busy};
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
      REG_MGMT_TX:     register_value = {16'd0, send_done, send_pending};
      REG_MDIO:        register_value = {14'd0, mdio_no_turnaround, mdio_busy, mdio_read_data};
      REG_HOST_TX:     register_value = {31'd0, host_tx_busy};
      REG_HOST_RX:     register_value = host_rx_present ? {1'b1, 13'd0, host_rx_frame_port, 5'd0, host_rx_length} : '0;
      REG_REF_FREQ:    register_value = {ref_taken, 7'd0, ref_offset_ctrl};
      default: begin
        if (read_addr[14:8] == '0 && read_addr[3] == 1'b0) begin
          case (read_addr[7:4])
            PAGE_FLOW[3:0]: register_value = {15'd0, staged_enable[link], staged_rx_flow[link], 8'd0};
            PAGE_LINK[3:0]: register_value = {24'd0, radio_status[64 + 8*link +: 8]};
            default: ;
          endcase
        end
      end
    endcase
  end

  // Statistics live at 0x1000 + 0x100 * domain + slot, and the oldest
  // received host frame at 0x3800 + word.
  localparam int HOST_RX_WORDS = 380;   // 1,518 bytes
  always_ff @(posedge clk_ctrl) begin
    register_read <= register_value;
  end

  always_comb begin
    logic [3:0] domain;
    logic [7:0] slot;
    domain      = read_addr[11:8];
    slot        = read_addr[7:0];
    read_result = register_read;
    if (read_addr[14:12] == 3'd1) begin
      read_result = '0;
      case (domain)
        4'd0: if (slot[7:2] == 6'b100000) read_result = stats_data[0];
        4'd1: if (slot[7:4] == 4'h8 && slot[3:0] < 4'(PACKET_SLOTS)) read_result = stats_data[1];
        default: begin
          if (domain < 4'(DOMAINS) && slot < 8'd4) read_result = stats_data[domain];
        end
      endcase
    end else if (read_addr[14:12] == 3'd2) begin
      read_result = '0;
    end else if (read_addr[14:12] == 3'd3) begin
      read_result = read_addr[11:10] == 2'b10 && read_addr[9:0] < 10'(HOST_RX_WORDS) ? host_rx_word : '0;
    end
  end

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      hub_read       <= '0;
      station_return <= '0;
      rd_data        <= '0;
      rd_valid       <= 1'b0;
    end else begin
      station_return <= station_read_data;
      if (read_stage[1]) hub_read <= read_result;
      rd_valid <= read_stage[4];
      if (read_stage[4]) rd_data <= hub_read | station_return[0] | station_return[1];
    end
  end

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
