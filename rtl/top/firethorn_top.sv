// Eight-link radio-over-Ethernet fronthaul mapper on the LFE5U-85F.
module firethorn_top
  import roe_pkg::*;
#(
  parameter int TRAIN_DWELL_CYCLES = 512,       // link training dwell per tap, shortened in simulation
  parameter int PPS_PERIOD         = 25000000,  // clk_ref cycles per second, shortened in simulation
  parameter int PPS_TOLERANCE      = 2500,
  parameter int PPS_TIMEOUT        = 27500000
) (
  // REFERENCE AND TIMING (bank 0)
  input  logic        clk_ref,
  input  logic        pps,

  // HOST (bank 0)
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  // LINKS, LVDS P SIDES (0 to 3 bank 7, 4 to 7 bank 2)
  input  logic [7:0]  link_rx,
  output logic [7:0]  link_tx,

  // RGMII (ports 0 and 1 bank 6, 2 and 3 bank 3), port p on bits 4p+3:4p
  input  logic [3:0]  rgmii_rxc,
  input  logic [15:0] rgmii_rxd,
  input  logic [3:0]  rgmii_rx_ctl,
  output logic [3:0]  rgmii_txc,
  output logic [15:0] rgmii_txd,
  output logic [3:0]  rgmii_tx_ctl,

  // PHY MANAGEMENT, LEFT [0] AND RIGHT [1]
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,
  output logic [1:0]  phy_reset_n
);

  // STATUS WITHOUT A REGISTER
  // The host block has no register for these yet. The marker is kept for
  // the grade-7 radio clock.
  /* verilator lint_off UNUSEDSIGNAL */
  logic             ref_present;
  logic             locked_osc;
  logic [PORTS-1:0] rxc_present;
  logic             marker;
  logic             lanes_running;
  logic [LINKS-1:0] ctrl_relink;
  logic [1:0]       radio_config_valid;
  logic             packet_config_valid;
  logic             osc_ref_lost;
  logic [PORTS-1:0] osc_rxc_lost;
  logic             ref_measured;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]      ref_offset_ppm;
  logic             ref_offset_toggle;
  logic             ref_out_of_range;

  // CLOCKS
  logic clk_osc;
  logic clk_edge_left;
  logic clk_edge_right;
  logic clk_radio;
  logic clk_lane_right;
  logic clk_rgmii_tx;
  logic clk_packet;
  logic clk_ctrl;
  logic [PORTS-1:0] clk_rgmii_rx;

  logic pll_reset;
  logic eclk_stop;
  logic divider_reset;
  logic align_reset;
  logic pll_locked;
  logic [1:0] pll_lock;
  logic aligned_left;
  logic aligned_right;
  logic align_failed_left;
  logic align_failed_right;

  clock_tree clocks (
    .clk_ref            (clk_ref),
    .clk_osc            (clk_osc),
    .pll_reset          (pll_reset),
    .eclk_stop          (eclk_stop),
    .divider_reset      (divider_reset),
    .align_reset        (align_reset),
    .pll_locked         (pll_locked),
    .pll_lock           (pll_lock),
    .aligned_left       (aligned_left),
    .aligned_right      (aligned_right),
    .align_failed_left  (align_failed_left),
    .align_failed_right (align_failed_right),
    .clk_edge_left      (clk_edge_left),
    .clk_edge_right     (clk_edge_right),
    .clk_radio          (clk_radio),
    .clk_lane_right     (clk_lane_right),
    .clk_rgmii_tx       (clk_rgmii_tx),
    .clk_packet         (clk_packet),
    .clk_ctrl           (clk_ctrl)
  );

  // RESETS
  logic             lanes_start;
  logic             rst_ref;
  logic             rst_ctrl;
  logic             rst_packet;
  logic             rst_rgmii_tx;
  logic [PORTS-1:0] rst_rgmii_tx_port;
  logic [PORTS-1:0] rst_rgmii_rx;
  logic             rst_radio;
  logic             rst_gearing_left;
  logic             rst_gearing_right;
  logic             rst_lanes;
  logic             rst_osc;
  logic [PORTS-1:0] ctrl_port_reset;
  logic             soft_reset_radio;
  logic             soft_reset_packet;
  logic             soft_reset_ref;
  logic             aligned_osc;
  logic             align_failed_osc;

  resets reset_control (
    .clk_osc             (clk_osc),
    .clk_ref             (clk_ref),
    .pll_reset           (pll_reset),
    .eclk_stop           (eclk_stop),
    .divider_reset       (divider_reset),
    .align_reset         (align_reset),
    .lanes_start         (lanes_start),
    .pll_locked          (pll_locked),
    .aligned_left        (aligned_left),
    .aligned_right       (aligned_right),
    .align_failed_left   (align_failed_left),
    .align_failed_right  (align_failed_right),
    .clk_radio           (clk_radio),
    .clk_lane_right      (clk_lane_right),
    .clk_packet          (clk_packet),
    .clk_ctrl            (clk_ctrl),
    .clk_rgmii_tx        (clk_rgmii_tx),
    .clk_rgmii_rx        (clk_rgmii_rx),
    .soft_reset_all      (1'b0),
    .soft_reset_radio    (soft_reset_radio),
    .soft_reset_packet   (soft_reset_packet),
    .soft_reset_rgmii_tx (1'b0),
    .soft_reset_ref      (soft_reset_ref),
    .soft_reset_port     (ctrl_port_reset),
    .rst_ref             (rst_ref),
    .rst_ctrl            (rst_ctrl),
    .rst_packet          (rst_packet),
    .rst_rgmii_tx        (rst_rgmii_tx),
    .rst_rgmii_tx_port   (rst_rgmii_tx_port),
    .rst_rgmii_rx        (rst_rgmii_rx),
    .rst_radio           (rst_radio),
    .rst_gearing_left    (rst_gearing_left),
    .rst_gearing_right   (rst_gearing_right),
    .rst_lanes           (rst_lanes),
    .rst_osc             (rst_osc),
    .ref_present         (ref_present),
    .locked_osc          (locked_osc),
    .aligned_osc         (aligned_osc),
    .align_failed_osc    (align_failed_osc),
    .rxc_present         (rxc_present)
  );

  // TIME BASE
  // The master count feeds the host. Each link reads its own copy, because
  // one 64-bit bus to every link does not route within a radio cycle.
  logic [63:0] time_ns;
  logic        time_load;
  logic [63:0] time_load_value;
  logic        time_valid;
  logic        ev_time_jump;
  logic [63:0] pps_time;
  logic        ev_pps;
  logic [31:0] steer_fraction;
  logic        steer_load;
  logic        servo_enable;
  logic [15:0] servo_gain_p;
  logic [15:0] servo_gain_i;
  logic [31:0] servo_phase_error;
  logic [31:0] servo_frequency;
  logic        servo_locked;
  logic [31:0] pps_interval;
  logic [LINKS-1:0][63:0] link_time;
  logic [LINKS-1:0][7:0]  link_time_next;     // low byte of link_time a cycle ahead
  logic [LINKS-1:0][LENGTH_BITS-1:0] link_slot_length;
  logic        holdover_radio;
  logic [63:0] next_pps_time;
  logic        next_pps_write;
  logic        pps_seen;
  logic        holdover;

  timebase #(
    .PPS_PERIOD    (PPS_PERIOD),
    .PPS_TOLERANCE (PPS_TOLERANCE),
    .PPS_TIMEOUT   (PPS_TIMEOUT)
  ) time_base (
    .clk_ref         (clk_ref),
    .rst_ref         (rst_ref),
    .pps             (pps),
    .marker          (marker),
    .clk_rgmii_tx    (clk_rgmii_tx),
    .rst_hub         (rst_lanes),
    .clk_radio       (clk_radio),
    .rst_radio       (rst_radio),
    .time_ns         (time_ns),
    .time_load       (time_load),
    .time_load_value (time_load_value),
    .time_valid      (time_valid),
    .holdover_radio  (holdover_radio),
    .ev_time_jump    (ev_time_jump),
    .clk_ctrl        (clk_ctrl),
    .rst_ctrl        (rst_ctrl),
    .next_pps_time   (next_pps_time),
    .next_pps_arm    (next_pps_write),
    .steer_fraction  (steer_fraction),
    .steer_load      (steer_load),
    .servo_enable    (servo_enable),
    .servo_gain_p    (servo_gain_p),
    .servo_gain_i    (servo_gain_i),
    .servo_phase_error (servo_phase_error),
    .servo_frequency (servo_frequency),
    .servo_locked    (servo_locked),
    .pps_interval    (pps_interval),
    .pps_time        (pps_time),
    .ev_pps          (ev_pps),
    .pps_seen        (pps_seen),
    .holdover        (holdover),
    .clk_osc         (clk_osc),
    .rst_osc         (rst_osc),
    .ref_offset_ppm    (ref_offset_ppm),
    .ref_offset_toggle (ref_offset_toggle),
    .ref_measured      (ref_measured),
    .ref_out_of_range  (ref_out_of_range)
  );

  // LANE I/O
  logic [LINKS-1:0][3:0] rx_bits;
  logic [LINKS-1:0][3:0] tx_bits;
  logic [LINKS-1:0]      delay_load_n;
  logic [LINKS-1:0]      delay_move;
  logic [LINKS-1:0]      delay_direction;
  logic [LINKS-1:0]      delay_limit;

  lane_io lanes (
    .clk_edge_left     (clk_edge_left),
    .clk_edge_right    (clk_edge_right),
    .clk_radio         (clk_radio),
    .clk_lane_right    (clk_lane_right),
    .clk_rgmii_tx      (clk_rgmii_tx),
    .rst_gearing_left  (rst_gearing_left),
    .rst_gearing_right (rst_gearing_right),
    .rst_lanes         (rst_lanes),
    .lanes_start       (lanes_start),
    .lanes_running     (lanes_running),
    .lane_rx           (link_rx),
    .lane_tx           (link_tx),
    .rx_bits           (rx_bits),
    .tx_bits           (tx_bits),
    .delay_load_n      (delay_load_n),
    .delay_move        (delay_move),
    .delay_direction   (delay_direction),
    .delay_limit       (delay_limit)
  );

  // HOST CONFIGURATION
  logic [LINKS-1:0][31:0] radio_latency_ns;
  logic [LINKS-1:0][7:0]  radio_tx_flow;
  logic [LINKS-1:0]       radio_link_enable;
  logic [LINKS-1:0]       radio_relink_rx;
  logic [LINKS-1:0]       radio_relink_tx;
  logic [LINKS-1:0][7:0]  packet_rx_flow;
  logic [LINKS-1:0]       packet_link_enable;
  logic [LINKS-1:0]       packet_relink_tx;
  logic [PORTS-1:0]       packet_port_reset;
  logic [47:0]            packet_dst_mac;
  logic [47:0]            packet_src_mac;

  // RECEIVE LINKS
  logic [LINKS-1:0][31:0] link_word;
  logic [LINKS-1:0]       link_word_valid;
  logic [LINKS-1:0][3:0]  link_word_index;
  logic [LINKS-1:0][5:0]  link_bf_index;
  logic [LINKS-1:0][15:0] link_hfn;
  logic [LINKS-1:0][63:0] link_word_time;
  logic [LINKS-1:0]       link_locked;
  logic [LINKS-1:0][6:0]  link_tap;
  logic [LINKS-1:0]       ev_code_error;
  logic [LINKS-1:0]       ev_disp_error;
  logic [LINKS-1:0]       ev_retrain;

  // MAPPERS
  logic [LINKS-1:0][63:0] map_data;
  logic [LINKS-1:0][7:0]  map_keep;
  logic [LINKS-1:0]       map_last;
  logic [LINKS-1:0]       map_valid;
  logic [LINKS-1:0]       map_ready;
  logic [LINKS-1:0]       ev_map_overflow;
  logic [LINKS-1:0]       ev_map_packet;
  logic [LINKS-1:0]       ev_map_ecc_corrected;
  logic [LINKS-1:0]       ev_map_ecc_uncorrected;

  // PLAYOUTS AND TRANSMIT LINKS
  logic [63:0]            play_data;
  logic [7:0]             play_keep;
  logic                   play_last;
  logic [LINKS-1:0]       play_valid;
  logic [LINKS-1:0]       play_down;
  logic [LINKS-1:0][31:0] release_word;
  logic [LINKS-1:0]       release_idle;
  logic [LINKS-1:0][31:0] link_tx_word;       // release word after management substitution
  logic [LINKS-1:0]       link_tx_idle;
  logic [LINKS-1:0][5:0]  release_bf;
  logic [LINKS-1:0][3:0]  release_index;
  logic [LINKS-1:0][63:0] release_time;
  logic [LINKS-1:0]       release_align;
  logic [LINKS-1:0]       release_valid;
  logic [LINKS-1:0]       release_ready;
  logic [LINKS-1:0]       ev_accept;
  logic [LINKS-1:0]       ev_late;
  logic [LINKS-1:0]       ev_early;
  logic [LINKS-1:0]       ev_duplicate;
  logic [LINKS-1:0]       ev_misdirected;
  logic [LINKS-1:0]       ev_play_ecc_corrected;
  logic [LINKS-1:0]       ev_play_ecc_uncorrected;
  logic [LINKS-1:0]       ev_idle_slot;
  logic [LINKS-1:0]       ev_realign;
  logic [LINKS-1:0]       ev_play_discard;
  logic [LINKS-1:0]       ev_slip;
  logic [LINKS-1:0]       ev_map_fill;
  logic [LINKS-1:0]       ev_play_fill;

  // Relink is a soft reset of one direction of a link. The receive side is
  // link_rx and the mapper, the transmit side the playout and link_tx. The
  // mapper takes the relink on its radio side only, because a reset of its
  // packet side would cut the frame it is sending and stall the port.
  logic [LINKS-1:0] rst_rx_radio;
  logic [LINKS-1:0] rst_tx_radio;
  logic [LINKS-1:0] rst_tx_packet;

  for (genvar n = 0; n < LINKS; n++) begin : g_link
    // events as each unit gives them, registered in the event stage below
    logic ev_code_error_link;
    logic ev_disp_error_link;
    logic ev_retrain_link;
    logic ev_map_overflow_link;
    logic ev_idle_slot_link;
    logic ev_realign_link;
    logic ev_play_discard_link;
    logic ev_slip_link;
    logic ev_map_fill_link;
    logic ev_play_fill_link;
    logic ev_map_packet_link;
    logic ev_map_ecc_corrected_link;
    logic ev_map_ecc_uncorrected_link;
    logic ev_accept_link;
    logic ev_late_link;
    logic ev_early_link;
    logic ev_duplicate_link;
    logic ev_misdirected_link;
    logic ev_play_ecc_corrected_link;
    logic ev_play_ecc_uncorrected_link;

    // LINK RESETS
    // The relink bits come from the host's configuration word through
    // logic, so each is registered here and combined with the domain reset
    // in front of a synchronizer of the link's own. The reset pins of the
    // link are then driven by a nearby flop instead of a LUT fed across
    // the die.
    logic relink_rx_radio;
    logic relink_tx_radio;
    logic relink_tx_packet;

    always_ff @(posedge clk_radio or posedge rst_radio) begin
      if (rst_radio) begin
        relink_rx_radio <= 1'b1;
        relink_tx_radio <= 1'b1;
      end else begin
        relink_rx_radio <= radio_relink_rx[n];
        relink_tx_radio <= radio_relink_tx[n];
      end
    end

    always_ff @(posedge clk_packet or posedge rst_packet) begin
      if (rst_packet) relink_tx_packet <= 1'b1;
      else            relink_tx_packet <= packet_relink_tx[n];
    end

    reset_sync rx_radio_reset  (.clk(clk_radio),  .rst_in(rst_radio | relink_rx_radio),   .rst_out(rst_rx_radio[n]));
    reset_sync tx_radio_reset  (.clk(clk_radio),  .rst_in(rst_radio | relink_tx_radio),   .rst_out(rst_tx_radio[n]));
    reset_sync tx_packet_reset (.clk(clk_packet), .rst_in(rst_packet | relink_tx_packet), .rst_out(rst_tx_packet[n]));

    time_replica #(
      .RESET_VALUE (64'(2 * (n + 1)))
    ) link_clock (
      .clk_radio     (clk_radio),
      .rst_radio     (rst_radio),
      .load          (time_load),
      .load_time     (time_load_value),
      .time_ns       (link_time[n]),
      .time_low_next (link_time_next[n]),
      .slot_length   (link_slot_length[n])
    );

    link_rx #(
      .TRAIN_DWELL_CYCLES (TRAIN_DWELL_CYCLES)
    ) receiver (
      .clk             (clk_radio),
      .rst             (rst_radio),
      .rx_bits         (rx_bits[n]),
      .time_ns         (link_time[n]),
      .relink          (radio_relink_rx[n]),
      .delay_load_n    (delay_load_n[n]),
      .delay_move      (delay_move[n]),
      .delay_direction (delay_direction[n]),
      .delay_limit     (delay_limit[n]),
      .word            (link_word[n]),
      .word_valid      (link_word_valid[n]),
      .word_index      (link_word_index[n]),
      .bf_index        (link_bf_index[n]),
      .hfn             (link_hfn[n]),
      .word_time       (link_word_time[n]),
      .locked          (link_locked[n]),
      .tap             (link_tap[n]),
      .ev_code_error   (ev_code_error_link),
      .ev_disp_error   (ev_disp_error_link),
      .ev_retrain      (ev_retrain_link)
    );

    mapper packetizer (
      .clk_radio          (clk_radio),
      .rst_radio          (rst_rx_radio[n]),
      .word               (link_word[n]),
      .word_valid         (link_word_valid[n]),
      .word_index         (link_word_index[n]),
      .bf_index           (link_bf_index[n]),
      .hfn                (link_hfn[n]),
      .word_time          (link_word_time[n]),
      .locked             (link_locked[n] & radio_link_enable[n]),
      .latency_ns         (radio_latency_ns[n]),
      .flow               (radio_tx_flow[n]),
      .holdover           (holdover_radio),
      .ev_overflow        (ev_map_overflow_link),
      .ev_fill_word       (ev_map_fill_link),
      .clk_packet         (clk_packet),
      .rst_packet         (rst_packet),
      .dst_mac            (packet_dst_mac),
      .src_mac            (packet_src_mac),
      .out_data           (map_data[n]),
      .out_keep           (map_keep[n]),
      .out_last           (map_last[n]),
      .out_valid          (map_valid[n]),
      .out_ready          (map_ready[n]),
      .ev_packet          (ev_map_packet_link),
      .ev_ecc_corrected   (ev_map_ecc_corrected_link),
      .ev_ecc_uncorrected (ev_map_ecc_uncorrected_link)
    );

    // RING INPUT STAGE
    // The classifier's stream goes to every ring. A copy per ring, loaded
    // only on the ring's own beats, keeps the broadcast net to eight
    // register groups, and the differing loads stop synthesis merging them.
    logic [63:0] stage_data;
    logic [7:0]  stage_keep;
    logic        stage_last;
    logic        stage_valid;

    always_ff @(posedge clk_packet) begin
      if (play_valid[n]) begin
        stage_data <= play_data;
        stage_keep <= play_keep;
        stage_last <= play_last;
      end
    end

    always_ff @(posedge clk_packet or posedge rst_packet) begin
      if (rst_packet) stage_valid <= 1'b0;
      else            stage_valid <= play_valid[n];
    end

    playout release_buffer (
      .clk_packet         (clk_packet),
      .rst_packet         (rst_tx_packet[n]),
      .in_data            (stage_data),
      .in_keep            (stage_keep),
      .in_last            (stage_last),
      .in_valid           (stage_valid),
      .flow               (packet_rx_flow[n]),
      .in_down            (play_down[n]),
      .ev_accept          (ev_accept_link),
      .ev_late            (ev_late_link),
      .ev_early           (ev_early_link),
      .ev_duplicate       (ev_duplicate_link),
      .ev_misdirected     (ev_misdirected_link),
      .ev_ecc_corrected   (ev_play_ecc_corrected_link),
      .ev_ecc_uncorrected (ev_play_ecc_uncorrected_link),
      .clk_radio          (clk_radio),
      .rst_radio          (rst_tx_radio[n]),
      .time_ns            (link_time[n]),
      .time_jump          (ev_time_jump),
      .slot_length        (link_slot_length[n]),
      .word               (release_word[n]),
      .word_idle          (release_idle[n]),
      .word_bf            (release_bf[n]),
      .word_index         (release_index[n]),
      .word_time          (release_time[n]),
      .word_align         (release_align[n]),
      .word_valid         (release_valid[n]),
      .word_ready         (release_ready[n]),
      .ev_idle_slot       (ev_idle_slot_link),
      .ev_realign         (ev_realign_link),
      .ev_discard         (ev_play_discard_link),
      .ev_fill_word       (ev_play_fill_link)
    );

    link_tx transmitter (
      .clk           (clk_radio),
      .rst           (rst_tx_radio[n]),
      .time_ns       (link_time[n]),
      .time_low_next (link_time_next[n]),
      .word          (link_tx_word[n]),
      .word_idle     (link_tx_idle[n]),
      .word_bf       (release_bf[n]),
      .word_index    (release_index[n]),
      .word_time     (release_time[n]),
      .word_align    (release_align[n]),
      .word_valid    (release_valid[n]),
      .word_ready    (release_ready[n]),
      .tx_bits       (tx_bits[n]),
      .ev_slip       (ev_slip_link)
    );
    // EVENT STAGE
    // Every event is registered beside its link before it travels to the
    // host's counters in the middle of the die, so no event logic shares a
    // path with that route.

    always_ff @(posedge clk_radio or posedge rst_radio) begin
      if (rst_radio) begin
        ev_code_error[n]             <= 1'b0;
        ev_disp_error[n]             <= 1'b0;
        ev_retrain[n]                <= 1'b0;
        ev_map_overflow[n]           <= 1'b0;
        ev_idle_slot[n]              <= 1'b0;
        ev_realign[n]                <= 1'b0;
        ev_play_discard[n]           <= 1'b0;
        ev_slip[n]                   <= 1'b0;
        ev_map_fill[n]               <= 1'b0;
        ev_play_fill[n]              <= 1'b0;
      end else begin
        ev_code_error[n]             <= ev_code_error_link;
        ev_disp_error[n]             <= ev_disp_error_link;
        ev_retrain[n]                <= ev_retrain_link;
        ev_map_overflow[n]           <= ev_map_overflow_link;
        ev_idle_slot[n]              <= ev_idle_slot_link;
        ev_realign[n]                <= ev_realign_link;
        ev_play_discard[n]           <= ev_play_discard_link;
        ev_slip[n]                   <= ev_slip_link;
        ev_map_fill[n]               <= ev_map_fill_link;
        ev_play_fill[n]              <= ev_play_fill_link;
      end
    end

    always_ff @(posedge clk_packet or posedge rst_packet) begin
      if (rst_packet) begin
        ev_map_packet[n]             <= 1'b0;
        ev_map_ecc_corrected[n]      <= 1'b0;
        ev_map_ecc_uncorrected[n]    <= 1'b0;
        ev_accept[n]                 <= 1'b0;
        ev_late[n]                   <= 1'b0;
        ev_early[n]                  <= 1'b0;
        ev_duplicate[n]              <= 1'b0;
        ev_misdirected[n]            <= 1'b0;
        ev_play_ecc_corrected[n]     <= 1'b0;
        ev_play_ecc_uncorrected[n]   <= 1'b0;
      end else begin
        ev_map_packet[n]             <= ev_map_packet_link;
        ev_map_ecc_corrected[n]      <= ev_map_ecc_corrected_link;
        ev_map_ecc_uncorrected[n]    <= ev_map_ecc_uncorrected_link;
        ev_accept[n]                 <= ev_accept_link;
        ev_late[n]                   <= ev_late_link;
        ev_early[n]                  <= ev_early_link;
        ev_duplicate[n]              <= ev_duplicate_link;
        ev_misdirected[n]            <= ev_misdirected_link;
        ev_play_ecc_corrected[n]     <= ev_play_ecc_corrected_link;
        ev_play_ecc_uncorrected[n]   <= ev_play_ecc_uncorrected_link;
      end
    end

  end

  // PACKET CORE
  logic [PORTS-1:0][63:0] port_tx_data;
  logic [PORTS-1:0][7:0]  port_tx_keep;
  logic [PORTS-1:0]       port_tx_last;
  logic [PORTS-1:0]       port_tx_valid;
  logic [PORTS-1:0]       port_tx_ready;
  logic [PORTS-1:0]       port_tx_down;
  logic [PORTS-1:0][63:0] port_rx_data;
  logic [PORTS-1:0][7:0]  port_rx_keep;
  logic [PORTS-1:0]       port_rx_last;
  logic [PORTS-1:0]       port_rx_valid;
  logic [PORTS-1:0]       port_rx_ready;
  logic [PORTS-1:0]       ev_discard;
  logic                   ev_unknown_flow;
  logic                   ev_not_radio;
  logic [LINKS-1:0]       ev_dest_down;
  logic [63:0]            host_tx_data;
  logic [7:0]             host_tx_keep;
  logic                   host_tx_last;
  logic                   host_tx_valid;
  logic                   host_tx_ready;
  logic [1:0]             host_tx_port;
  logic [63:0]            host_rx_data;
  logic [7:0]             host_rx_keep;
  logic                   host_rx_last;
  logic                   host_rx_valid;
  logic [1:0]             host_rx_port;
  logic                   host_rx_space;
  logic                   ev_host_drop;
  // The host counts the frames it sends and takes itself.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS-1:0]       ev_host_sent;
  logic                   ev_host_frame;
  /* verilator lint_on UNUSEDSIGNAL */

  scheduler egress (
    .clk        (clk_packet),
    .rst        (rst_packet),
    .in_data    (map_data),
    .in_keep    (map_keep),
    .in_last    (map_last),
    .in_valid   (map_valid),
    .in_ready   (map_ready),
    .host_data  (host_tx_data),
    .host_keep  (host_tx_keep),
    .host_last  (host_tx_last),
    .host_valid (host_tx_valid),
    .host_ready (host_tx_ready),
    .host_port  (host_tx_port),
    .out_data   (port_tx_data),
    .out_keep   (port_tx_keep),
    .out_last   (port_tx_last),
    .out_valid  (port_tx_valid),
    .out_ready  (port_tx_ready),
    .port_down    (port_tx_down),
    .ev_discard   (ev_discard),
    .ev_host_sent (ev_host_sent)
  );

  classifier ingress (
    .clk             (clk_packet),
    .rst             (rst_packet),
    .in_data         (port_rx_data),
    .in_keep         (port_rx_keep),
    .in_last         (port_rx_last),
    .in_valid        (port_rx_valid),
    .in_ready        (port_rx_ready),
    .link_flow       (packet_rx_flow),
    .link_enable     (packet_link_enable),
    .playout_data    (play_data),
    .playout_keep    (play_keep),
    .playout_last    (play_last),
    .playout_valid   (play_valid),
    .playout_down    (play_down),
    .host_data       (host_rx_data),
    .host_keep       (host_rx_keep),
    .host_last       (host_rx_last),
    .host_valid      (host_rx_valid),
    .host_port       (host_rx_port),
    .host_space      (host_rx_space),
    .ev_not_radio    (ev_not_radio),
    .ev_unknown_flow (ev_unknown_flow),
    .ev_dest_down    (ev_dest_down),
    .ev_host_frame   (ev_host_frame),
    .ev_host_drop    (ev_host_drop)
  );


  // PORTS
  logic [PORTS-1:0]      rst_port_packet;
  logic [PORTS-1:0]      ev_tx_frame;
  logic [PORTS-1:0]      ev_rx_frame;
  logic [PORTS-1:0]      ev_rx_fcs_error;
  logic [PORTS-1:0]      ev_rx_overflow;
  logic [PORTS-1:0]      ev_rx_length_error;
  logic [PORTS-1:0]      ev_rx_flushed;        // clk_packet, packet slots 137 to 140

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic port_reset_packet;

    always_ff @(posedge clk_packet or posedge rst_packet) begin
      if (rst_packet) port_reset_packet <= 1'b1;
      else            port_reset_packet <= packet_port_reset[p];
    end

    reset_sync port_packet_reset (.clk(clk_packet), .rst_in(rst_packet | port_reset_packet), .rst_out(rst_port_packet[p]));

    mac port (
      .rgmii_rxc          (rgmii_rxc[p]),
      .rgmii_rxd          (rgmii_rxd[4*p +: 4]),
      .rgmii_rx_ctl       (rgmii_rx_ctl[p]),
      .rgmii_txc          (rgmii_txc[p]),
      .rgmii_txd          (rgmii_txd[4*p +: 4]),
      .rgmii_tx_ctl       (rgmii_tx_ctl[p]),
      .clk_rgmii_rx       (clk_rgmii_rx[p]),
      .rst_rgmii_rx       (rst_rgmii_rx[p]),
      .ev_rx_frame        (ev_rx_frame[p]),
      .ev_rx_fcs_error    (ev_rx_fcs_error[p]),
      .ev_rx_overflow     (ev_rx_overflow[p]),
      .ev_rx_length_error (ev_rx_length_error[p]),
      .clk_rgmii_tx       (clk_rgmii_tx),
      .rst_rgmii_tx       (rst_rgmii_tx_port[p]),
      .ev_tx_frame        (ev_tx_frame[p]),
      .ev_rx_flushed      (ev_rx_flushed[p]),
      .clk_packet         (clk_packet),
      .rst_packet         (rst_port_packet[p]),
      .rx_data            (port_rx_data[p]),
      .rx_keep            (port_rx_keep[p]),
      .rx_last            (port_rx_last[p]),
      .rx_valid           (port_rx_valid[p]),
      .rx_ready           (port_rx_ready[p]),
      .tx_data            (port_tx_data[p]),
      .tx_keep            (port_tx_keep[p]),
      .tx_last            (port_tx_last[p]),
      .tx_valid           (port_tx_valid[p]),
      .tx_ready           (port_tx_ready[p]),
      .tx_down            (port_tx_down[p])
    );
  end

  // PHY MANAGEMENT
  // Both PHY pairs leave reset with clk_ctrl.
  logic       phys_running;
  logic [1:0] mdio_out;
  logic [1:0] mdio_oe;
  logic [1:0] mdio_in;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) phys_running <= 1'b0;
    else          phys_running <= 1'b1;
  end

  assign phy_reset_n = {2{phys_running}};

  for (genvar b = 0; b < 2; b++) begin : g_mdio
    assign mdio[b] = mdio_oe[b] ? mdio_out[b] : 1'bz;
  end

  assign mdio_in = mdio;

  // HOST
  logic spi_miso_out;
  logic spi_miso_oe;


  // Register bus and status levels between the hub and the stations
  logic                   bus_write;
  logic                   bus_read;
  logic [14:0]            bus_address;
  logic [31:0]            bus_data;
  logic [1:0][31:0]       station_read_data;
  logic [1:0]             station_commit_busy;
  logic [1:0][1:0]        station_snap_busy;
  logic [1:0][1:0]        station_snap_stale;
  logic [1:0][1:0]        station_snap_fresh;
  logic [LINKS-1:0]       mgmt_rx_busy;
  logic [LINKS-1:0]       mgmt_rx_done;
  logic [LINKS-1:0]       mgmt_tx_pending;
  logic [LINKS-1:0]       mgmt_tx_sent;

  host registers (
    .clk_ctrl                (clk_ctrl),
    .rst_ctrl                (rst_ctrl),
    .clk_osc                 (clk_osc),
    .rst_osc                 (rst_osc),
    .clk_radio               (clk_radio),
    .rst_radio               (rst_radio),
    .clk_packet              (clk_packet),
    .rst_packet              (rst_packet),
    .clk_rgmii_tx            (clk_rgmii_tx),
    .rst_rgmii_tx            (rst_rgmii_tx),
    .clk_rgmii_rx            (clk_rgmii_rx),
    .rst_rgmii_rx            (rst_rgmii_rx),
    .clk_ref                 (clk_ref),
    .spi_sck                 (spi_sck),
    .spi_cs_n                (spi_cs_n),
    .spi_mosi                (spi_mosi),
    .spi_miso                (spi_miso_out),
    .spi_miso_oe             (spi_miso_oe),
    .irq_n                   (irq_n),
    .ctrl_relink             (ctrl_relink),
    .ctrl_port_reset         (ctrl_port_reset),
    .soft_reset_radio        (soft_reset_radio),
    .soft_reset_packet       (soft_reset_packet),
    .soft_reset_ref          (soft_reset_ref),
    .next_pps_time           (next_pps_time),
    .next_pps_write          (next_pps_write),
    .steer_fraction          (steer_fraction),
    .steer_load              (steer_load),
    .bus_write               (bus_write),
    .bus_read                (bus_read),
    .bus_address             (bus_address),
    .bus_data                (bus_data),
    .station_read_data       (station_read_data),
    .station_commit_busy     (station_commit_busy),
    .station_snap_busy       (station_snap_busy),
    .station_snap_stale      (station_snap_stale),
    .station_snap_fresh      (station_snap_fresh),
    .mgmt_rx_busy            (mgmt_rx_busy),
    .mgmt_rx_done            (mgmt_rx_done),
    .mgmt_tx_pending         (mgmt_tx_pending),
    .mgmt_tx_sent            (mgmt_tx_sent),
    .packet_rx_flow          (packet_rx_flow),
    .packet_link_enable      (packet_link_enable),
    .packet_relink_tx        (packet_relink_tx),
    .packet_port_reset       (packet_port_reset),
    .packet_dst_mac          (packet_dst_mac),
    .packet_src_mac          (packet_src_mac),
    .packet_config_valid     (packet_config_valid),
    .link_locked             (link_locked),
    .link_tap                (link_tap),
    .time_ns                 (time_ns),
    .pps_seen                (pps_seen),
    .holdover                (holdover),
    .pll_lock                (pll_lock),
    .time_valid              (time_valid),
    .dividers_aligned        (aligned_osc),
    .divider_align_failed    (align_failed_osc),
    .ref_offset_ppm          (ref_offset_ppm),
    .ref_offset_toggle       (ref_offset_toggle),
    .ref_out_of_range        (ref_out_of_range),
    .pps_time                (pps_time),
    .ev_pps                  (ev_pps),
    .osc_ref_lost            (osc_ref_lost),
    .osc_rxc_lost            (osc_rxc_lost),
    .ev_time_jump            (ev_time_jump),
    .ev_discard              (ev_discard),
    .ev_unknown_flow         (ev_unknown_flow),
    .ev_not_radio            (ev_not_radio),
    .ev_host_drop            (ev_host_drop),
    .ev_rx_flushed           (ev_rx_flushed),
    .ev_tx_frame             (ev_tx_frame),
    .ev_rx_frame             (ev_rx_frame),
    .ev_rx_fcs_error         (ev_rx_fcs_error),
    .ev_rx_overflow          (ev_rx_overflow),
    .ev_rx_length_error      (ev_rx_length_error),
    .servo_enable            (servo_enable),
    .servo_gain_p            (servo_gain_p),
    .servo_gain_i            (servo_gain_i),
    .servo_phase_error       (servo_phase_error),
    .servo_frequency         (servo_frequency),
    .servo_locked            (servo_locked),
    .pps_interval            (pps_interval),
    .mdc                     (mdc),
    .mdio_out                (mdio_out),
    .mdio_oe                 (mdio_oe),
    .mdio_in                 (mdio_in),
    .host_tx_data            (host_tx_data),
    .host_tx_keep            (host_tx_keep),
    .host_tx_last            (host_tx_last),
    .host_tx_valid           (host_tx_valid),
    .host_tx_ready           (host_tx_ready),
    .host_tx_port            (host_tx_port),
    .host_rx_data            (host_rx_data),
    .host_rx_keep            (host_rx_keep),
    .host_rx_last            (host_rx_last),
    .host_rx_valid           (host_rx_valid),
    .host_rx_port            (host_rx_port),
    .host_rx_space           (host_rx_space)
  );

  // HOST STATIONS
  // Station s serves links 4s to 4s+3 and is placed on their side.
  localparam int SIDE_LINKS = LINKS / 2;

  logic [LINKS-1:0] release_take;

  assign release_take = release_valid & release_ready;

  for (genvar s = 0; s < 2; s++) begin : g_side
    host_station #(.SIDE(s)) station (
      .clk_ctrl                (clk_ctrl),
      .rst_ctrl                (rst_ctrl),
      .clk_radio               (clk_radio),
      .rst_radio               (rst_radio),
      .clk_packet              (clk_packet),
      .rst_packet              (rst_packet),
      .bus_write               (bus_write),
      .bus_read                (bus_read),
      .bus_address             (bus_address),
      .bus_data                (bus_data),
      .bus_read_data           (station_read_data[s]),
      .commit_busy             (station_commit_busy[s]),
      .snap_busy               (station_snap_busy[s]),
      .snap_stale              (station_snap_stale[s]),
      .snap_fresh              (station_snap_fresh[s]),
      .mgmt_rx_busy            (mgmt_rx_busy[SIDE_LINKS*s +: SIDE_LINKS]),
      .mgmt_rx_done            (mgmt_rx_done[SIDE_LINKS*s +: SIDE_LINKS]),
      .mgmt_tx_pending         (mgmt_tx_pending[SIDE_LINKS*s +: SIDE_LINKS]),
      .mgmt_tx_sent            (mgmt_tx_sent[SIDE_LINKS*s +: SIDE_LINKS]),
      .radio_latency_ns        (radio_latency_ns[SIDE_LINKS*s +: SIDE_LINKS]),
      .radio_tx_flow           (radio_tx_flow[SIDE_LINKS*s +: SIDE_LINKS]),
      .radio_link_enable       (radio_link_enable[SIDE_LINKS*s +: SIDE_LINKS]),
      .radio_relink_rx         (radio_relink_rx[SIDE_LINKS*s +: SIDE_LINKS]),
      .radio_relink_tx         (radio_relink_tx[SIDE_LINKS*s +: SIDE_LINKS]),
      .radio_config_valid      (radio_config_valid[s]),
      .link_locked             (link_locked[SIDE_LINKS*s +: SIDE_LINKS]),
      .link_word               (link_word[SIDE_LINKS*s +: SIDE_LINKS]),
      .link_word_valid         (link_word_valid[SIDE_LINKS*s +: SIDE_LINKS]),
      .link_word_index         (link_word_index[SIDE_LINKS*s +: SIDE_LINKS]),
      .link_bf_index           (link_bf_index[SIDE_LINKS*s +: SIDE_LINKS]),
      .link_hfn                (link_hfn[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_code_error           (ev_code_error[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_disp_error           (ev_disp_error[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_retrain              (ev_retrain[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_map_overflow         (ev_map_overflow[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_idle_slot            (ev_idle_slot[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_realign              (ev_realign[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_play_discard         (ev_play_discard[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_slip                 (ev_slip[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_map_fill             (ev_map_fill[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_play_fill            (ev_play_fill[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_map_packet           (ev_map_packet[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_map_ecc_corrected    (ev_map_ecc_corrected[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_map_ecc_uncorrected  (ev_map_ecc_uncorrected[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_accept               (ev_accept[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_late                 (ev_late[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_early                (ev_early[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_duplicate            (ev_duplicate[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_misdirected          (ev_misdirected[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_play_ecc_corrected   (ev_play_ecc_corrected[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_play_ecc_uncorrected (ev_play_ecc_uncorrected[SIDE_LINKS*s +: SIDE_LINKS]),
      .ev_dest_down            (ev_dest_down[SIDE_LINKS*s +: SIDE_LINKS]),
      .rst_link_tx             (rst_tx_radio[SIDE_LINKS*s +: SIDE_LINKS]),
      .release_word            (release_word[SIDE_LINKS*s +: SIDE_LINKS]),
      .release_idle            (release_idle[SIDE_LINKS*s +: SIDE_LINKS]),
      .release_bf              (release_bf[SIDE_LINKS*s +: SIDE_LINKS]),
      .release_index           (release_index[SIDE_LINKS*s +: SIDE_LINKS]),
      .release_take            (release_take[SIDE_LINKS*s +: SIDE_LINKS]),
      .link_tx_word            (link_tx_word[SIDE_LINKS*s +: SIDE_LINKS]),
      .link_tx_idle            (link_tx_idle[SIDE_LINKS*s +: SIDE_LINKS])
    );
  end

  assign spi_miso = spi_miso_oe ? spi_miso_out : 1'bz;

endmodule
