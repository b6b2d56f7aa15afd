// Self-checking testbench of the host hub and its two stations over the SPI port.
`timescale 1ns/1ps
module tb_host;

  import roe_pkg::*;

  int errors = 0;

  // REGISTER MAP
  localparam logic [14:0] REG_ID          = 15'h0000;
  localparam logic [14:0] REG_SCRATCH     = 15'h0001;
  localparam logic [14:0] REG_STATUS      = 15'h0002;
  localparam logic [14:0] REG_STICKY      = 15'h0003;
  localparam logic [14:0] REG_REF_FREQ    = 15'h0052;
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

  function automatic logic [14:0] reg_latency(int link); return 15'h0020 + 15'(link); endfunction
  function automatic logic [14:0] reg_flow(int link);    return 15'h0030 + 15'(link); endfunction
  function automatic logic [14:0] reg_link(int link);    return 15'h0040 + 15'(link); endfunction
  function automatic logic [14:0] reg_counter(int domain, int slot); return 15'h1000 + 15'(domain * 256 + slot); endfunction
  function automatic logic [14:0] reg_mgmt(int link, int entry); return 15'h2000 + 15'(link * 64 + entry); endfunction
  function automatic logic [14:0] reg_mgmt_tx(int link, int entry); return 15'h2800 + 15'(link * 64 + entry); endfunction
  function automatic logic [14:0] reg_tx_frame(int word); return 15'h3000 + 15'(word); endfunction
  function automatic logic [14:0] reg_rx_frame(int word); return 15'h3800 + 15'(word); endfunction

  localparam int DOMAINS      = 3 + PORTS;
  localparam int RADIO_SLOTS  = 16 * LINKS + 1;
  localparam int PACKET_SLOTS = 16 * LINKS + PORTS + 5 + PORTS;
  localparam int SIDE_LINKS   = LINKS / 2;

  // CLOCKS
  logic             clk_ctrl = 0;
  logic             clk_osc = 0;
  logic             clk_radio = 0;
  logic             clk_packet = 0;
  logic             clk_rgmii_tx = 0;
  logic [PORTS-1:0] clk_rgmii_rx = '0;
  logic             clk_ref = 0;
  bit               run_ctrl = 1;
  bit               run_ref = 1;
  bit               run_radio = 1;
  bit   [PORTS-1:0] run_rx = '1;

  always #10.0 clk_ctrl     = run_ctrl ? ~clk_ctrl : 1'b0;
  always #20.0 clk_osc      = ~clk_osc;
  always #4.0  clk_radio    = run_radio ? ~clk_radio : 1'b0;
  always #5.0  clk_packet   = ~clk_packet;
  always #4.0  clk_rgmii_tx = ~clk_rgmii_tx;
  always #20.0 clk_ref      = run_ref ? ~clk_ref : 1'b0;
  always #4.001 clk_rgmii_rx[0] = run_rx[0] ? ~clk_rgmii_rx[0] : 1'b0;
  always #3.999 clk_rgmii_rx[1] = run_rx[1] ? ~clk_rgmii_rx[1] : 1'b0;
  always #4.002 clk_rgmii_rx[2] = run_rx[2] ? ~clk_rgmii_rx[2] : 1'b0;
  always #3.998 clk_rgmii_rx[3] = run_rx[3] ? ~clk_rgmii_rx[3] : 1'b0;

  // RESETS
  logic             rst_ctrl = 1;
  logic             rst_osc = 1;
  logic             rst_radio = 1;
  logic             packet_reset_in = 1;
  logic             soft_packet_hold = 0;
  wire              rst_packet = packet_reset_in | soft_packet_hold;
  logic             rst_rgmii_tx = 1;
  logic [PORTS-1:0] rst_rgmii_rx = '1;

  // DUT
  logic                   spi_sck = 0;
  logic                   spi_cs_n = 1;
  logic                   spi_mosi = 0;
  logic                   spi_miso;
  logic                   spi_miso_oe;
  logic                   irq_n;
  logic [LINKS-1:0]       ctrl_relink;
  logic [PORTS-1:0]       ctrl_port_reset;
  logic                   soft_reset_radio;
  logic                   soft_reset_packet;
  logic                   soft_reset_ref;
  logic [63:0]            next_pps_time;
  logic                   next_pps_write;
  logic [31:0]            steer_fraction;
  logic                   steer_load;
  logic [LINKS-1:0][31:0] radio_latency_ns;
  logic [LINKS-1:0][7:0]  radio_tx_flow;
  logic [LINKS-1:0]       radio_link_enable;
  logic [LINKS-1:0]       radio_relink_rx;
  logic [LINKS-1:0]       radio_relink_tx;
  logic [LINKS-1:0]       radio_relink;         // either direction
  logic [1:0]             radio_config_valid;
  logic [LINKS-1:0][7:0]  packet_rx_flow;
  logic [LINKS-1:0]       packet_link_enable;
  logic [LINKS-1:0]       packet_relink_tx;
  logic [LINKS-1:0]       packet_relink;        // transmit side, the only one in clk_packet
  logic [PORTS-1:0]       packet_port_reset;
  logic [47:0]            packet_dst_mac;
  logic [47:0]            packet_src_mac;
  logic                   packet_config_valid;
  logic [LINKS-1:0]       link_locked = '1;
  logic [LINKS-1:0][6:0]  link_tap;
  logic [63:0]            time_ns = 64'd1_000_000;
  logic                   pps_seen = 1;
  logic                   holdover = 0;
  logic [1:0]             pll_lock = 2'b11;
  logic                   time_valid = 1;
  logic                   dividers_aligned = 1;
  logic                   divider_align_failed = 0;
  logic [23:0]            ref_offset_ppm = '0;
  logic                   ref_offset_toggle = 0;
  logic                   ref_out_of_range = 0;
  logic [63:0]            pps_time = 64'h0000_0012_3456_789A;
  logic                   ev_pps = 0;
  logic                   ev_time_jump;
  logic                   osc_ref_lost;
  logic [PORTS-1:0]       osc_rxc_lost;
  logic [LINKS-1:0][31:0] link_word;
  logic [LINKS-1:0]       link_word_valid = '0;
  logic [LINKS-1:0][3:0]  link_word_index;
  logic [LINKS-1:0][5:0]  link_bf_index;
  logic [LINKS-1:0][15:0] link_hfn;
  logic [LINKS-1:0]       ev_code_error, ev_disp_error, ev_retrain, ev_map_overflow, ev_idle_slot,
                          ev_realign, ev_play_discard, ev_slip, ev_map_fill, ev_play_fill;
  logic [LINKS-1:0]       ev_map_packet, ev_map_ecc_corrected, ev_map_ecc_uncorrected, ev_accept,
                          ev_late, ev_early, ev_duplicate, ev_misdirected, ev_play_ecc_corrected,
                          ev_play_ecc_uncorrected, ev_dest_down;
  logic [PORTS-1:0]       ev_discard;
  logic                   ev_unknown_flow, ev_not_radio, ev_host_drop;
  logic [PORTS-1:0]       ev_rx_flushed;
  logic [PORTS-1:0]       ev_tx_frame, ev_rx_frame, ev_rx_fcs_error, ev_rx_overflow, ev_rx_length_error;
  logic                   servo_enable;
  logic [15:0]            servo_gain_p;
  logic [15:0]            servo_gain_i;
  logic [31:0]            servo_phase_error = 32'hFFFF_FF85;
  logic [31:0]            servo_frequency = 32'h0001_2345;
  logic                   servo_locked = 0;
  logic [31:0]            pps_interval = 32'd25_000_001;
  logic [1:0]             mdc;
  logic [1:0]             mdio_out;
  logic [1:0]             mdio_oe;
  logic [1:0]             mdio_in;
  logic [LINKS-1:0]       rst_link_tx;
  logic [LINKS-1:0]       link_tx_reset = '1;
  logic [LINKS-1:0][31:0] release_word;
  logic [LINKS-1:0]       release_idle;
  logic [LINKS-1:0][5:0]  release_bf;
  logic [LINKS-1:0][3:0]  release_index;
  logic [LINKS-1:0]       release_take;
  logic [LINKS-1:0][31:0] link_tx_word;
  logic [LINKS-1:0]       link_tx_idle;
  logic [63:0]            host_tx_data;
  logic [7:0]             host_tx_keep;
  logic                   host_tx_last;
  logic                   host_tx_valid;
  logic                   host_tx_ready = 0;
  logic [1:0]             host_tx_port;
  logic [63:0]            host_rx_data;
  logic [7:0]             host_rx_keep;
  logic                   host_rx_last = 0;
  logic                   host_rx_valid = 0;
  logic [1:0]             host_rx_port;
  logic                   host_rx_space;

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

  host #(.STATS_TIMEOUT(1024), .CLOCK_TIMEOUT(256)) dut (.*);

  // Stations wired as in the top level
  for (genvar s = 0; s < 2; s++) begin : g_side
    host_station #(.SIDE(s), .STATS_TIMEOUT(1024)) station (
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
      .rst_link_tx             (rst_link_tx[SIDE_LINKS*s +: SIDE_LINKS]),
      .release_word            (release_word[SIDE_LINKS*s +: SIDE_LINKS]),
      .release_idle            (release_idle[SIDE_LINKS*s +: SIDE_LINKS]),
      .release_bf              (release_bf[SIDE_LINKS*s +: SIDE_LINKS]),
      .release_index           (release_index[SIDE_LINKS*s +: SIDE_LINKS]),
      .release_take            (release_take[SIDE_LINKS*s +: SIDE_LINKS]),
      .link_tx_word            (link_tx_word[SIDE_LINKS*s +: SIDE_LINKS]),
      .link_tx_idle            (link_tx_idle[SIDE_LINKS*s +: SIDE_LINKS])
    );
  end

  // SOFT_RESET bit 1 resets the packet domain here, released on its clock
  // as the reset block does.
  always @(posedge clk_packet or posedge soft_reset_packet) soft_packet_hold <= soft_reset_packet;

  assign radio_relink  = radio_relink_rx | radio_relink_tx;
  assign rst_link_tx   = link_tx_reset | {LINKS{rst_radio}};
  assign packet_relink = packet_relink_tx;

  // TIME AND STATUS SOURCES
  always @(posedge clk_radio) time_ns <= time_ns + 64'd8;

  initial for (int n = 0; n < LINKS; n++) link_tap[n] = 7'(17 * n + 5);

  // EVENT SOURCES
  // Each domain's events are driven on the falling edge and counted by the
  // model on the rising edge on which the block sees them.
  bit events_on = 0;
  int time_jumps = 0;                    // single ev_time_jump pulses still to send
  bit rx_frame_counts = 1;
  bit first_radio, first_packet, first_tx;
  int radio_count [RADIO_SLOTS];
  int packet_count [PACKET_SLOTS];
  int tx_count [PORTS];
  int rx_count [PORTS][4];

  function automatic logic [LINKS-1:0] draw_links(bit all_ones);
    return all_ones ? '1 : LINKS'($urandom & $urandom);
  endfunction

  always @(negedge clk_radio) begin
    bit all_ones;
    all_ones    = first_radio;
    first_radio = 0;
    if (events_on || all_ones) begin
      ev_code_error <= draw_links(all_ones);  ev_disp_error <= draw_links(all_ones);
      ev_retrain <= draw_links(all_ones);     ev_map_overflow <= draw_links(all_ones);
      ev_idle_slot <= draw_links(all_ones);   ev_realign <= draw_links(all_ones);
      ev_play_discard <= draw_links(all_ones); ev_slip <= draw_links(all_ones);
      ev_map_fill <= draw_links(all_ones);    ev_play_fill <= draw_links(all_ones);
      ev_time_jump <= all_ones | 1'($urandom);
    end else begin
      ev_time_jump <= time_jumps > 0;
      if (time_jumps > 0) time_jumps--;
      {ev_code_error, ev_disp_error, ev_retrain, ev_map_overflow, ev_idle_slot, ev_realign,
       ev_play_discard, ev_slip, ev_map_fill, ev_play_fill} <= '0;
    end
  end

  always @(posedge clk_radio) begin
    if (rst_radio) begin
      foreach (radio_count[i]) radio_count[i] = 0;
    end else begin
      for (int n = 0; n < LINKS; n++) begin
        logic [7:0] fired;
        fired = {ev_slip[n], ev_play_discard[n], ev_realign[n], ev_idle_slot[n],
                 ev_map_overflow[n], ev_retrain[n], ev_disp_error[n], ev_code_error[n]};
        for (int e = 0; e < 8; e++) radio_count[16*n + e] += int'(fired[e]);
        radio_count[16*n + 9]  += int'(ev_map_fill[n]);
        radio_count[16*n + 10] += int'(ev_play_fill[n]);
      end
      radio_count[16*LINKS] += int'(ev_time_jump);
    end
  end

  always @(negedge clk_packet) begin
    bit all_ones;
    all_ones     = first_packet;
    first_packet = 0;
    if (events_on || all_ones) begin
      ev_map_packet <= draw_links(all_ones);  ev_map_ecc_corrected <= draw_links(all_ones);
      ev_map_ecc_uncorrected <= draw_links(all_ones); ev_accept <= draw_links(all_ones);
      ev_late <= draw_links(all_ones);        ev_early <= draw_links(all_ones);
      ev_duplicate <= draw_links(all_ones);   ev_misdirected <= draw_links(all_ones);
      ev_play_ecc_corrected <= draw_links(all_ones); ev_play_ecc_uncorrected <= draw_links(all_ones);
      ev_dest_down <= draw_links(all_ones);
      ev_discard <= all_ones ? '1 : PORTS'($urandom);
      ev_unknown_flow <= all_ones | 1'($urandom);
      ev_not_radio <= all_ones | 1'($urandom);
      ev_host_drop <= all_ones | 1'($urandom);
      ev_rx_flushed <= all_ones ? '1 : PORTS'($urandom);
    end else begin
      {ev_map_packet, ev_map_ecc_corrected, ev_map_ecc_uncorrected, ev_accept, ev_late, ev_early,
       ev_duplicate, ev_misdirected, ev_play_ecc_corrected, ev_play_ecc_uncorrected, ev_dest_down} <= '0;
      ev_discard <= '0;
      ev_unknown_flow <= 0;
      ev_not_radio <= 0;
      ev_host_drop <= 0;
      ev_rx_flushed <= '0;
    end
  end

  always @(posedge clk_packet) begin
    if (rst_packet) begin
      foreach (packet_count[i]) packet_count[i] = 0;
    end else begin
      for (int n = 0; n < LINKS; n++) begin
        logic [10:0] fired;
        fired = {ev_dest_down[n], ev_play_ecc_uncorrected[n], ev_play_ecc_corrected[n],
                 ev_misdirected[n], ev_duplicate[n], ev_early[n], ev_late[n], ev_accept[n],
                 ev_map_ecc_uncorrected[n], ev_map_ecc_corrected[n], ev_map_packet[n]};
        for (int e = 0; e < 11; e++) packet_count[16*n + e] += int'(fired[e]);
      end
      for (int p = 0; p < PORTS; p++) packet_count[16*LINKS + p] += int'(ev_discard[p]);
      packet_count[16*LINKS + PORTS]     += int'(ev_unknown_flow);
      packet_count[16*LINKS + PORTS + 1] += int'(ev_not_radio);
      packet_count[16*LINKS + PORTS + 2] += int'(host_tx_valid && host_tx_ready && host_tx_last);
      packet_count[16*LINKS + PORTS + 3] += int'(host_rx_valid && host_rx_last && rx_frame_counts);
      packet_count[16*LINKS + PORTS + 4] += int'(ev_host_drop);
      for (int p = 0; p < PORTS; p++) packet_count[16*LINKS + PORTS + 5 + p] += int'(ev_rx_flushed[p]);
    end
  end

  always @(negedge clk_rgmii_tx) begin
    bit all_ones;
    all_ones = first_tx;
    first_tx = 0;
    ev_tx_frame <= (events_on || all_ones) ? (all_ones ? '1 : PORTS'($urandom)) : '0;
  end

  always @(posedge clk_rgmii_tx) begin
    if (rst_rgmii_tx) foreach (tx_count[p]) tx_count[p] = 0;
    else for (int p = 0; p < PORTS; p++) tx_count[p] += int'(ev_tx_frame[p]);
  end

  logic [3:0] rx_drawn [PORTS];
  bit         first_rx [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : rx_events
    assign {ev_rx_length_error[p], ev_rx_overflow[p], ev_rx_fcs_error[p], ev_rx_frame[p]} = rx_drawn[p];

    always @(negedge clk_rgmii_rx[p]) begin
      bit all_ones;
      all_ones    = first_rx[p];
      first_rx[p] = 0;
      rx_drawn[p] <= (events_on || all_ones) ? (all_ones ? 4'hF : 4'($urandom)) : 4'h0;
    end

    always @(posedge clk_rgmii_rx[p]) begin
      if (rst_rgmii_rx[p]) begin
        for (int e = 0; e < 4; e++) rx_count[p][e] = 0;
      end else begin
        rx_count[p][0] += int'(ev_rx_frame[p]);
        rx_count[p][1] += int'(ev_rx_fcs_error[p]);
        rx_count[p][2] += int'(ev_rx_overflow[p]);
        rx_count[p][3] += int'(ev_rx_length_error[p]);
      end
    end
  end

  function automatic int model_count(int domain, int slot);
    case (domain)
      0: return radio_count[slot];
      1: return packet_count[slot];
      2: return tx_count[slot];
      default: return rx_count[domain-3][slot];
    endcase
  endfunction

  function automatic int slot_count(int domain);
    case (domain)
      0: return RADIO_SLOTS;
      1: return PACKET_SLOTS;
      default: return 4;
    endcase
  endfunction

  // MANAGEMENT WORD SOURCE
  // Words arrive every fourth clk_radio cycle instead of every tenth to
  // keep the run short. The word encodes link, hyperframe and position.
  int         word_gap = 0;
  logic [9:0] position = 10'd1000;
  logic [15:0] hyperframe = 16'h1234;

  function automatic logic [31:0] mgmt_pattern(int link, logic [15:0] hfn, int bf);
    return {4'(link), hfn[11:0], 6'(bf), 10'h2A5};
  endfunction

  always @(negedge clk_radio) begin
    link_word_valid <= '0;
    word_gap = (word_gap + 1) % 4;
    if (word_gap == 0) begin
      position = position + 10'd1;
      if (position == 10'd0) hyperframe = hyperframe + 16'd1;
      for (int n = 0; n < LINKS; n++) begin
        link_word_valid[n] <= 1'b1;
        link_word_index[n] <= position[3:0];
        link_bf_index[n]   <= position[9:4];
        link_hfn[n]        <= hyperframe;
        link_word[n]       <= (position[3:0] == 0) ? mgmt_pattern(n, hyperframe, int'(position[9:4]))
                                                   : 32'(position) ^ 32'hDEAD_0000;
      end
    end
  end

  // RELEASED STREAMS
  // Each link's playout is a position that moves on every take, with words
  // that encode link, hyperframe and position, and an idle basic frame now
  // and then. link_tx takes on random cycles. A jump moves the position
  // only while no word is valid, as a playout alignment does.
  bit   [LINKS-1:0] stream_on = '0;
  bit   [LINKS-1:0] jump_request = '0;
  logic [LINKS-1:0] stream_valid;
  logic [LINKS-1:0] stream_ready;
  logic [5:0]       stream_bf [LINKS];
  logic [3:0]       stream_index [LINKS];
  logic [15:0]      stream_hfn [LINKS];
  logic [5:0]       jump_bf [LINKS];

  function automatic logic [31:0] stream_pattern(int link, logic [15:0] hfn, logic [5:0] bf, logic [3:0] index);
    return {4'hA, 4'(link), hfn[7:0], 2'b00, bf, 4'h0, index};
  endfunction

  function automatic bit stream_idle(logic [15:0] hfn, logic [5:0] bf);
    return (int'(hfn) * 5 + int'(bf)) % 11 == 3;
  endfunction

  for (genvar n = 0; n < LINKS; n++) begin : stream
    assign release_bf[n]    = stream_bf[n];
    assign release_index[n] = stream_index[n];
    assign release_idle[n]  = stream_idle(stream_hfn[n], stream_bf[n]);
    assign release_word[n]  = release_idle[n] ? 32'h0 : stream_pattern(n, stream_hfn[n], stream_bf[n], stream_index[n]);
    assign release_take[n]  = stream_valid[n] && stream_ready[n];

    always @(posedge clk_radio) begin
      if (rst_link_tx[n]) begin
        stream_valid[n] <= 1'b0;
        stream_ready[n] <= 1'b0;
      end else begin
        stream_valid[n] <= stream_on[n];
        stream_ready[n] <= $urandom_range(0, 2) == 0;
        if (release_take[n]) begin
          stream_index[n] <= stream_index[n] + 4'd1;
          if (stream_index[n] == 4'd15) begin
            stream_bf[n] <= stream_bf[n] + 6'd1;
            if (stream_bf[n] == 6'd63) stream_hfn[n] <= stream_hfn[n] + 16'd1;
          end
        end else if (jump_request[n] && !stream_on[n] && !stream_valid[n]) begin
          stream_bf[n]    <= jump_bf[n];
          stream_index[n] <= '0;
          stream_hfn[n]   <= stream_hfn[n] + 16'd1;
          jump_request[n] = 0;
        end
      end
    end

    initial begin
      stream_bf[n]    = 6'(7 * n);
      stream_index[n] = 4'(n);
      stream_hfn[n]   = 16'(100 * n);
    end
  end

  // SUBSTITUTION CHECK
  // Words outside the management channel must pass unchanged. A channel
  // word is either the stream's own or buffer word k, never idle, and a
  // channel seen whole from basic frame 32 to 63 must be one or the other
  // throughout.
  logic [31:0] mgmt_tx_buffer [LINKS][32];
  int          channels_replaced [LINKS];
  int          channel_seen [LINKS];
  int          channel_replaced_words [LINKS];
  int          channel_last_bf [LINKS];

  always @(posedge clk_radio) begin
    for (int n = 0; n < LINKS; n++) begin
      if (!rst_link_tx[n] && release_take[n]) begin
        int k;
        bit replaced;
        k = int'(release_bf[n]) - 32;
        replaced = 0;
        if (release_index[n] == 4'd0 && k >= 0) begin
          if (k == 0) channel_seen[n] = 0;
          else if (int'(release_bf[n]) != channel_last_bf[n] + 1 || channel_seen[n] != k) channel_seen[n] = -100;
          if (k == 0) channel_replaced_words[n] = 0;
          channel_last_bf[n] = int'(release_bf[n]);
          if (link_tx_word[n] === mgmt_tx_buffer[n][k] && link_tx_idle[n] === 1'b0) begin
            replaced = 1;
            channel_replaced_words[n]++;
          end else if (link_tx_word[n] !== release_word[n] || link_tx_idle[n] !== release_idle[n]) begin
            $display("ERROR mgmt tx link %0d bf %0d: word %h idle %b, stream %h idle %b, buffer %h", n,
                     release_bf[n], link_tx_word[n], link_tx_idle[n], release_word[n], release_idle[n],
                     mgmt_tx_buffer[n][k]);
            errors++;
          end
          channel_seen[n]++;
          if (k == 31 && channel_seen[n] == 32) begin
            if (channel_replaced_words[n] == 32) begin
              channels_replaced[n]++;
              radio_count[16*n + 8]++;
            end else if (channel_replaced_words[n] != 0) begin
              $display("ERROR mgmt tx link %0d: whole channel with %0d of 32 words replaced", n,
                       channel_replaced_words[n]);
              errors++;
            end
          end
        end else if (link_tx_word[n] !== release_word[n] || link_tx_idle[n] !== release_idle[n]) begin
          $display("ERROR mgmt tx link %0d bf %0d word %0d changed: %h idle %b, stream %h idle %b", n,
                   release_bf[n], release_index[n], link_tx_word[n], link_tx_idle[n], release_word[n],
                   release_idle[n]);
          errors++;
        end
      end
    end
  end

  // PHY MANAGEMENT BUSES
  // PHYs 0 and 1 on bus 0, PHYs 2 and 3 on bus 1, each bus with a pull-up.
  tri1 [1:0] mdio_line;

  assign mdio_line[0] = mdio_oe[0] ? mdio_out[0] : 1'bz;
  assign mdio_line[1] = mdio_oe[1] ? mdio_out[1] : 1'bz;
  assign mdio_in      = mdio_line;

  mdio_phy #(.ADDRESS(5'd0)) phy0 (.mdc(mdc[0]), .mdio(mdio_line[0]));
  mdio_phy #(.ADDRESS(5'd1)) phy1 (.mdc(mdc[0]), .mdio(mdio_line[0]));
  mdio_phy #(.ADDRESS(5'd2)) phy2 (.mdc(mdc[1]), .mdio(mdio_line[1]));
  mdio_phy #(.ADDRESS(5'd3)) phy3 (.mdc(mdc[1]), .mdio(mdio_line[1]));

  int mdc_edges [2];
  always @(posedge mdc[0]) mdc_edges[0]++;
  always @(posedge mdc[1]) mdc_edges[1]++;

  // HOST FRAME SINK (SCHEDULER SIDE)
  // Valid must stay high from a frame's first beat to its last, the port
  // must not change, and only the last beat may be partial.
  bit         tx_stall = 0;
  bit         tx_random_ready = 0;
  bit         tx_in_frame = 0;
  logic [7:0] tx_bytes [$];
  logic [1:0] tx_frame_port;
  int         tx_frames [$];             // lengths of completed frames
  logic [1:0] tx_ports [$];
  logic [7:0] tx_last_bytes [$];

  always @(posedge clk_packet) begin
    host_tx_ready <= !tx_stall && (!tx_random_ready || $urandom_range(0, 3) != 0);
    if (!rst_packet) begin
      if (tx_in_frame && !host_tx_valid) begin
        $display("ERROR host tx: valid fell inside a frame");
        errors++;
      end
      if (host_tx_valid && tx_in_frame && host_tx_port !== tx_frame_port) begin
        $display("ERROR host tx: port changed inside a frame");
        errors++;
      end
      if (host_tx_valid && !tx_in_frame) begin
        tx_in_frame   = 1;
        tx_frame_port = host_tx_port;
        tx_bytes.delete();
      end
      if (host_tx_valid && host_tx_ready) begin
        if (!host_tx_last && host_tx_keep !== 8'hFF) begin
          $display("ERROR host tx: keep %h before the last beat", host_tx_keep);
          errors++;
        end
        for (int i = 0; i < 8; i++) if (host_tx_keep[i]) tx_bytes.push_back(host_tx_data[8*i +: 8]);
        if (host_tx_last) begin
          tx_in_frame = 0;
          tx_frames.push_back(tx_bytes.size());
          tx_ports.push_back(tx_frame_port);
          tx_last_bytes = tx_bytes;
        end
      end
    end else begin
      tx_in_frame = 0;
    end
  end

  // HOST FRAME SOURCE (CLASSIFIER SIDE)
  // host_rx_space is sampled at the first beat, and a frame that meets it
  // low is not sent, as the classifier drops it.
  function automatic logic [7:0] frame_byte(int seed, int index);
    return 8'(seed * 37 + index * 7 + (index >> 8));
  endfunction

  bit rx_paused = 0;
  bit rx_resume = 0;

  task automatic rx_send_frame(input int length, input logic [1:0] port, input int seed, input bit gaps,
                               output bit accepted, input int pause_beat = -1);
    int beats;
    beats = (length + 7) / 8;
    @(negedge clk_packet);
    accepted = host_rx_space;
    if (!accepted) return;
    for (int b = 0; b < beats; b++) begin
      if (gaps && b > 0 && $urandom_range(0, 7) == 0) begin
        host_rx_valid = 0;
        @(negedge clk_packet);
      end
      if (b == pause_beat) begin
        host_rx_valid = 0;
        rx_paused     = 1;
        wait (rx_resume);
        rx_paused     = 0;
        rx_resume     = 0;
        @(negedge clk_packet);
      end
      for (int i = 0; i < 8; i++) begin
        host_rx_data[8*i +: 8] = (8*b + i < length) ? frame_byte(seed, 8*b + i) : 8'hEE;
        host_rx_keep[i]        = 8*b + i < length;
      end
      host_rx_valid = 1;
      host_rx_last  = b == beats - 1;
      host_rx_port  = port;
      @(negedge clk_packet);
    end
    host_rx_valid = 0;
    host_rx_last  = 0;
  endtask

  // SPI CONTROLLER
  // 10 MHz SCK, MISO sampled on the rising edge and checked for setup.
  localparam realtime SPI_HALF = 50.0;
  realtime miso_changed = 0;

  always @(spi_miso) miso_changed = $realtime;

  task automatic spi_frame(input bit read, input logic [14:0] address, input logic [31:0] data_out,
                           output logic [31:0] data_in, input bit cs_already_low = 0);
    logic [55:0] frame;
    frame   = {read, address, 8'h00, read ? 32'h0 : data_out};
    data_in = 'x;
    if (!cs_already_low) begin
      #($urandom_range(0, 19));
      spi_cs_n = 0;
      #(SPI_HALF);
    end
    for (int b = 55; b >= 0; b--) begin
      spi_mosi = frame[b];
      #(SPI_HALF);
      spi_sck = 1;
      if (read && b < 32) begin
        data_in[b] = spi_miso;
        if (!spi_miso_oe || $realtime - miso_changed < 10.0) begin
          $display("ERROR spi miso not driven or not settled at data bit %0d of read %h", b, address);
          errors++;
        end
      end
      #(SPI_HALF);
      spi_sck = 0;
    end
    #(SPI_HALF);
    spi_cs_n = 1;
    #(2 * SPI_HALF);
  endtask

  task automatic reg_write(input logic [14:0] address, input logic [31:0] value);
    logic [31:0] unused;
    spi_frame(0, address, value, unused);
  endtask

  task automatic reg_read(input logic [14:0] address, output logic [31:0] value);
    spi_frame(1, address, 32'h0, value);
  endtask

  task automatic expect_reg(input logic [14:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      $display("ERROR %s: register %h read %h, expected %h", what, address, value, expected);
      errors++;
    end
  endtask

  task automatic wait_clear(input logic [14:0] address, input logic [31:0] mask, input string what);
    logic [31:0] value;
    for (int tries = 0; tries < 200; tries++) begin
      reg_read(address, value);
      if ((value & mask) == 0) return;
    end
    $display("ERROR %s: register %h bits %h never cleared", what, address, mask);
    errors++;
  endtask

  // HELD FRAMES
  // A frame can stop before the rising SCK edge of bit hold_bit (55 is
  // sent first, 0 last) until frame_release is set, so that a test puts
  // that edge, and the request it makes, on a chosen clock cycle.
  bit frame_held = 0;
  bit frame_release = 0;

  task automatic spi_frame_held(input bit read, input logic [14:0] address, input logic [31:0] data_out,
                                output logic [31:0] data_in, input int hold_bit);
    logic [55:0] frame;
    frame    = {read, address, 8'h00, read ? 32'h0 : data_out};
    data_in  = 'x;
    spi_cs_n = 0;
    #(SPI_HALF);
    for (int b = 55; b >= 0; b--) begin
      spi_mosi = frame[b];
      #(SPI_HALF);
      if (b == hold_bit) begin
        frame_held = 1;
        wait (frame_release);
        frame_release = 0;
        frame_held    = 0;
      end
      spi_sck = 1;
      if (read && b < 32) data_in[b] = spi_miso;
      #(SPI_HALF);
      spi_sck = 0;
    end
    #(SPI_HALF);
    spi_cs_n = 1;
    #(2 * SPI_HALF);
  endtask

  // COMMIT SWEEP MONITORS
  // Every committed LATENCY and FLOW value is all ones or all zeros, so a
  // torn word shows as a mix. COMMIT may read 0 only while every
  // destination holds the last committed value.
  bit sweep_watch = 0;
  bit sweep_ones = 0;                    // value of the last COMMIT write
  bit sweep_next = 0;                    // value of the next one

  function automatic bit destinations_hold(bit ones);
    return radio_latency_ns === {LINKS{{32{ones}}}} && radio_tx_flow === {LINKS{{8{ones}}}}
           && packet_rx_flow === {LINKS{{8{ones}}}};
  endfunction

  always @(posedge clk_radio) begin
    if (sweep_watch) begin
      logic [1:0][40*SIDE_LINKS-1:0] side_word;
      side_word[0] = {radio_latency_ns[SIDE_LINKS-1:0], radio_tx_flow[SIDE_LINKS-1:0]};
      side_word[1] = {radio_latency_ns[LINKS-1:SIDE_LINKS], radio_tx_flow[LINKS-1:SIDE_LINKS]};
      for (int s = 0; s < 2; s++) begin
        if (side_word[s] !== '0 && side_word[s] !== '1) begin
          $display("ERROR commit sweep: station %0d radio configuration torn: %h", s, side_word[s]);
          errors++;
        end
      end
    end
  end

  always @(posedge clk_packet) begin
    if (sweep_watch && packet_rx_flow !== '0 && packet_rx_flow !== '1) begin
      $display("ERROR commit sweep: packet flow table torn: %h", packet_rx_flow);
      errors++;
    end
  end

  // EDGE COUNTS
  // Each is the clk_ctrl edge at which the signal was last seen high,
  // sampled before the edge.
  int ctrl_edge = 0;
  int read_edge = 0;
  int write_edge = 0;
  int pps_edge = 0;

  always @(posedge clk_ctrl) begin
    ctrl_edge++;
    if (dut.rd_req) read_edge = ctrl_edge;
    if (dut.wr_req) write_edge = ctrl_edge;
    if (ev_pps)     pps_edge = ctrl_edge;

    if (sweep_watch && dut.wr_req && dut.addr == REG_COMMIT) begin
      sweep_ones = sweep_next;
    end else if (sweep_watch && !dut.commit_level && !destinations_hold(sweep_ones)) begin
      $display("ERROR commit sweep: COMMIT reads 0 %0d cycles after the write before every destination has the value",
               ctrl_edge - write_edge);
      errors++;
    end
  end

  // RESET RELEASE
  `define RELEASE_AFTER(rst, clk) begin @(posedge clk); #1 rst = 0; end

  // STATION LEVELS ON THEIR WAY
  // COMMIT and SNAPSHOT of domains 0 and 1 must not read 0 while a
  // station's part is still busy.
  for (genvar s = 0; s < 2; s++) begin : level_cover
    always @(posedge clk_ctrl) begin
      if (!rst_ctrl && g_side[s].station.commit_waiting && !dut.commit_level) begin
        $display("ERROR COMMIT reads 0 while station %0d waits for its radio word", s);
        errors++;
      end
      for (int d = 0; d < 2; d++) begin
        if (!rst_ctrl && g_side[s].station.part_busy[d] && !dut.snap_busy[d]) begin
          $display("ERROR SNAPSHOT domain %0d reads idle while station %0d is busy", d, s);
          errors++;
        end
      end
    end
  end

  // ATOMIC COMMIT MONITORS
  // While armed, every cycle's configuration in clk_packet and each
  // station's in clk_radio must equal the whole old table or the whole new
  // one, and never return. The two stations may switch in different
  // clk_radio cycles.
  localparam int SIDE_RADIO = 40 * SIDE_LINKS;
  localparam int PACKET_BITS = 8 * LINKS + 96;

  bit                              watch_commit = 0;
  logic [PACKET_BITS-1:0]          old_packet, new_packet, packet_now;
  logic [1:0][SIDE_RADIO-1:0]      old_radio, new_radio, radio_now;
  bit                              packet_switched;
  bit   [1:0]                      radio_switched;

  for (genvar s = 0; s < 2; s++) begin : side_now
    assign radio_now[s] = {radio_latency_ns[SIDE_LINKS*s +: SIDE_LINKS], radio_tx_flow[SIDE_LINKS*s +: SIDE_LINKS]};
  end

  assign packet_now = {packet_rx_flow, packet_dst_mac, packet_src_mac};

  always @(posedge clk_packet) begin
    if (watch_commit) begin
      if (packet_now === new_packet) begin
        packet_switched = 1;
      end else if (packet_now !== old_packet || packet_switched) begin
        $display("ERROR commit: clk_packet flow table and MAC addresses %h are neither old nor new, or went back",
                 packet_now);
        errors++;
      end
    end
  end

  always @(posedge clk_radio) begin
    if (watch_commit) begin
      for (int s = 0; s < 2; s++) begin
        if (radio_now[s] === new_radio[s]) begin
          radio_switched[s] = 1;
        end else if (radio_now[s] !== old_radio[s] || radio_switched[s]) begin
          $display("ERROR commit: clk_radio configuration of station %0d is neither old nor new, or went back", s);
          errors++;
        end
      end
    end
  end

  // FOUR-STATE CHECK
  // Outputs of a domain must be known from the first edge after its reset.
  // This only bites in a four-state simulator.
  always @(posedge clk_ctrl) begin
    if (!rst_ctrl && $isunknown({spi_miso_oe, ctrl_relink, ctrl_port_reset, next_pps_time, next_pps_write,
                                 steer_fraction, steer_load, soft_reset_radio, soft_reset_packet,
                                 soft_reset_ref})) begin
      $display("ERROR unknown clk_ctrl output at %0t", $time);
      errors++;
    end
  end

  always @(posedge clk_radio) begin
    if (!rst_radio && $isunknown({radio_latency_ns, radio_tx_flow, radio_link_enable, radio_relink_rx,
                                  radio_relink_tx, radio_config_valid})) begin
      $display("ERROR unknown clk_radio output at %0t", $time);
      errors++;
    end
  end

  always @(posedge clk_packet) begin
    if (!rst_packet && $isunknown({packet_rx_flow, packet_link_enable, packet_relink_tx,
                                   packet_port_reset, packet_dst_mac, packet_src_mac, packet_config_valid})) begin
      $display("ERROR unknown clk_packet output at %0t", $time);
      errors++;
    end
  end

  always @(posedge clk_osc) begin
    if (!rst_osc && $isunknown({irq_n, osc_ref_lost, osc_rxc_lost})) begin
      $display("ERROR unknown clk_osc output at %0t", $time);
      errors++;
    end
  end

  // TESTS
  logic [31:0] value;
  int          next_pps_pulses = 0;

  int          steer_loads = 0;

  always @(posedge clk_ctrl) if (next_pps_write) next_pps_pulses++;
  always @(posedge clk_ctrl) if (steer_load) steer_loads++;

  task automatic test_reset_values();
    // no unknown output once every domain is out of reset
    if ($isunknown({spi_miso_oe, irq_n, ctrl_relink, ctrl_port_reset, next_pps_time, next_pps_write,
                    radio_latency_ns, radio_tx_flow, radio_link_enable, radio_relink, radio_config_valid,
                    packet_rx_flow, packet_link_enable, packet_relink, packet_port_reset, packet_dst_mac,
                    packet_src_mac, packet_config_valid, osc_ref_lost, osc_rxc_lost})) begin
      $display("ERROR unknown value on a control output after reset");
      errors++;
    end
    expect_reg(REG_ID, 32'h524F_4501, "reset ID");
    expect_reg(REG_SCRATCH, 32'h0, "reset SCRATCH");
    expect_reg(REG_STATUS, 32'h0000_FF3D, "reset STATUS");
    expect_reg(REG_STICKY, 32'h0, "reset STICKY");
    expect_reg(REG_IRQ_ENABLE, 32'h0, "reset IRQ_ENABLE");
    expect_reg(REG_COMMIT, 32'h0, "reset COMMIT");
    expect_reg(REG_SNAPSHOT, 32'h0, "reset SNAPSHOT");
    expect_reg(REG_MGMT_RX, 32'h0, "reset MGMT_RX");
    expect_reg(REG_PORT_RESET, 32'h0, "reset PORT_RESET");
    expect_reg(REG_RELINK, 32'h0, "reset RELINK");
    expect_reg(REG_RELINK_RX, 32'h0, "reset RELINK_RX");
    expect_reg(REG_RELINK_TX, 32'h0, "reset RELINK_TX");
    expect_reg(REG_SOFT_RESET, 32'h0, "reset SOFT_RESET");
    expect_reg(REG_DST_MAC_HI, 32'h0, "reset DST_MAC_HI");
    expect_reg(REG_DST_MAC_LO, 32'h0, "reset DST_MAC_LO");
    expect_reg(REG_SRC_MAC_HI, 32'h0, "reset SRC_MAC_HI");
    expect_reg(REG_SRC_MAC_LO, 32'h0, "reset SRC_MAC_LO");
    expect_reg(REG_NEXT_PPS_LO, 32'h0, "reset NEXT_PPS_LO");
    expect_reg(REG_NEXT_PPS_HI, 32'h0, "reset NEXT_PPS_HI");
    for (int n = 0; n < LINKS; n++) begin
      expect_reg(reg_latency(n), 32'd300_000, "reset LATENCY");
      expect_reg(reg_flow(n), 32'h0001_0000 | 32'(n) << 8 | 32'(n), "reset FLOW");
    end
    expect_reg(REG_STEER, 32'h0, "reset STEER");
    expect_reg(REG_SERVO_CTRL, 32'h0, "reset SERVO_CTRL");
    expect_reg(REG_SERVO_GAIN, {16'd687, 16'd10995}, "reset SERVO_GAIN");
    expect_reg(REG_MGMT_TX, 32'h0, "reset MGMT_TX");
    expect_reg(REG_MDIO, 32'h0, "reset MDIO");
    expect_reg(REG_HOST_TX, 32'h0, "reset HOST_TX");
    expect_reg(REG_HOST_RX, 32'h0, "reset HOST_RX");
    if (servo_enable !== 1'b0 || servo_gain_p !== 16'd10995 || servo_gain_i !== 16'd687 || mdc !== 2'b00
        || mdio_oe !== 2'b00 || host_tx_valid !== 1'b0 || host_rx_space !== 1'b1) begin
      $display("ERROR reset: servo, MDIO or host frame outputs not at reset values");
      errors++;
    end
    expect_reg(15'h0052, 32'h0, "unmapped register");
    expect_reg(reg_counter(7, 0), 32'h0, "unmapped counter domain");

    // destination copies of the reset values
    for (int n = 0; n < LINKS; n++) begin
      if (radio_latency_ns[n] !== 32'd300_000 || radio_tx_flow[n] !== 8'(n) || packet_rx_flow[n] !== 8'(n)) begin
        $display("ERROR reset: link %0d destination configuration wrong", n);
        errors++;
      end
    end
    if (radio_config_valid !== 2'b11 || !packet_config_valid || radio_link_enable !== '1 || packet_link_enable !== '1
        || radio_relink !== '0 || packet_relink !== '0 || packet_port_reset !== '0
        || {radio_relink_rx, radio_relink_tx, packet_relink_tx} !== '0
        || {soft_reset_radio, soft_reset_packet, soft_reset_ref} !== '0
        || packet_dst_mac !== '0 || packet_src_mac !== '0 || ctrl_relink !== '0 || ctrl_port_reset !== '0
        || irq_n !== 1'b1) begin
      $display("ERROR reset: destination outputs not at reset values");
      errors++;
    end
  endtask

  task automatic test_read_write();
    logic [31:0] pattern [LINKS];
    logic [31:0] flow_pattern [LINKS];

    // plain registers, two patterns each
    for (int round = 0; round < 2; round++) begin
      logic [31:0] scratch_value, low, high;
      scratch_value = round ? 32'h5A5A_A5A5 : $urandom;
      reg_write(REG_SCRATCH, scratch_value);
      expect_reg(REG_SCRATCH, scratch_value, "SCRATCH");

      reg_write(REG_IRQ_ENABLE, round ? 32'hFFFF_FFFF : 32'h0000_00A5);
      expect_reg(REG_IRQ_ENABLE, round ? 32'h0000_03FF : 32'h0000_00A5, "IRQ_ENABLE");
      reg_write(REG_PORT_RESET, round ? 32'hFFFF_FFF0 : 32'h0000_0005);
      expect_reg(REG_PORT_RESET, round ? 32'h0 : 32'h5, "PORT_RESET");
      reg_write(REG_RELINK, round ? 32'h0000_0000 : 32'hFFFF_FF3C);
      expect_reg(REG_RELINK, round ? 32'h0 : 32'h3C, "RELINK");
      if (ctrl_port_reset !== (round ? 4'h0 : 4'h5) || ctrl_relink !== (round ? 8'h0 : 8'h3C)) begin
        $display("ERROR relink and port reset outputs in clk_ctrl");
        errors++;
      end
      #800;
      if (packet_port_reset !== (round ? 4'h0 : 4'h5) || packet_relink !== (round ? 8'h0 : 8'h3C)
          || radio_relink !== (round ? 8'h0 : 8'h3C)) begin
        $display("ERROR relink and port reset not delivered to clk_packet and clk_radio");
        errors++;
      end

      low  = $urandom;
      high = $urandom;
      reg_write(REG_NEXT_PPS_LO, low);
      if (next_pps_time[31:0] === low && low != 0) begin
        $display("ERROR next_pps_time changed before its high word was written");
        errors++;
      end
      reg_write(REG_NEXT_PPS_HI, high);
      expect_reg(REG_NEXT_PPS_LO, low, "NEXT_PPS_LO");
      expect_reg(REG_NEXT_PPS_HI, high, "NEXT_PPS_HI");
      if (next_pps_time !== {high, low} || next_pps_pulses != round + 1) begin
        $display("ERROR next_pps_time %h, expected %h, %0d write pulses", next_pps_time, {high, low}, next_pps_pulses);
        errors++;
      end
    end

    // staged registers read back their staged value
    for (int n = 0; n < LINKS; n++) begin
      pattern[n]      = $urandom;
      flow_pattern[n] = $urandom;
      reg_write(reg_latency(n), pattern[n]);
      reg_write(reg_flow(n), flow_pattern[n]);
    end
    reg_write(REG_DST_MAC_HI, 32'hABCD_0123);
    reg_write(REG_DST_MAC_LO, 32'h4567_89AB);
    reg_write(REG_SRC_MAC_HI, 32'h0000_FEDC);
    reg_write(REG_SRC_MAC_LO, 32'hBA98_7654);
    for (int n = 0; n < LINKS; n++) begin
      expect_reg(reg_latency(n), pattern[n], "staged LATENCY");
      expect_reg(reg_flow(n), flow_pattern[n] & 32'h0001_FFFF, "staged FLOW");
    end
    expect_reg(REG_DST_MAC_HI, 32'h0000_0123, "DST_MAC_HI");
    expect_reg(REG_DST_MAC_LO, 32'h4567_89AB, "DST_MAC_LO");
    expect_reg(REG_SRC_MAC_HI, 32'h0000_FEDC, "SRC_MAC_HI");
    expect_reg(REG_SRC_MAC_LO, 32'hBA98_7654, "SRC_MAC_LO");

    // nothing staged is live before the commit
    if (radio_latency_ns[0] !== 32'd300_000 || radio_latency_ns[7] !== 32'd300_000 || packet_rx_flow[1] !== 8'd1
        || packet_dst_mac !== '0) begin
      $display("ERROR staged values reached a destination before the commit");
      errors++;
    end

    reg_write(REG_COMMIT, 32'h1);
    wait_clear(REG_COMMIT, 32'h1, "COMMIT");
    for (int n = 0; n < LINKS; n++) begin
      if (radio_latency_ns[n] !== pattern[n] || radio_tx_flow[n] !== flow_pattern[n][7:0]
          || packet_rx_flow[n] !== flow_pattern[n][15:8] || radio_link_enable[n] !== flow_pattern[n][16]
          || packet_link_enable[n] !== flow_pattern[n][16]) begin
        $display("ERROR commit: link %0d configuration not delivered", n);
        errors++;
      end
    end
    if (packet_dst_mac !== 48'h0123_4567_89AB || packet_src_mac !== 48'hFEDC_BA98_7654) begin
      $display("ERROR commit: MAC addresses not delivered");
      errors++;
    end
  endtask

  task automatic test_split_relink();
    // Receive and transmit relinks reach their own outputs, and RELINK
    // sets both. clk_packet carries only the transmit side.
    logic [LINKS-1:0] rx_expected, tx_expected;
    for (int round = 0; round < 3; round++) begin
      logic [LINKS-1:0] both, rx_only, tx_only;
      both    = (round == 1) ? 8'h81 : 8'h00;
      rx_only = (round == 2) ? 8'h00 : 8'h0F;
      tx_only = (round == 2) ? 8'h00 : 8'h30;
      reg_write(REG_RELINK, 32'(both));
      reg_write(REG_RELINK_RX, 32'hFFFF_FF00 | 32'(rx_only));
      reg_write(REG_RELINK_TX, 32'hFFFF_FF00 | 32'(tx_only));
      expect_reg(REG_RELINK, 32'(both), "RELINK");
      expect_reg(REG_RELINK_RX, 32'(rx_only), "RELINK_RX");
      expect_reg(REG_RELINK_TX, 32'(tx_only), "RELINK_TX");
      rx_expected = both | rx_only;
      tx_expected = both | tx_only;
      if (ctrl_relink !== (rx_expected | tx_expected)) begin
        $display("ERROR relink round %0d: ctrl_relink %b", round, ctrl_relink);
        errors++;
      end
      #800;
      if (radio_relink_rx !== rx_expected || radio_relink_tx !== tx_expected
          || packet_relink_tx !== tx_expected || radio_relink !== (rx_expected | tx_expected)) begin
        $display("ERROR relink round %0d: radio rx %b tx %b, packet tx %b, expected rx %b tx %b", round,
                 radio_relink_rx, radio_relink_tx, packet_relink_tx, rx_expected, tx_expected);
        errors++;
      end
    end

    // one soft reset bit at a time, then all and clear
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      logic [2:0] set;
      set = (bit_index == 3) ? 3'b111 : 3'(1 << bit_index);
      reg_write(REG_SOFT_RESET, 32'hFFFF_FFF8 | 32'(set));
      expect_reg(REG_SOFT_RESET, 32'(set), "SOFT_RESET");
      if ({soft_reset_ref, soft_reset_packet, soft_reset_radio} !== set) begin
        $display("ERROR SOFT_RESET %b drives ref %b packet %b radio %b", set, soft_reset_ref,
                 soft_reset_packet, soft_reset_radio);
        errors++;
      end
    end
    reg_write(REG_SOFT_RESET, 32'h0);
    expect_reg(REG_SOFT_RESET, 32'h0, "SOFT_RESET cleared");
    if ({soft_reset_ref, soft_reset_packet, soft_reset_radio} !== 3'b000) begin
      $display("ERROR SOFT_RESET cleared but outputs %b", {soft_reset_ref, soft_reset_packet, soft_reset_radio});
      errors++;
    end
  endtask

  task automatic test_time_registers();
    int loads;

    // STEER passes a value and one load strobe
    loads = steer_loads;
    reg_write(REG_STEER, 32'hFFFF_F123);
    expect_reg(REG_STEER, 32'hFFFF_F123, "STEER");
    if (steer_fraction !== 32'hFFFF_F123 || steer_loads != loads + 1) begin
      $display("ERROR steer_fraction %h after %0d loads", steer_fraction, steer_loads - loads);
      errors++;
    end

    // PPS count, and a PPS between the two halves of a PPS_TIME read
    repeat (3) begin
      @(posedge clk_ctrl);
      #1 ev_pps = 1;
      @(posedge clk_ctrl);
      #1 ev_pps = 0;
    end
    expect_reg(REG_PPS_COUNT, 32'd3, "PPS_COUNT");
    expect_reg(REG_PPS_TIME_LO, 32'h3456_789A, "PPS_TIME_LO");
    pps_time = 64'h0000_0013_0000_0010;
    expect_reg(REG_PPS_TIME_HI, 32'h0000_0012, "PPS_TIME_HI held by the low read");
    expect_reg(REG_PPS_TIME_LO, 32'h0000_0010, "PPS_TIME_LO");
    expect_reg(REG_PPS_TIME_HI, 32'h0000_0013, "PPS_TIME_HI");

    // timing status bits follow their inputs
    time_valid = 0;
    divider_align_failed = 1;
    #500;
    expect_reg(REG_STATUS, 32'h0000_FF6D, "STATUS with time invalid and alignment failed");
    time_valid = 1;
    divider_align_failed = 0;
    #500;
    expect_reg(REG_STICKY, 32'h0000_0100, "STICKY after an alignment failure");
    reg_write(REG_STICKY, 32'h100);
    expect_reg(REG_STICKY, 32'h0, "STICKY cleared");

  endtask

  task automatic test_atomic_commit();
    // flows of links 0 and 1 swapped, with the latencies of links 0 and 4 and
    // the destination MAC address, so that both stations and the hub switch
    for (int n = 0; n < LINKS; n++) begin
      reg_write(reg_latency(n), 32'd300_000);
      reg_write(reg_flow(n), 32'h0001_0000 | 32'(n) << 8 | 32'(n));
    end
    reg_write(REG_DST_MAC_HI, 32'h0);
    reg_write(REG_DST_MAC_LO, 32'h0);
    reg_write(REG_SRC_MAC_HI, 32'h0);
    reg_write(REG_SRC_MAC_LO, 32'h0);
    reg_write(REG_COMMIT, 32'h1);
    wait_clear(REG_COMMIT, 32'h1, "COMMIT");

    old_packet      = packet_now;
    old_radio       = radio_now;
    begin
      logic [LINKS-1:0][7:0] swapped;
      swapped    = packet_rx_flow;
      swapped[0] = 8'd1;
      swapped[1] = 8'd0;
      new_packet = {swapped, 48'h1, 48'h0};
    end
    packet_switched = 0;
    radio_switched  = '0;
    watch_commit    = 1;

    reg_write(reg_flow(0), 32'h0001_0101);
    reg_write(reg_flow(1), 32'h0001_0000);
    reg_write(reg_latency(0), 32'd280_000);
    reg_write(reg_latency(4), 32'd290_000);
    reg_write(REG_DST_MAC_LO, 32'h0000_0001);
    begin
      logic [LINKS-1:0][31:0] latencies;
      logic [LINKS-1:0][7:0]  flows;
      latencies    = radio_latency_ns;
      flows        = radio_tx_flow;
      latencies[0] = 32'd280_000;
      latencies[4] = 32'd290_000;
      flows[0]     = 8'd1;
      flows[1]     = 8'd0;
      new_radio[0] = {latencies[SIDE_LINKS-1:0], flows[SIDE_LINKS-1:0]};
      new_radio[1] = {latencies[LINKS-1:SIDE_LINKS], flows[LINKS-1:SIDE_LINKS]};
    end
    #5000;
    if (packet_switched || radio_switched != '0) begin
      $display("ERROR commit: staged flow swap went live before COMMIT");
      errors++;
    end
    reg_write(REG_COMMIT, 32'h1);
    #800;                                 // the frame ends 200 ns after its last bit
    if (!packet_switched || radio_switched != 2'b11) begin
      $display("ERROR commit: flow swap not applied 1 us after COMMIT (packet %0d radio %0d)",
               packet_switched, radio_switched);
      errors++;
    end
    wait_clear(REG_COMMIT, 32'h1, "COMMIT");
    watch_commit = 0;
  endtask

  task automatic snapshot_and_check(input bit exact, input logic [DOMAINS-1:0] stale_expected);
    int count_start [DOMAINS][256];
    int count_end   [DOMAINS][256];
    logic [63:0] time_before, time_after, time_read;

    for (int d = 0; d < DOMAINS; d++)
      for (int s = 0; s < slot_count(d); s++) count_start[d][s] = model_count(d, s);
    time_before = time_ns;
    reg_write(REG_SNAPSHOT, 32'h7F);
    wait_clear(REG_SNAPSHOT, 32'h7F, "SNAPSHOT busy");
    time_after = time_ns;
    for (int d = 0; d < DOMAINS; d++)
      for (int s = 0; s < slot_count(d); s++) count_end[d][s] = model_count(d, s);

    reg_read(REG_SNAPSHOT, value);
    if (value[14:8] !== stale_expected || (value[22:16] & ~stale_expected) !== ~stale_expected) begin
      $display("ERROR snapshot: stale %b fresh %b, expected stale %b", value[14:8], value[22:16], stale_expected);
      errors++;
    end

    for (int d = 0; d < DOMAINS; d++) begin
      if (stale_expected[d]) continue;
      for (int s = 0; s < slot_count(d); s++) begin
        reg_read(reg_counter(d, s), value);
        if (exact ? (int'(value) != count_start[d][s])
                  : (int'(value) < count_start[d][s] || int'(value) > count_end[d][s])) begin
          $display("ERROR counter domain %0d slot %0d read %0d, model %0d..%0d", d, s, value, count_start[d][s], count_end[d][s]);
          errors++;
        end
      end
    end

    // time and link status are taken with the radio snapshot
    if (!stale_expected[0]) begin
      reg_read(REG_TIME_LO, value);
      time_read[31:0] = value;
      reg_read(REG_TIME_HI, value);
      time_read[63:32] = value;
      if (time_read < time_before || time_read > time_after) begin
        $display("ERROR time snapshot %0d outside %0d..%0d", time_read, time_before, time_after);
        errors++;
      end
      for (int n = 0; n < LINKS; n++) expect_reg(reg_link(n), {24'd0, link_locked[n], link_tap[n]}, "LINK status");
    end
  endtask

  task automatic test_counters();
    events_on = 1;
    #20000;
    snapshot_and_check(0, '0);       // counters read while they run
    events_on = 0;
    #1000;
    snapshot_and_check(1, '0);       // quiet, exact
    expect_reg(reg_counter(0, 11), 32'h0, "unused radio slot");
    expect_reg(reg_counter(1, 11), 32'h0, "unused packet slot");
    expect_reg(reg_counter(1, PACKET_SLOTS), 32'h0, "packet slot past the end");
  endtask

  task automatic test_domain_resets();
    // Resets of the packet and one RXC domain in mid-traffic. Every event
    // in the first cycle after each reset is high and must be counted.
    events_on = 1;
    #3000;
    packet_reset_in = 1;
    rst_rgmii_rx[1] = 1;
    #200;
    if (packet_relink !== '1 || packet_link_enable !== '0 || packet_config_valid) begin
      $display("ERROR packet reset: links not held in relink while the configuration is invalid");
      errors++;
    end
    fork
      begin `RELEASE_AFTER(packet_reset_in, clk_packet); first_packet = 1; end
      begin `RELEASE_AFTER(rst_rgmii_rx[1], clk_rgmii_rx[1]); first_rx[1] = 1; end
    join
    @(posedge clk_packet);
    if (packet_relink !== '1) begin
      $display("ERROR packet reset: relink released in the first cycle after reset");
      errors++;
    end
    #1000;
    if (!packet_config_valid || packet_rx_flow[0] !== 8'd1 || packet_rx_flow[1] !== 8'd0 || packet_relink !== '0) begin
      $display("ERROR packet reset: configuration not restored after reset");
      errors++;
    end
    events_on = 0;
    #1000;
    snapshot_and_check(1, '0);

    // radio reset alone
    rst_radio = 1;
    #100;
    `RELEASE_AFTER(rst_radio, clk_radio);
    first_radio = 1;
    #1000;
    if (radio_latency_ns[0] !== 32'd280_000 || radio_relink !== '0) begin
      $display("ERROR radio reset: configuration not restored");
      errors++;
    end
    snapshot_and_check(1, '0);

    // A snapshot while the radio domain is held in reset goes stale, and
    // once the domain runs again the next one is fresh and exact.
    events_on = 1;
    #2000;
    events_on = 0;
    rst_radio = 1;
    #100;
    snapshot_and_check(1, 7'b000_0001);
    #5000;
    `RELEASE_AFTER(rst_radio, clk_radio);
    first_radio = 1;
    #3000;
    snapshot_and_check(1, '0);
  endtask

  task automatic test_stopped_clock();
    // RXC of port 2 stops: its snapshot times out and only domain 5 is stale
    events_on = 1;
    #2000;
    events_on = 0;
    #200;
    run_rx[2] = 0;
    #500;
    snapshot_and_check(1, 7'b010_0000);
    #20000;                              // loss detector at 256 clk_osc cycles
    reg_read(REG_STICKY, value);
    if (value[7:0] !== 8'b0100_0000) begin
      $display("ERROR sticky after RXC 2 stopped: %b", value[7:0]);
      errors++;
    end
    if (osc_rxc_lost !== 4'b0100) begin
      $display("ERROR osc_rxc_lost %b", osc_rxc_lost);
      errors++;
    end

    // clock back: the waiting request completes and the domain is fresh
    run_rx[2] = 1;
    #30000;
    reg_read(REG_SNAPSHOT, value);
    if (value[14:8] !== 7'h00 || value[22:16] !== 7'h7F) begin
      $display("ERROR snapshot after RXC return: stale %b fresh %b", value[14:8], value[22:16]);
      errors++;
    end
    snapshot_and_check(1, '0);
    reg_write(REG_STICKY, 32'hFF);
    #3000;
    expect_reg(REG_STICKY, 32'h0, "STICKY after clear");
  endtask

  task automatic test_sticky();
    // PLL 0 unlock and PPS loss while clk_ctrl is dead and in reset
    reg_write(REG_IRQ_ENABLE, 32'h02);
    rst_ctrl = 1;
    #100;
    run_ctrl = 0;
    pll_lock[0] = 0;
    #400;
    pll_lock[0] = 1;
    pps_seen = 0;
    #400;
    pps_seen = 1;
    if (irq_n !== 1'b0) begin
      $display("ERROR irq_n not asserted for PLL unlock while clk_ctrl was stopped");
      errors++;
    end
    run_ctrl = 1;
    #200;
    `RELEASE_AFTER(rst_ctrl, clk_ctrl);
    #2000;
    expect_reg(REG_STICKY, 32'h0000_000A, "STICKY after ctrl reset");
    expect_reg(REG_IRQ_ENABLE, 32'h0000_0002, "IRQ_ENABLE after ctrl reset");

    // interrupt follows the enables
    if (irq_n !== 1'b0) begin
      $display("ERROR irq_n not asserted for an enabled sticky flag");
      errors++;
    end
    reg_write(REG_IRQ_ENABLE, 32'h01);
    #3000;
    if (irq_n !== 1'b1) begin
      $display("ERROR irq_n asserted for a masked flag");
      errors++;
    end

    // reference stop sets its flag, a clear loses to a present condition
    run_ref = 0;
    #20000;
    reg_write(REG_STICKY, 32'h01);
    #3000;
    expect_reg(REG_STICKY, 32'h0000_000B, "STICKY with reference still lost");
    if (irq_n !== 1'b0) begin
      $display("ERROR irq_n not asserted for reference loss");
      errors++;
    end
    run_ref = 1;
    #20000;
    reg_write(REG_STICKY, 32'h0B);
    #3000;
    expect_reg(REG_STICKY, 32'h0, "STICKY after clear");
    if (irq_n !== 1'b1) begin
      $display("ERROR irq_n still asserted after clear");
      errors++;
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_first_cycle_after_reset();
    // a frame started while reset was asserted is ignored
    reg_write(REG_SCRATCH, 32'h1111_1111);
    rst_ctrl = 1;
    #100;
    spi_cs_n = 0;
    #500;
    `RELEASE_AFTER(rst_ctrl, clk_ctrl);
    spi_frame(0, REG_SCRATCH, 32'h2222_2222, value, 1);
    expect_reg(REG_SCRATCH, 32'h0, "SCRATCH after a frame that began in reset");

    // CS_N falls in the first clk_ctrl cycle after reset ends
    rst_ctrl = 1;
    #100;
    @(posedge clk_ctrl);
    #1 rst_ctrl = 0;
    spi_cs_n = 0;
    #(SPI_HALF);
    spi_frame(1, REG_ID, 32'h0, value, 1);
    if (value !== 32'h524F_4501) begin
      $display("ERROR first-cycle read after reset returned %h", value);
      errors++;
    end
    #3000;
    test_reset_values();
  endtask

  task automatic test_mgmt();
    logic [15:0] hfn;
    reg_write(REG_MGMT_RX, 32'h0000_00FF);
    expect_reg(REG_MGMT_RX, 32'h0000_00FF, "MGMT_RX busy");
    wait_clear(REG_MGMT_RX, 32'h0000_00FF, "MGMT_RX busy");
    expect_reg(REG_MGMT_RX, 32'h0000_FF00, "MGMT_RX done");
    for (int n = 0; n < LINKS; n++) begin
      reg_read(reg_mgmt(n, 32), value);
      hfn = value[15:0];
      if (value[31:16] !== 16'd0) begin
        $display("ERROR mgmt link %0d hyperframe word %h", n, value);
        errors++;
      end
      for (int k = 0; k < 32; k++) expect_reg(reg_mgmt(n, k), mgmt_pattern(n, hfn, 32 + k), "MGMT word");
    end

    // a capture stays pending while the link is unlocked, then a cancel ends it
    link_locked[3] = 0;
    reg_write(REG_MGMT_RX, 32'h0000_0008);
    #40000;
    expect_reg(REG_MGMT_RX, 32'h0000_F708, "MGMT_RX pending on an unlocked link");
    reg_write(REG_MGMT_RX, 32'h0000_0800);
    #1000;
    expect_reg(REG_MGMT_RX, 32'h0000_F700, "MGMT_RX cancelled");
    link_locked[3] = 1;
  endtask

  // A radio reset after a capture has completed leaves the buffer, its
  // hyperframe number and MGMT_RX as they were. SOFT_RESET bit 0 holds
  // rst_radio here as the reset block does.
  task automatic test_mgmt_radio_reset();
    logic [31:0] held [2][33];
    logic [31:0] status;
    int          hold_ns;
    realtime     reset_start;
    reg_write(REG_MGMT_RX, 32'h0000_0003);
    wait_clear(REG_MGMT_RX, 32'h0000_0003, "MGMT_RX busy before a radio reset");
    reg_read(REG_MGMT_RX, status);
    if (status[9:8] !== 2'b11) begin
      $display("ERROR mgmt before a radio reset: MGMT_RX %h, captures of links 0 and 1 not complete", status);
      errors++;
    end
    for (int n = 0; n < 2; n++) begin
      for (int k = 0; k <= 32; k++) reg_read(reg_mgmt(n, k), held[n][k]);
      if (held[n][32][15:0] === 16'd0 || $isunknown(held[n][32])) begin
        $display("ERROR mgmt link %0d: hyperframe number %h before the radio reset", n, held[n][32]);
        errors++;
      end
    end

    // The write that clears the bit takes 6 us of the pulse
    reg_write(REG_SOFT_RESET, 32'h1);
    wait (soft_reset_radio === 1'b1);
    rst_radio   = 1;
    reset_start = $realtime;
    #($urandom_range(0, 23000));
    reg_write(REG_SOFT_RESET, 32'h0);
    wait (soft_reset_radio === 1'b0);
    `RELEASE_AFTER(rst_radio, clk_radio);
    hold_ns = int'($realtime - reset_start);
    if (hold_ns < 2000 || hold_ns > 30000) begin
      $display("ERROR mgmt radio reset lasted %0d ns", hold_ns);
      errors++;
    end
    #2000;

    expect_reg(REG_MGMT_RX, status, "MGMT_RX after a radio reset");
    for (int n = 0; n < 2; n++) begin
      expect_reg(reg_mgmt(n, 32), held[n][32],
                 $sformatf("mgmt link %0d hyperframe number after a %0d ns radio reset", n, hold_ns));
      for (int k = 0; k < 32; k++) expect_reg(reg_mgmt(n, k), held[n][k], "MGMT word after a radio reset");
    end
  endtask

  task automatic test_servo();
    reg_write(REG_SERVO_CTRL, 32'hFFFF_FFFF);
    reg_write(REG_SERVO_GAIN, 32'h1234_5678);
    expect_reg(REG_SERVO_CTRL, 32'h1, "SERVO_CTRL");
    expect_reg(REG_SERVO_GAIN, 32'h1234_5678, "SERVO_GAIN");
    if (servo_enable !== 1'b1 || servo_gain_p !== 16'h5678 || servo_gain_i !== 16'h1234) begin
      $display("ERROR servo outputs enable %b gain_p %h gain_i %h", servo_enable, servo_gain_p, servo_gain_i);
      errors++;
    end

    // read-only values follow their inputs and ignore writes
    expect_reg(REG_SERVO_ERROR, 32'hFFFF_FF85, "SERVO_ERROR");
    expect_reg(REG_SERVO_FREQ, 32'h0001_2345, "SERVO_FREQ");
    expect_reg(REG_PPS_INTERVAL, 32'd25_000_001, "PPS_INTERVAL");
    servo_phase_error = 32'h0000_0042;
    servo_frequency   = 32'hFFFE_0001;
    pps_interval      = 32'd24_999_998;
    servo_locked      = 1;
    reg_write(REG_SERVO_ERROR, 32'h0);
    reg_write(REG_PPS_INTERVAL, 32'h0);
    expect_reg(REG_SERVO_ERROR, 32'h0000_0042, "SERVO_ERROR changed");
    expect_reg(REG_SERVO_FREQ, 32'hFFFE_0001, "SERVO_FREQ changed");
    expect_reg(REG_PPS_INTERVAL, 32'd24_999_998, "PPS_INTERVAL changed");
    expect_reg(REG_STATUS, 32'h0000_FFBD, "STATUS with the servo locked");
    servo_locked = 0;
    expect_reg(REG_STATUS, 32'h0000_FF3D, "STATUS with the servo unlocked");

    reg_write(REG_SERVO_CTRL, 32'h0);
    expect_reg(REG_SERVO_CTRL, 32'h0, "SERVO_CTRL cleared");
    if (servo_enable !== 1'b0) begin
      $display("ERROR servo_enable still set");
      errors++;
    end
  endtask

  task automatic mdio_transfer(input bit read, input bit bus, input logic [4:0] phy, input logic [4:0] number,
                               input logic [15:0] data, output logic [31:0] result);
    reg_write(REG_MDIO, {data, 4'd0, read, bus, phy, number});
    for (int tries = 0; tries < 40; tries++) begin
      reg_read(REG_MDIO, result);
      if (!result[16]) return;
    end
    $display("ERROR mdio: busy never cleared");
    errors++;
  endtask

  task automatic test_mdio();
    int edges [2];
    int phy_reads, phy_writes;

    // write and read back on bus 0, with no MDC on bus 1
    edges[0] = mdc_edges[0];
    edges[1] = mdc_edges[1];
    mdio_transfer(0, 0, 5'd1, 5'd4, 16'h0DE1, value);
    mdio_transfer(1, 0, 5'd1, 5'd4, 16'h0, value);
    if (value[17:0] !== {2'b00, 16'h0DE1}) begin
      $display("ERROR mdio: PHY 1 register 4 read %h, expected 0DE1", value);
      errors++;
    end
    if (mdc_edges[1] != edges[1] || mdc_edges[0] - edges[0] != 128) begin
      $display("ERROR mdio: %0d MDC edges on bus 0 and %0d on bus 1, expected 128 and 0",
               mdc_edges[0] - edges[0], mdc_edges[1] - edges[1]);
      errors++;
    end
    if (phy1.control !== 16'h1140 || phy0.advertisement !== 16'h01E1) begin
      $display("ERROR mdio: a write reached the wrong register or PHY");
      errors++;
    end

    // identifiers on both buses
    mdio_transfer(1, 0, 5'd0, 5'd2, 16'h0, value);
    if (value !== 32'h0000_4654) begin
      $display("ERROR mdio: PHY 0 register 2 read %h", value);
      errors++;
    end
    mdio_transfer(1, 1, 5'd3, 5'd3, 16'h0, value);
    if (value !== 32'h0000_5C03) begin
      $display("ERROR mdio: PHY 3 register 3 read %h", value);
      errors++;
    end
    mdio_transfer(0, 1, 5'd2, 5'd0, 16'h3100, value);
    mdio_transfer(1, 1, 5'd2, 5'd0, 16'h0, value);
    if (value !== 32'h0000_3100 || phy2.control !== 16'h3100 || phy3.control !== 16'h1140) begin
      $display("ERROR mdio: PHY 2 register 0 read %h", value);
      errors++;
    end

    // nobody answers PHY 0 on bus 1, and a request while busy is ignored
    phy_reads = phy2.reads + phy3.reads;
    reg_write(REG_MDIO, {16'h0, 4'd0, 1'b1, 1'b1, 5'd0, 5'd2});
    reg_write(REG_MDIO, {16'h0, 4'd0, 1'b1, 1'b1, 5'd2, 5'd2});
    mdio_transfer(1, 1, 5'd0, 5'd2, 16'h0, value);
    if (value !== 32'h0002_FFFF) begin
      $display("ERROR mdio: read from an absent PHY gave %h, expected 0002FFFF", value);
      errors++;
    end
    if (phy2.reads + phy3.reads != phy_reads) begin
      $display("ERROR mdio: a request while busy started a frame");
      errors++;
    end

    phy_writes = phy0.writes + phy1.writes + phy2.writes + phy3.writes;
    if (phy_writes != 2 || phy0.errors + phy1.errors + phy2.errors + phy3.errors != 0) begin
      $display("ERROR mdio: %0d writes seen by the PHYs, PHY models report errors", phy_writes);
      errors++;
    end
    if (mdc !== 2'b00 || mdio_oe !== 2'b00) begin
      $display("ERROR mdio: bus not released after the frame");
      errors++;
    end
  endtask

  task automatic mgmt_tx_fill(input int link, input int round);
    for (int k = 0; k < 32; k++) begin
      logic [31:0] word;
      word = {4'h5, 4'(link), 8'(round), 8'(k), 8'h3C};
      reg_write(reg_mgmt_tx(link, k), word);
      mgmt_tx_buffer[link][k] = word;
    end
  endtask

  task automatic wait_hyperframes(input int link, input int count);
    logic [15:0] start;
    start = stream_hfn[link];
    while (stream_hfn[link] - start < 16'(count)) @(posedge clk_radio);
  endtask

  task automatic test_mgmt_tx();
    int replaced [LINKS];

    // every link once, read back the buffer of two links
    for (int n = 0; n < LINKS; n++) mgmt_tx_fill(n, 1);
    for (int k = 0; k < 32; k++) begin
      expect_reg(reg_mgmt_tx(3, k), mgmt_tx_buffer[3][k], "MGMT_TX buffer");
      expect_reg(reg_mgmt_tx(6, 31 - k), mgmt_tx_buffer[6][31 - k], "MGMT_TX buffer");
    end
    stream_on = '1;
    wait_hyperframes(0, 1);
    foreach (replaced[n]) replaced[n] = channels_replaced[n];
    reg_write(REG_MGMT_TX, 32'h0000_00FF);
    expect_reg(REG_MGMT_TX, 32'h0000_00FF, "MGMT_TX pending");
    wait_clear(REG_MGMT_TX, 32'h0000_00FF, "MGMT_TX pending");
    expect_reg(REG_MGMT_TX, 32'h0000_FF00, "MGMT_TX sent");
    for (int n = 0; n < LINKS; n++) wait_hyperframes(n, 2);
    for (int n = 0; n < LINKS; n++) begin
      if (channels_replaced[n] != replaced[n] + 1) begin
        $display("ERROR mgmt tx link %0d: %0d channels replaced, expected 1", n, channels_replaced[n] - replaced[n]);
        errors++;
      end
    end

    // an alignment in the middle of the channel: the channel starts again
    // at the next basic frame 32 and is counted once
    mgmt_tx_fill(2, 2);
    foreach (replaced[n]) replaced[n] = channels_replaced[n];
    wait (stream_bf[2] == 6'd10);
    reg_write(REG_MGMT_TX, 32'h0000_0004);
    wait (channel_replaced_words[2] == 9);
    stream_on[2] = 0;
    jump_bf[2] = 6'd60;
    jump_request[2] = 1;
    wait (jump_request[2] == 0);
    repeat (3) @(posedge clk_radio);
    stream_on[2] = 1;
    wait_clear(REG_MGMT_TX, 32'h0000_0004, "MGMT_TX pending after an alignment");
    wait_hyperframes(2, 2);
    if (channels_replaced[2] != replaced[2] + 1) begin
      $display("ERROR mgmt tx link 2: %0d whole channels replaced after an alignment, expected 1",
               channels_replaced[2] - replaced[2]);
      errors++;
    end

    // cancel before the channel, while link 5 releases nothing
    mgmt_tx_fill(5, 3);
    foreach (replaced[n]) replaced[n] = channels_replaced[n];
    stream_on[5] = 0;
    reg_write(REG_MGMT_TX, 32'h0000_0020);
    expect_reg(REG_MGMT_TX, 32'h0000_DF20, "MGMT_TX pending on a stopped link");
    reg_write(REG_MGMT_TX, 32'h0000_2000);
    expect_reg(REG_MGMT_TX, 32'h0000_DF00, "MGMT_TX cancelled");
    stream_on[5] = 1;
    wait_hyperframes(5, 2);
    if (channels_replaced[5] != replaced[5]) begin
      $display("ERROR mgmt tx link 5: a cancelled channel was sent");
      errors++;
    end

    // a link_tx reset while the request waits does not lose it
    mgmt_tx_fill(6, 4);
    foreach (replaced[n]) replaced[n] = channels_replaced[n];
    stream_on[6] = 0;
    reg_write(REG_MGMT_TX, 32'h0000_0040);
    #2000;
    link_tx_reset[6] = 1;
    #500;
    @(posedge clk_radio);
    #1 link_tx_reset[6] = 0;
    stream_on[6] = 1;
    wait_clear(REG_MGMT_TX, 32'h0000_0040, "MGMT_TX pending after a link_tx reset");
    expect_reg(REG_MGMT_TX, 32'h0000_DF00, "MGMT_TX sent after a link_tx reset");
    wait_hyperframes(6, 1);
    if (channels_replaced[6] != replaced[6] + 1) begin
      $display("ERROR mgmt tx link 6: %0d channels after a link_tx reset, expected 1", channels_replaced[6] - replaced[6]);
      errors++;
    end

    // sent channels are counted in slot 8 of each link
    stream_on = '0;
    #2000;
    snapshot_and_check(1, '0);
    stream_on = '1;
  endtask

  task automatic host_tx_send(input int length, input logic [1:0] port, input int seed);
    for (int w = 0; w < (length + 3) / 4; w++) begin
      logic [31:0] word;
      for (int i = 0; i < 4; i++) word[8*i +: 8] = frame_byte(seed, 4*w + i);
      reg_write(reg_tx_frame(w), word);
    end
    reg_write(REG_HOST_TX, 32'(port) << 16 | 32'(length));
  endtask

  task automatic host_tx_check(input int length, input logic [1:0] port, input int seed, input int frames);
    wait_clear(REG_HOST_TX, 32'h1, "HOST_TX busy");
    if (tx_frames.size() != frames) begin
      $display("ERROR host tx: %0d frames sent, expected %0d", tx_frames.size(), frames);
      errors++;
      return;
    end
    if (tx_frames[frames-1] != length || tx_ports[frames-1] !== port) begin
      $display("ERROR host tx: frame of %0d bytes on port %0d, expected %0d on %0d", tx_frames[frames-1],
               tx_ports[frames-1], length, port);
      errors++;
      return;
    end
    for (int i = 0; i < length; i++) begin
      if (tx_last_bytes[i] !== frame_byte(seed, i)) begin
        $display("ERROR host tx: byte %0d of %0d is %h, expected %h", i, length, tx_last_bytes[i], frame_byte(seed, i));
        errors++;
        return;
      end
    end
  endtask

  task automatic host_rx_check(input int length, input logic [1:0] port, input int seed);
    reg_read(REG_HOST_RX, value);
    if (value !== {1'b1, 13'd0, port, 5'd0, 11'(length)}) begin
      $display("ERROR host rx: HOST_RX %h, expected a frame of %0d bytes from port %0d", value, length, port);
      errors++;
      return;
    end
    for (int w = 0; w < (length + 3) / 4; w++) begin
      reg_read(reg_rx_frame(w), value);
      for (int i = 0; i < 4 && 4*w + i < length; i++) begin
        if (value[8*i +: 8] !== frame_byte(seed, 4*w + i)) begin
          $display("ERROR host rx: byte %0d of frame %0d is %h, expected %h", 4*w + i, seed, value[8*i +: 8],
                   frame_byte(seed, 4*w + i));
          errors++;
          return;
        end
      end
    end
    reg_write(REG_HOST_RX, 32'h1);
  endtask

  task automatic test_host_frames();
    int lengths [5] = '{64, 1518, 100, 1518, 1518};
    bit accepted;
    int sent;

    // transmit: short, partial last beat, ready held high
    sent = tx_frames.size();
    host_tx_send(61, 2'd2, 1);
    host_tx_check(61, 2'd2, 1, sent + 1);

    // longest frame with random ready
    tx_random_ready = 1;
    host_tx_send(1514, 2'd1, 2);
    host_tx_check(1514, 2'd1, 2, sent + 2);

    // while busy, the window and HOST_TX ignore writes
    tx_stall = 1;
    host_tx_send(60, 2'd3, 3);
    expect_reg(REG_HOST_TX, 32'h1, "HOST_TX busy while stalled");
    reg_write(reg_tx_frame(10), 32'hFFFF_FFFF);
    reg_write(REG_HOST_TX, 32'h0001_0080);
    tx_stall = 0;
    host_tx_check(60, 2'd3, 3, sent + 3);
    #2000;
    tx_random_ready = 0;

    // A packet reset in mid-send: nothing is offered during the reset, and
    // the frame is sent again whole afterwards.
    tx_stall = 1;
    host_tx_send(100, 2'd1, 4);
    tx_stall = 0;
    repeat (4) @(posedge clk_packet);
    tx_stall = 1;
    repeat (4) @(posedge clk_packet);
    packet_reset_in = 1;
    repeat (10) @(posedge clk_packet);
    if (host_tx_valid !== 1'b0 || host_rx_space !== 1'b0) begin
      $display("ERROR host frames: transfer offered while the packet domain is in reset");
      errors++;
    end
    `RELEASE_AFTER(packet_reset_in, clk_packet);
    tx_stall = 0;
    host_tx_check(100, 2'd1, 4, sent + 4);
    #2000;

    // lengths outside 60 to 1,514 are not sent
    reg_write(REG_HOST_TX, 32'd59);
    reg_write(REG_HOST_TX, 32'd1515);
    #3000;
    expect_reg(REG_HOST_TX, 32'h0, "HOST_TX after illegal lengths");
    if (tx_frames.size() != sent + 4) begin
      $display("ERROR host tx: a frame of illegal length was sent");
      errors++;
    end

    // receive: four frames back to back fit, the fifth finds no space
    expect_reg(REG_HOST_RX, 32'h0, "HOST_RX empty");
    for (int f = 0; f < 5; f++) begin
      rx_send_frame(lengths[f], 2'(f), 10 + f, f == 1, accepted);
      if (accepted != (f < 4)) begin
        $display("ERROR host rx: frame %0d %s", f, accepted ? "accepted without space" : "found no space");
        errors++;
      end
    end
    for (int f = 0; f < 4; f++) host_rx_check(lengths[f], 2'(f), 10 + f);
    #1000;
    expect_reg(REG_HOST_RX, 32'h0, "HOST_RX after the last release");
    if (!host_rx_space) begin
      $display("ERROR host rx: no space after every frame was released");
      errors++;
    end

    // A ctrl reset in mid-frame empties the buffer. The rest of that frame,
    // sent while the buffer has room again, is dropped, and the next frame
    // arrives whole.
    rx_send_frame(200, 2'd1, 20, 0, accepted);
    fork
      begin
        rx_frame_counts = 0;
        rx_send_frame(1000, 2'd2, 21, 0, accepted, 40);
        rx_frame_counts = 1;
      end
      begin
        wait (rx_paused);
        rst_ctrl = 1;
        #100;
        `RELEASE_AFTER(rst_ctrl, clk_ctrl);
        wait (host_rx_space);
        repeat (10) @(posedge clk_packet);
        rx_resume = 1;
      end
    join
    rx_send_frame(300, 2'd3, 22, 1, accepted);
    #1000;
    host_rx_check(300, 2'd3, 22);

    // a frame longer than 1,518 bytes is dropped, the next one is kept
    rx_frame_counts = 0;
    rx_send_frame(1600, 2'd0, 23, 0, accepted);
    rx_frame_counts = 1;
    rx_send_frame(120, 2'd2, 24, 0, accepted);
    #1000;
    host_rx_check(120, 2'd2, 24);
    #1000;
    expect_reg(REG_HOST_RX, 32'h0, "HOST_RX after a ctrl reset");

    // counted in packet slots 134 and 135
    #1000;
    snapshot_and_check(1, '0);
  endtask

  // RECEIVE WINDOW BOUND
  // A second frame stored behind the shown one puts ring data behind the
  // window, so a decode that ignores the bound reads it.
  task automatic test_receive_window_bound();
    logic [14:0] outside [7] = '{15'h397C, 15'h397D, 15'h3990, 15'h39FF, 15'h3A00, 15'h3ABC, 15'h3BFF};
    bit          accepted;
    logic [31:0] window_word;
    rx_send_frame(1518, 2'd0, 40, 0, accepted);
    rx_send_frame(1518, 2'd1, 41, 0, accepted);
    if (!accepted) begin
      $display("ERROR receive window: second frame found no space");
      errors++;
    end
    #1000;
    expect_reg(REG_HOST_RX, 32'h8000_05EE, "HOST_RX with a 1,518-byte frame shown");
    foreach (outside[i]) expect_reg(outside[i], 32'h0, "address past the receive window");
    for (int k = 0; k < 380; k += 379) begin
      reg_read(reg_rx_frame(k), window_word);
      for (int i = 0; i < 4 && 4*k + i < 1518; i++) begin
        if (window_word[8*i +: 8] !== frame_byte(40, 4*k + i)) begin
          $display("ERROR receive window: word %0d reads %h, byte %0d expected %h", k, window_word, i,
                   frame_byte(40, 4*k + i));
          errors++;
        end
      end
    end
    reg_write(REG_HOST_RX, 32'h1);
    host_rx_check(1518, 2'd1, 41);
    #1000;
    expect_reg(REG_HOST_RX, 32'h0, "HOST_RX after the window bound case");
  endtask

  // LINK PAGES
  // LATENCY and FLOW of all eight links, so both stations and the hub's
  // half of FLOW, with a distinct value each and again after a ctrl reset.
  function automatic logic [31:0] distinct_latency(int link);
    return 32'h0F00_0000 * 32'(link + 1) ^ 32'(link * 77 + 5);
  endfunction

  function automatic logic [31:0] distinct_flow(int link);
    return {15'd0, 1'(link % 2), 8'(8'h80 + 3 * link), 8'(8'h40 + 5 * link)};
  endfunction

  task automatic test_link_pages();
    for (int n = 0; n < LINKS; n++) begin
      reg_write(reg_latency(n), distinct_latency(n));
      reg_write(reg_flow(n), 32'hFFFE_0000 | distinct_flow(n));
    end
    for (int n = 0; n < LINKS; n++) begin
      expect_reg(reg_latency(n), distinct_latency(n), "LATENCY after a write");
      expect_reg(reg_flow(n), distinct_flow(n), "FLOW after a write");
    end

    rst_ctrl = 1;
    #100;
    `RELEASE_AFTER(rst_ctrl, clk_ctrl);
    #2000;
    for (int n = 0; n < LINKS; n++) begin
      expect_reg(reg_latency(n), 32'd300_000, "LATENCY after a ctrl reset");
      expect_reg(reg_flow(n), 32'h0001_0000 | 32'(n) << 8 | 32'(n), "FLOW after a ctrl reset");
    end
  endtask

  // COMMIT SWEEP
  // A COMMIT is placed on every clk_ctrl cycle of a configuration round:
  // the radio round of the left station, then the packet round of the hub.
  task automatic commit_pattern(input bit ones, input bit packet_round, input int offset);
    logic [31:0] unused;
    for (int n = 0; n < LINKS; n++) begin
      reg_write(reg_latency(n), {32{ones}});
      reg_write(reg_flow(n), {15'd0, 1'b1, {16{ones}}});
    end
    sweep_next = ones;
    fork
      spi_frame_held(0, REG_COMMIT, 32'h1, unused, 0);
      begin
        wait (frame_held);
        if (packet_round) do @(posedge clk_ctrl); while (!dut.packet_taken);
        else              do @(posedge clk_ctrl); while (!g_side[0].station.radio_taken);
        repeat (offset) @(posedge clk_ctrl);
        #2 frame_release = 1;
      end
    join
    wait_clear(REG_COMMIT, 32'h1, "COMMIT in the sweep");
    if (!destinations_hold(ones)) begin
      $display("ERROR commit sweep: destinations do not hold the committed value after COMMIT cleared");
      errors++;
    end
  endtask

  task automatic test_commit_sweep();
    commit_pattern(0, 0, 0);
    sweep_ones  = 0;
    sweep_watch = 1;
    for (int offset = 0; offset < 20; offset++) commit_pattern(offset % 2 == 0, 0, offset);
    for (int offset = 0; offset < 20; offset++) commit_pattern(offset % 2 == 0, 1, offset);
    sweep_watch = 0;

    // back to the reset table for the tests that follow
    for (int n = 0; n < LINKS; n++) begin
      reg_write(reg_latency(n), 32'd300_000);
      reg_write(reg_flow(n), 32'h0001_0000 | 32'(n) << 8 | 32'(n));
    end
    reg_write(REG_COMMIT, 32'h1);
    wait_clear(REG_COMMIT, 32'h1, "COMMIT after the sweep");
  endtask

  // PORT RESET
  // Each PORT_RESET bit reaches clk_packet within 1 us and clears again,
  // and after a packet reset every port stays held until the hub's first
  // configuration word.
  realtime write_time;

  always @(posedge clk_ctrl) if (dut.wr_req) write_time = $realtime;

  task automatic wait_port_reset(input logic [PORTS-1:0] expected, input string what);
    while (packet_port_reset !== expected && $realtime - write_time < 1000.0) @(posedge clk_packet);
    if (packet_port_reset !== expected) begin
      $display("ERROR %s: packet_port_reset %b, expected %b within 1 us", what, packet_port_reset, expected);
      errors++;
    end
  endtask

  bit port_hold_watch = 0;
  int port_hold_cycles = 0;

  always @(posedge clk_packet) begin
    if (port_hold_watch && !rst_packet && !packet_config_valid) begin
      port_hold_cycles++;
      if (packet_port_reset !== '1) begin
        $display("ERROR port reset: %b released before the first word after a packet reset", packet_port_reset);
        errors++;
      end
    end
  end

  task automatic test_port_reset();
    for (int p = 0; p < PORTS; p++) begin
      reg_write(REG_PORT_RESET, 32'(1 << p));
      wait_port_reset(4'(1 << p), "PORT_RESET set");
      if (ctrl_port_reset !== 4'(1 << p)) begin
        $display("ERROR PORT_RESET: ctrl_port_reset %b", ctrl_port_reset);
        errors++;
      end
      reg_write(REG_PORT_RESET, 32'h0);
      wait_port_reset(4'h0, "PORT_RESET cleared");
    end

    reg_write(REG_PORT_RESET, 32'h4);
    wait_port_reset(4'h4, "PORT_RESET of port 2");
    port_hold_cycles = 0;
    port_hold_watch  = 1;
    reg_write(REG_SOFT_RESET, 32'h2);
    #500;
    if (!rst_packet || packet_port_reset !== '1) begin
      $display("ERROR SOFT_RESET bit 1: packet reset %b, packet_port_reset %b", rst_packet, packet_port_reset);
      errors++;
    end
    reg_write(REG_SOFT_RESET, 32'h0);
    wait (!rst_packet);
    fork
      wait (packet_config_valid);
      #1000;
    join_any
    disable fork;
    port_hold_watch = 0;
    if (!packet_config_valid || packet_port_reset !== 4'h4 || port_hold_cycles == 0) begin
      $display("ERROR port reset: valid %b, packet_port_reset %b after the first word, %0d held cycles",
               packet_config_valid, packet_port_reset, port_hold_cycles);
      errors++;
    end
    reg_write(REG_PORT_RESET, 32'h0);
    wait_port_reset(4'h0, "PORT_RESET cleared after the packet reset");
  endtask

  // TIME COUNTER JUMPS
  // Slot 128 is local slot 0 of the hub's 4-slot radio part, and TIME is
  // the counter seen in the cycle that loads the status word.
  logic [63:0] status_time;
  int          radio_edge = 0;
  int          status_edge = 0;

  always @(posedge clk_radio) begin
    radio_edge++;
    if (dut.radio_stats.status_load) begin
      status_edge = radio_edge;
      status_time = time_ns;
    end
  end

  task automatic test_time_jumps();
    logic [63:0] time_read;
    rst_radio = 1;
    #100;
    `RELEASE_AFTER(rst_radio, clk_radio);
    #1000;
    time_jumps = 5;
    wait (time_jumps == 0);
    #200;
    reg_write(REG_SNAPSHOT, 32'h1);
    wait_clear(REG_SNAPSHOT, 32'h1, "SNAPSHOT of domain 0");
    expect_reg(reg_counter(0, 128), 32'd5, "time counter jumps (slot 128)");
    for (int slot = 129; slot < 132; slot++) expect_reg(reg_counter(0, slot), 32'h0, "radio slot after 128");
    reg_read(REG_TIME_LO, value);
    time_read[31:0] = value;
    reg_read(REG_TIME_HI, value);
    time_read[63:32] = value;
    if (time_read !== status_time) begin
      $display("ERROR TIME %0d, time counter %0d in the status load cycle", time_read, status_time);
      errors++;
    end
  endtask

  // TIME AND LINK
  // Link 5 loses lock on each of 80 clk_radio cycles around a radio
  // snapshot, and LINK 5 must show the loss exactly when TIME is not
  // before it. The frame is released at a fixed phase of the hub's scan and
  // of clk_ctrl, so that the capture falls on the same cycle each time and
  // the loss passes it one cycle at a time.
  task automatic test_time_link();
    int unlocked_later = 0;
    int unlocked_earlier = 0;
    bit [1:0] boundary = '0;             // loss sampled one cycle after and in the capture cycle
    for (int offset = 0; offset < 80; offset++) begin
      logic [63:0] drop_time, time_read;
      logic [31:0] unused;
      int drop_edge;
      link_locked[5] = 1;
      #200;
      fork
        spi_frame_held(0, REG_SNAPSHOT, 32'h1, unused, 0);
        begin
          wait (frame_held);
          do @(posedge clk_radio); while (!dut.radio_stats.visit[0] || $time % 40 != 4);
          for (int step = 0; step < 80; step++) begin
            #1;
            if (step == offset) begin
              link_locked[5] = 0;
              drop_time = time_ns;
              drop_edge = radio_edge + 1;
            end
            if (step == 30) frame_release = 1;
            @(posedge clk_radio);
          end
        end
      join
      wait_clear(REG_SNAPSHOT, 32'h1, "SNAPSHOT of domain 0");
      reg_read(REG_TIME_LO, value);
      time_read[31:0] = value;
      reg_read(REG_TIME_HI, value);
      time_read[63:32] = value;
      reg_read(reg_link(5), value);
      if (value[7] !== (time_read < drop_time) || value[6:0] !== link_tap[5]) begin
        $display("ERROR LINK 5 %h with TIME %0d and the lock lost at %0d", value, time_read, drop_time);
        errors++;
      end
      if (time_read < drop_time) unlocked_later++;
      else                       unlocked_earlier++;
      if (status_edge - drop_edge == -1) boundary[0] = 1;
      if (status_edge - drop_edge == 0)  boundary[1] = 1;
    end
    link_locked[5] = 1;
    if (unlocked_later < 10 || unlocked_earlier < 10 || boundary != 2'b11) begin
      $display("ERROR time and link sweep: %0d snapshots before the loss, %0d after, boundary cycles %b",
               unlocked_later, unlocked_earlier, boundary);
      errors++;
    end
  endtask

  // TIMEOUT AND SAMPLING FIGURES
  // clk_radio and RXC 0 stop, and one SNAPSHOT write asks for domains 0 and
  // 3. Domain 3 times out in the hub, domain 0 in the hub and both
  // stations, whose parts start and report two cycles later each way.
  // Counted in clk_ctrl cycles after the cycle of wr_req.
  localparam int HUB_CLEAR     = 1025;
  localparam int STATION_CLEAR = 1029;

  task automatic test_timeout_figures();
    int clear [2];
    int start;
    #2000;
    run_radio = 0;
    run_rx[0] = 0;
    #200;
    reg_write(REG_SNAPSHOT, 32'h09);
    start = write_edge;
    clear = '{-1, -1};
    while (ctrl_edge - start < 1100 && (clear[0] < 0 || clear[1] < 0)) begin
      @(posedge clk_ctrl);
      #1;
      if (clear[0] < 0 && !dut.snap_busy[3]) clear[0] = ctrl_edge - start;
      if (clear[1] < 0 && !dut.snap_busy[0]) clear[1] = ctrl_edge - start;
    end
    if (clear[0] != HUB_CLEAR || clear[1] != STATION_CLEAR) begin
      $display("ERROR snapshot timeout: domain 3 busy cleared after %0d cycles and domain 0 after %0d, expected %0d and %0d",
               clear[0], clear[1], HUB_CLEAR, STATION_CLEAR);
      errors++;
    end
    reg_read(REG_SNAPSHOT, value);
    if (value[14:8] !== 7'b000_1001 || value[6:0] !== '0) begin
      $display("ERROR snapshot timeout: SNAPSHOT %h, expected domains 0 and 3 stale", value);
      errors++;
    end
    run_radio = 1;
    run_rx[0] = 1;
    #30000;
    reg_read(REG_SNAPSHOT, value);
    if (value[14:8] !== 7'h00) begin
      $display("ERROR snapshot after the clocks returned: SNAPSHOT %h", value);
      errors++;
    end
    reg_write(REG_STICKY, 32'h10);
    #3000;
    expect_reg(REG_STICKY, 32'h0, "STICKY after RXC 0 returned");

    // A hub register is sampled in the cycle after rd_req, so a PPS pulse
    // seen up to the rd_req edge is counted.
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] previous;
      int pulse_offset;
      reg_read(REG_PPS_COUNT, previous);
      fork
        spi_frame_held(1, REG_PPS_COUNT, 32'h0, value, 40);
        begin
          wait (frame_held);
          @(posedge clk_ctrl);
          #2 frame_release = 1;
        end
        begin
          wait (frame_held);
          @(posedge clk_ctrl);
          repeat (offset) @(posedge clk_ctrl);
          #1 ev_pps = 1;
          @(posedge clk_ctrl);
          #1 ev_pps = 0;
        end
      join
      pulse_offset = pps_edge - read_edge;
      if (value !== previous + 32'(pulse_offset <= 0)) begin
        $display("ERROR PPS_COUNT %0d with the pulse %0d edges after rd_req, %0d before the read", value, pulse_offset, previous);
        errors++;
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #80ms;
    $display("FAIL tb_host watchdog");
    $fatal(1);
  end

  // SEQUENCE
  initial begin
    #1;
    if ({soft_reset_radio, soft_reset_packet, soft_reset_ref, ctrl_port_reset} !== '0) begin
      $display("ERROR SOFT_RESET or PORT_RESET output %b before the first clk_ctrl edge",
               {soft_reset_radio, soft_reset_packet, soft_reset_ref, ctrl_port_reset});
      errors++;
    end
  end

  initial begin
    first_radio = 0;
    first_packet = 0;
    first_tx = 0;
    for (int p = 0; p < PORTS; p++) first_rx[p] = 0;
    #100;
    fork
      `RELEASE_AFTER(rst_osc, clk_osc);
      `RELEASE_AFTER(rst_ctrl, clk_ctrl);
      `RELEASE_AFTER(rst_radio, clk_radio);
      `RELEASE_AFTER(link_tx_reset, clk_radio);
      `RELEASE_AFTER(packet_reset_in, clk_packet);
      `RELEASE_AFTER(rst_rgmii_tx, clk_rgmii_tx);
      `RELEASE_AFTER(rst_rgmii_rx[0], clk_rgmii_rx[0]);
      `RELEASE_AFTER(rst_rgmii_rx[1], clk_rgmii_rx[1]);
      `RELEASE_AFTER(rst_rgmii_rx[2], clk_rgmii_rx[2]);
      `RELEASE_AFTER(rst_rgmii_rx[3], clk_rgmii_rx[3]);
    join
    #5000;

    // +reset_only keeps to the reset values, for the slower four-state run
    $display("reset values");      test_reset_values();
    if ($test$plusargs("reset_only")) begin
      if (errors != 0) $fatal(1, "FAIL tb_host %0d errors", errors);
      $display("PASS tb_host reset values");
      $finish;
    end
    $display("link pages");        test_link_pages();
    $display("read and write");    test_read_write();
    $display("split relink");      test_split_relink();
    $display("time registers");    test_time_registers();
    $display("atomic commit");     test_atomic_commit();
    $display("counters");          test_counters();
    $display("domain resets");     test_domain_resets();
    $display("stopped clock");     test_stopped_clock();
    $display("sticky flags");      test_sticky();
    $display("management words");  test_mgmt();
    $display("management radio reset"); test_mgmt_radio_reset();
    $display("servo registers");   test_servo();
    $display("phy management");    test_mdio();
    $display("management send");   test_mgmt_tx();
    $display("host frames");       test_host_frames();
    $display("receive window");    test_receive_window_bound();
    $display("commit sweep");      test_commit_sweep();
    $display("port reset");        test_port_reset();
    $display("time jumps");        test_time_jumps();
    $display("time and link");     test_time_link();
    $display("timeout figures");   test_timeout_figures();
    $display("first cycle");       test_first_cycle_after_reset();

    if (errors != 0) begin
      $display("FAIL tb_host %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_host");
    $finish;
  end

endmodule
