`timescale 1ns/1ps

// Top-level testbench: radio units, far-end receivers, PHYs, reference, PPS and host.
module tb_top #(
  parameter int TRAIN_DWELL_CYCLES = 512,   // link training dwell per tap, hardware value by default
  parameter int SPI_HALF_NS = 50            // 10 MHz SCK
);
  localparam longint SPI_FRAME_NS = 118 * SPI_HALF_NS;   // one transfer with its gaps
  import tb_pkg::*;

  // PINS
  logic       clk_ref;
  logic       pps;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq_n;
  wire  [7:0] link_rx_p;
  wire  [7:0] link_tx_p;
  wire  [3:0] rgmii_rxc;
  wire  [3:0] rgmii_rxd [4];
  wire  [3:0] rgmii_rx_ctl;
  wire  [3:0] rgmii_txc;
  wire  [3:0] rgmii_txd [4];
  wire  [3:0] rgmii_tx_ctl;
  wire  [1:0] mdc;
  wire  [1:0] mdio;                         // pulled up
  wire  [1:0] phy_reset_n;

  // DESIGN
  // The netlist is synthesized with the dwell already set, and has no parameters.
`ifdef NETLIST
  firethorn_top dut (
`elsif SHORT_SECOND
  firethorn_top #(
    .TRAIN_DWELL_CYCLES(TRAIN_DWELL_CYCLES),
    .PPS_PERIOD(5000),
    .PPS_TOLERANCE(1),
    .PPS_TIMEOUT(5500)
  ) dut (
`else
  firethorn_top #(
    .TRAIN_DWELL_CYCLES(TRAIN_DWELL_CYCLES)
  ) dut (
`endif
    .clk_ref      (clk_ref),
    .pps          (pps),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .irq_n        (irq_n),
    .link_rx      (link_rx_p),
    .link_tx      (link_tx_p),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    ({rgmii_rxd[3], rgmii_rxd[2], rgmii_rxd[1], rgmii_rxd[0]}),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    ({rgmii_txd[3], rgmii_txd[2], rgmii_txd[1], rgmii_txd[0]}),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n)
  );

  pullup (mdio[0]);
  pullup (mdio[1]);

  // RADIO UNITS AND FAR-END RECEIVERS
  for (genvar n = 0; n < LINKS; n++) begin : g_link
    ru_link radio (.link(n), .lane(link_rx_p[n]));
    far_rx far (.link(n), .lane(link_tx_p[n]));
  end

  // PHYS
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    rgmii_phy phy (
      .port    (p),
      .txc     (rgmii_txc[p]),
      .txd     (rgmii_txd[p]),
      .tx_ctl  (rgmii_tx_ctl[p]),
      .rxc     (rgmii_rxc[p]),
      .rxd     (rgmii_rxd[p]),
      .rx_ctl  (rgmii_rx_ctl[p]),
      .reset_n (phy_reset_n[p / 2])
    );
  end

  // PHY MANAGEMENT, PHY p AT ADDRESS p ON BUS p / 2
  for (genvar p = 0; p < PORTS; p++) begin : g_mdio
    mdio_phy #(.ADDRESS(5'(p))) phy (.mdc(mdc[p / 2]), .mdio(mdio[p / 2]));
  end

  // REFERENCE AND PPS
  // The reference stops in its low phase while ref_stopped is set.
  bit ref_stopped = 0;

  initial begin
    clk_ref = 1'b0;
    forever #20 if (!ref_stopped || clk_ref) clk_ref = ~clk_ref;
  end

  // With SHORT_SECOND the time base counts a second of 5,000 reference
  // cycles (200 us), so that holdover and its end fit in a short run. The
  // tolerance and the 1.1 s timeout are scaled with it.
`ifdef SHORT_SECOND
  localparam longint PPS_PERIOD_NS = 200_000;
  localparam longint PPS_HIGH_NS = 20_000;
`else
  localparam longint PPS_PERIOD_NS = 1_000_000_000;
  localparam longint PPS_HIGH_NS = 100_000;
`endif

  // The pulse rises with clk_ref, as the timing module gives it. While
  // pps_stopped is set the pulses are left out, and the grid goes on.
  bit pps_stopped = 0;
  longint pps_edges_ps[$];

  initial begin
    longint pps_ns;
    pps = 1'b0;
    wait (config_loaded);
    pps_ns = bench.key_int("pps_ns", 10000);
    forever begin
      #(real'(pps_ns) - $realtime);
      if (!pps_stopped) begin
        pps = 1'b1;
        pps_edges_ps.push_back(now_ps());
        #(real'(PPS_HIGH_NS)) pps = 1'b0;
      end
      pps_ns += PPS_PERIOD_NS;
    end
  end

  // Unless a case enables an interrupt, irq_n must stay high once the ctrl
  // domain runs.
  bit registers_up;
  bit irq_enabled = 0;

  always @(irq_n or registers_up) if (registers_up && !irq_enabled && irq_n !== 1'b1)
    tb_error("host", "irq_n asserted with every interrupt disabled");

  // SPI MASTER
  // Mode 0, 56-bit frames: read bit, 15-bit address, eight turnaround bits, 32 data bits.
  semaphore spi_lock = new(1);
  int spi_transfers;

  // A frame can stop before the rising edge of one bit, with MOSI already
  // set, and go on from there later (spi_shift), so that the register access
  // of that bit falls in a chosen clk_ctrl cycle.
  task automatic spi_shift(logic [55:0] frame, int first, int last, inout logic [31:0] data_out);
    for (int b = first; b >= last; b--) begin
      spi_mosi = frame[b];
      #(SPI_HALF_NS);
      spi_sck = 1'b1;
      if (b < 32) data_out[b] = spi_miso;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
  endtask

  task automatic spi_begin(logic [55:0] frame, int stop_before, output logic [31:0] data_out);
    spi_lock.get(1);
    data_out = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    spi_shift(frame, 55, stop_before + 1, data_out);
    spi_mosi = frame[stop_before];
  endtask

  task automatic spi_end(logic [55:0] frame, int from, inout logic [31:0] data_out);
    spi_sck = 1'b1;
    if (from < 32) data_out[from] = spi_miso;
    #(SPI_HALF_NS);
    spi_sck = 1'b0;
    if (from > 0) spi_shift(frame, from - 1, 0, data_out);
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF_NS);
    spi_transfers++;
    spi_lock.put(1);
  endtask

  task automatic spi_transfer(input bit read, input logic [14:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out);
    logic [55:0] frame = {read, address, 8'h00, data_in};
    spi_begin(frame, 0, data_out);
    #(SPI_HALF_NS);
    spi_end(frame, 0, data_out);
  endtask

  task automatic reg_write(logic [14:0] address, logic [31:0] value);
    logic [31:0] miso;
    spi_transfer(1'b0, address, value, miso);
    if (miso != 0) tb_error("host", $sformatf("MISO driven during a write to %04h", address));
  endtask

  task automatic reg_read(logic [14:0] address, output logic [31:0] value);
    spi_transfer(1'b1, address, 32'h0, value);
  endtask

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // REGISTERS
  localparam logic [14:0] REG_ID       = 15'h0000;
  localparam logic [14:0] REG_SCRATCH  = 15'h0001;
  localparam logic [14:0] REG_STATUS   = 15'h0002;
  localparam logic [14:0] REG_STICKY   = 15'h0003;
  localparam logic [14:0] REG_IRQ_ENABLE = 15'h0004;
  localparam logic [14:0] REG_PORT_RESET = 15'h0008;
  localparam logic [14:0] REG_COMMIT   = 15'h0005;
  localparam logic [14:0] REG_SNAPSHOT = 15'h0006;
  localparam logic [14:0] REG_RELINK   = 15'h0009;
  localparam logic [14:0] REG_RELINK_RX = 15'h0016;
  localparam logic [14:0] REG_RELINK_TX = 15'h0017;
  localparam logic [14:0] REG_SOFT_RESET = 15'h0018;
  localparam logic [14:0] REG_STEER    = 15'h0015;
  localparam logic [14:0] REG_SERVO_CTRL = 15'h0019;
  localparam logic [14:0] REG_SERVO_FREQ = 15'h001C;
  localparam logic [31:0] ID_VALUE     = 32'h524F_4501;

  function automatic logic [14:0] reg_latency(logic [2:0] link);
    return 15'h0020 + 15'(link);
  endfunction

  function automatic logic [14:0] reg_flow(logic [2:0] link);
    return 15'h0030 + 15'(link);
  endfunction

  function automatic logic [14:0] reg_counter(int domain, int slot);
    return 15'h1000 + 15'(domain * 256 + slot);
  endfunction

  // Counter names of stats.txt to register addresses.
  int counter_address[string];

  function automatic void build_counter_map();
    string radio_events[8] = '{"code_error", "disp_error", "retrain", "overflow", "idle_slot", "realign",
                               "slot_discarded", "slip"};
    string packet_events[11] = '{"map_packet", "map_ecc_corrected", "map_ecc_uncorrected", "accept", "late",
                                 "early", "duplicate", "misdirected", "ecc_corrected", "ecc_uncorrected",
                                 "dest_down"};
    for (int n = 0; n < LINKS; n++) begin
      foreach (radio_events[e]) counter_address[$sformatf("link%0d_%s", n, radio_events[e])] = int'(reg_counter(0, 16 * n + e));
      foreach (packet_events[e]) counter_address[$sformatf("link%0d_%s", n, packet_events[e])] = int'(reg_counter(1, 16 * n + e));
    end
    for (int p = 0; p < PORTS; p++) begin
      counter_address[$sformatf("port%0d_discard", p)] = int'(reg_counter(1, 128 + p));
      counter_address[$sformatf("port%0d_tx_frame", p)] = int'(reg_counter(2, p));
      counter_address[$sformatf("port%0d_rx_frame", p)] = int'(reg_counter(3 + p, 0));
      counter_address[$sformatf("port%0d_rx_fcs_error", p)] = int'(reg_counter(3 + p, 1));
      counter_address[$sformatf("port%0d_rx_overflow", p)] = int'(reg_counter(3 + p, 2));
      counter_address[$sformatf("port%0d_rx_length_error", p)] = int'(reg_counter(3 + p, 3));
    end
    for (int n = 0; n < LINKS; n++) begin
      counter_address[$sformatf("link%0d_map_fill", n)] = int'(reg_counter(0, 16 * n + 9));
      counter_address[$sformatf("link%0d_fill", n)] = int'(reg_counter(0, 16 * n + 10));
    end
    counter_address["unknown_flow"] = int'(reg_counter(1, 132));
    counter_address["not_radio"] = int'(reg_counter(1, 133));
    counter_address["host_sent"] = int'(reg_counter(1, 134));
    counter_address["host_received"] = int'(reg_counter(1, 135));
    counter_address["host_dropped"] = int'(reg_counter(1, 136));
    for (int n = 0; n < LINKS; n++) counter_address[$sformatf("link%0d_mgmt_sent", n)] = int'(reg_counter(0, 16 * n + 8));
  endfunction

`include "host_checks.svh"
`include "register_checks.svh"

  // EVENTS
  // Most events are register writes. The ctrl, rgmii_tx and rgmii_rx domains
  // have no register of their own, so their request input in the reset block
  // is forced instead. signal_off and signal_on remove and restore a radio
  // unit's line, rxc_off and rxc_on a PHY's receive clock, ref_off and ref_on
  // the reference, and pps_off and pps_on the pulses. A radio reset, a whole
  // relink, a transmit relink and a stopped reference hold the far-end lane
  // low, which the checker is told at the event time.
  typedef enum int {WRITE_RELINK, WRITE_RELINK_RX, WRITE_RELINK_TX, WRITE_SOFT_RESET, WRITE_PORT_RESET,
                    WRITE_FLOW_SWAP, WRITE_RELEASE, WRITE_NONE} write_t;

  logic [7:0] relink_bits;
  logic [7:0] relink_rx_bits;
  logic [7:0] relink_tx_bits;
  logic [2:0] soft_reset_bits;
  logic [3:0] port_reset_bits;
  logic [2:0] soft_released;                // cleared by the writes of this event time
  string      forced_releases[$];
  int         swap_links[2];
  longint     swap_ps = -1;
  bit         relock_pending = 0;

  function automatic write_t event_write(Bench::event_t item);
    case (item.what)
      "relink_on", "relink_off":       return WRITE_RELINK;
      "relink_rx_on", "relink_rx_off": return WRITE_RELINK_RX;
      "relink_tx_on", "relink_tx_off": return WRITE_RELINK_TX;
      "reset_on", "reset_off":         return WRITE_SOFT_RESET;
      "port_reset_on", "port_reset_off": return WRITE_PORT_RESET;
      "flow_swap":                     return WRITE_FLOW_SWAP;
      "domain_reset_on":               return domain_bit(item.arg) >= 0 ? WRITE_SOFT_RESET : WRITE_NONE;
      "domain_reset_off": begin
        if (domain_bit(item.arg) >= 0) return WRITE_SOFT_RESET;
        return item.arg == "ctrl" ? WRITE_NONE : WRITE_RELEASE;
      end
      default:                         return WRITE_NONE;
    endcase
  endfunction

  function automatic int write_frames(write_t target);
    return target == WRITE_FLOW_SWAP ? 3 : 1;
  endfunction

  function automatic int domain_bit(string name);
    case (name)
      "radio":  return 0;
      "packet": return 1;
      "ref":    return 2;
      default:  return -1;
    endcase
  endfunction

  // Port of an rgmii_rx<p> domain name, -1 for any other name.
  function automatic int rx_domain_port(string name);
    int port;
    if (name.len() != 9 || name.substr(0, 7) != "rgmii_rx") return -1;
    port = int'(name.getc(8)) - int'("0");
    return (port >= 0 && port < PORTS) ? port : -1;
  endfunction

  function automatic bit forced_domain(string name);
    return name == "ctrl" || name == "rgmii_tx" || rx_domain_port(name) >= 0;
  endfunction

  // Statistics domain of a forced domain, -1 for ctrl.
  function automatic int stats_domain(string name);
    if (name == "rgmii_tx") return 2;
    if (rx_domain_port(name) >= 0) return 3 + rx_domain_port(name);
    return -1;
  endfunction

  task automatic write_register(write_t target);
    case (target)
      WRITE_RELINK:     reg_write(REG_RELINK, 32'(relink_bits));
      WRITE_RELINK_RX:  reg_write(REG_RELINK_RX, 32'(relink_rx_bits));
      WRITE_RELINK_TX:  reg_write(REG_RELINK_TX, 32'(relink_tx_bits));
      WRITE_SOFT_RESET: reg_write(REG_SOFT_RESET, 32'(soft_reset_bits));
      WRITE_PORT_RESET: reg_write(REG_PORT_RESET, 32'(port_reset_bits));
      WRITE_FLOW_SWAP: begin
        reg_write(reg_flow(3'(swap_links[0])), {15'd0, 1'b1, 8'(swap_links[1]), 8'(swap_links[1])});
        reg_write(reg_flow(3'(swap_links[1])), {15'd0, 1'b1, 8'(swap_links[0]), 8'(swap_links[0])});
        reg_write(REG_COMMIT, 32'h1);
        swap_ps = now_ps();
        bench.link_of_flow[swap_links[1]] = swap_links[0];
        bench.link_of_flow[swap_links[0]] = swap_links[1];
        tb_info($sformatf("flows of links %0d and %0d swapped", swap_links[0], swap_links[1]));
      end
      default: ;
    endcase
  endtask

  // LOSS AND RELOCK TIMES
  // One loss a link: the lane or RXC removed, or a relink or port reset
  // set. Data is back once a word that the radio unit sent after the loss
  // is released.
  // Link numbers are ints that index eight entries.
  /* verilator lint_off UNUSEDSIGNAL */
  localparam longint RELOCK_LIMIT_PS = 2_000_000_000;
  longint loss_ps[LINKS];
  longint return_ps[LINKS];
  string  loss_what[LINKS] = '{default: ""};

  function automatic void note_loss(int link, string what, longint time_ps);
    if (loss_what[link] != "") return;
    loss_what[link] = what;
    loss_ps[link] = time_ps;
    return_ps[link] = -1;
    bench.watch_from_ps[link] = time_ps;
    bench.watch_hit_ps[link] = -1;
  endfunction

  function automatic void note_return(int link, longint time_ps);
    if (loss_what[link] != "" && return_ps[link] < 0) return_ps[link] = time_ps;
  endfunction

  function automatic void allow_realign(int link, int count);
    bench.realign_allowed[link] += count;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  task automatic apply_event(Bench::event_t item, longint event_ps);
    int link = -1;
    int port = -1;
    int domain;
    bit on = item.what.len() > 3 && item.what.substr(item.what.len() - 3, item.what.len() - 1) == "_on";
    tb_info($sformatf("event %s %s", item.what, item.arg));
    if (item.what.substr(0, 5) == "relink" || item.what.substr(0, 5) == "signal")
      if ($sscanf(item.arg, "%d", link) != 1 || link < 0 || link >= LINKS) begin
        tb_error("config", $sformatf("event %s has no link number: %s", item.what, item.arg));
        return;
      end
    if (item.what.substr(0, 3) == "port" || item.what.substr(0, 2) == "rxc")
      if ($sscanf(item.arg, "%d", port) != 1 || port < 0 || port >= PORTS) begin
        tb_error("config", $sformatf("event %s has no port number: %s", item.what, item.arg));
        return;
      end
    case (item.what)
      "relink_on", "relink_off": begin
        relink_bits[link] = on;
        bench.lane_hold(link, Bench::HOLD_RELINK, on, event_ps);
        if (on) allow_realign(link, 2);
        if (on) note_loss(link, "relink", event_ps);
      end
      "relink_rx_on", "relink_rx_off": begin
        relink_rx_bits[link] = on;
        if (on) allow_realign(link, 2);
      end
      "relink_tx_on", "relink_tx_off": begin
        relink_tx_bits[link] = on;
        bench.lane_hold(link, Bench::HOLD_RELINK_TX, on, event_ps);
        if (on) allow_realign(link, 2);
      end
      "reset_on", "reset_off", "domain_reset_on", "domain_reset_off": begin
        domain = domain_bit(item.arg);
        if (domain < 0 && !(item.what.substr(0, 5) == "domain" && forced_domain(item.arg))) begin
          tb_error("config", $sformatf("event %s names no reset domain: %s", item.what, item.arg));
          return;
        end
        if (domain >= 0) begin
          // A radio reset moves the far-end framing up to three times a link:
          // idle hyperframes after the hold, the slots kept in the packet side,
          // and the mapper's restart at sequence 0 once its slot comes round.
          if (!on && soft_reset_bits[domain]) begin
            soft_released[domain] = 1'b1;
            hold_soft_domain(domain, 1'b1);
          end
          soft_reset_bits[domain] = on;
          for (int n = 0; n < LINKS; n++) begin
            if (domain == 0) bench.lane_hold(n, Bench::HOLD_RADIO, on, event_ps);
            if (on) allow_realign(n, (domain == 0) ? 3 : 2);
          end
        end else begin
          port = rx_domain_port(item.arg);
          for (int n = 0; n < LINKS; n++)
            if (on && (port < 0 || n / 2 == port)) allow_realign(n, 2);
          if (item.arg == "rgmii_tx")
            for (int p = 0; p < PORTS; p++) set_cut_window(p, on);
          if (on) force_domain(item.arg, 1'b1);
          else forced_releases.push_back(item.arg);
        end
      end
      "port_reset_on", "port_reset_off": begin
        port_reset_bits[port] = on;
        set_cut_window(port, on);
        if (on) for (int n = 2 * port; n < 2 * port + 2; n++) begin
          allow_realign(n, 2);
          note_loss(n, $sformatf("port %0d reset", port), event_ps);
        end
      end
      "rxc_off", "rxc_on": begin
        on = item.what == "rxc_off";
        set_rxc_stopped(port, on);
        for (int n = 2 * port; n < 2 * port + 2; n++)
          if (on) begin
            allow_realign(n, 2);
            note_loss(n, $sformatf("RXC %0d stopped", port), event_ps);
          end else note_return(n, event_ps);
        if (on) fork check_stopped_port(port); join_none
      end
      "signal_off": begin
        bench.signal_lost[link] = 1'b1;
        allow_realign(link, 2);
        note_loss(link, "lane signal removed", event_ps);
      end
      "signal_on": begin
        // The line comes back half a UI away from its old phase.
        bench.phase_step_ps[link] += UI_PS / 2;
        if (plant != "lane_stays_off") bench.signal_lost[link] = 1'b0;
        note_return(link, event_ps);
      end
      "pps_off": fork stop_pps(); join_none
      "pps_on": begin
        if (!pps_stopped) tb_error("holdover", "PPS returns before it was stopped");
        pps_stopped = 0;
        fork watch_requalify(now_ps()); join_none
      end
      "ref_off", "ref_on": begin
        on = item.what == "ref_off";
        ref_stopped = on;
        for (int n = 0; n < LINKS; n++) begin
          bench.lane_hold(n, Bench::HOLD_RADIO, on, event_ps);
          if (on) allow_realign(n, 3);
        end
        if (on) ref_stop_ps = now_ps();
        else begin
          ref_stop_length_ps = now_ps() - ref_stop_ps;
          relock_pending = 1;
        end
      end
      "flow_swap": begin
        if ($sscanf(item.arg, "%d,%d", swap_links[0], swap_links[1]) != 2 || swap_links[0] == swap_links[1] ||
            swap_links[0] < 0 || swap_links[0] >= LINKS || swap_links[1] < 0 || swap_links[1] >= LINKS) begin
          tb_error("config", $sformatf("event flow_swap needs two links: %s", item.arg));
          return;
        end
        bench.flow_partner[swap_links[0]] = swap_links[0];
        bench.flow_partner[swap_links[1]] = swap_links[1];
        allow_realign(swap_links[0], 2);
        allow_realign(swap_links[1], 2);
      end
      default: tb_error("config", $sformatf("event %s is not supported by the testbench", item.what));
    endcase
  endtask

  // PHY MODEL CONTROLS
  localparam longint CUT_TAIL_PS = 20_000_000;   // a cut frame still ends after the reset

  function automatic void set_cut_window(int port, bit on);
    longint limit_ps = on ? 64'h7FFF_FFFF_FFFF_FFFF : now_ps() + CUT_TAIL_PS;
    case (port)
      0: g_port[0].phy.model.cut_until_ps = limit_ps;
      1: g_port[1].phy.model.cut_until_ps = limit_ps;
      2: g_port[2].phy.model.cut_until_ps = limit_ps;
      default: g_port[3].phy.model.cut_until_ps = limit_ps;
    endcase
  endfunction

  function automatic void set_rxc_stopped(int port, bit on);
    case (port)
      0: g_port[0].phy.rxc_stopped = on;
      1: g_port[1].phy.rxc_stopped = on;
      2: g_port[2].phy.rxc_stopped = on;
      default: g_port[3].phy.rxc_stopped = on;
    endcase
  endfunction

  // FORCED DOMAIN RESETS
  // A request is forced low before its release, because a released net
  // takes its driver's value only when the driver is next evaluated (the
  // rgmii_tx request is even tied low). Every driver is low while the
  // sequencer runs, so the release keeps it low.
  task automatic force_domain(string name, bit on);
`ifdef NETLIST
    tb_error("config", $sformatf("the %s reset is forced inside the design, which a netlist cannot take", name));
`else
    case (name)
      "ctrl":      if (on) force dut.reset_control.ctrl_reset.rst_in = 1'b1;
                   else begin
                     force dut.reset_control.ctrl_reset.rst_in = 1'b0;
                     release dut.reset_control.ctrl_reset.rst_in;
                   end
      "rgmii_tx":  if (on) force dut.reset_control.soft_reset_rgmii_tx = 1'b1;
                   else begin
                     force dut.reset_control.soft_reset_rgmii_tx = 1'b0;
                     release dut.reset_control.soft_reset_rgmii_tx;
                   end
      "rgmii_rx0": if (on) force dut.reset_control.g_port[0].rx_reset.rst_in = 1'b1;
                   else begin
                     force dut.reset_control.g_port[0].rx_reset.rst_in = 1'b0;
                     release dut.reset_control.g_port[0].rx_reset.rst_in;
                   end
      "rgmii_rx1": if (on) force dut.reset_control.g_port[1].rx_reset.rst_in = 1'b1;
                   else begin
                     force dut.reset_control.g_port[1].rx_reset.rst_in = 1'b0;
                     release dut.reset_control.g_port[1].rx_reset.rst_in;
                   end
      "rgmii_rx2": if (on) force dut.reset_control.g_port[2].rx_reset.rst_in = 1'b1;
                   else begin
                     force dut.reset_control.g_port[2].rx_reset.rst_in = 1'b0;
                     release dut.reset_control.g_port[2].rx_reset.rst_in;
                   end
      default:     if (on) force dut.reset_control.g_port[3].rx_reset.rst_in = 1'b1;
                   else begin
                     force dut.reset_control.g_port[3].rx_reset.rst_in = 1'b0;
                     release dut.reset_control.g_port[3].rx_reset.rst_in;
                   end
    endcase
    tb_info($sformatf("%s reset request %s", name, on ? "forced" : "released"));
`endif
  endtask

  // FIRST ACCESS AFTER A RESET
  // Each domain reset's release and each register access of the SPI port
  // are timed from inside the design.
  longint released_ps[string];
  longint access_ps = 0;
  int     ctrl_releases = 0;

`ifndef NETLIST
  initial forever @(negedge dut.rst_radio)       released_ps["radio"] = now_ps();
  initial forever @(negedge dut.rst_packet)      released_ps["packet"] = now_ps();
  initial forever @(negedge dut.rst_ref)         released_ps["ref"] = now_ps();
  initial forever @(negedge dut.rst_ctrl)        released_ps["ctrl"] = now_ps();
  initial forever @(negedge dut.rst_rgmii_tx)    released_ps["rgmii_tx"] = now_ps();
  initial forever @(negedge dut.rst_rgmii_rx[0]) released_ps["rgmii_rx0"] = now_ps();
  initial forever @(negedge dut.rst_rgmii_rx[1]) released_ps["rgmii_rx1"] = now_ps();
  initial forever @(negedge dut.rst_rgmii_rx[2]) released_ps["rgmii_rx2"] = now_ps();
  initial forever @(negedge dut.rst_rgmii_rx[3]) released_ps["rgmii_rx3"] = now_ps();
  initial forever @(posedge dut.registers.spi.rd_req or posedge dut.registers.spi.wr_req) access_ps = now_ps();
`endif

  localparam longint CTRL_PERIOD_PS = 20000;

  // A snapshot of one domain must complete without a timeout.
  task automatic snapshot_domain(int domain, string why);
    logic [31:0] value;
    int polls = 0;
    reg_write(REG_SNAPSHOT, 32'(1 << domain));
    do begin
      reg_read(REG_SNAPSHOT, value);
      polls++;
    end while (value[domain] && polls < 40);
    if (value[domain]) tb_error("probe", $sformatf("%s: snapshot of domain %0d still busy", why, domain));
    if (value[8 + domain]) tb_error("probe", $sformatf("%s: snapshot of domain %0d timed out", why, domain));
    if (!value[16 + domain]) tb_error("probe", $sformatf("%s: domain %0d holds no snapshot", why, domain));
  endtask

  // SOFT_RESET RELEASES
  // A frame of its own cannot follow the clearing write within one clk_ctrl
  // cycle, so the domain is held by forcing its request in the reset block
  // while the bit is cleared, and the force is dropped under a read frame
  // held before its 16th rising SCK edge. The read reaches the register file
  // three clk_ctrl cycles after that edge, which must be the first cycle
  // after the two-stage synchronizer releases. A radio or packet edge e0 is
  // taken 42 ns less one to two of its periods after the SCK edge, and a
  // clk_ref edge before it, because two clk_ref periods outlast the three
  // clk_ctrl cycles. The netlist has no request to force, so there the read
  // is the next frame after the clearing write.
  task automatic hold_soft_domain(int domain, bit on);
`ifndef NETLIST
    case (domain)
      0:       if (on) force dut.reset_control.radio_reset.rst_in = 1'b1;
               else force dut.reset_control.radio_reset.rst_in = 1'b0;
      1:       if (on) force dut.reset_control.packet_reset.rst_in = 1'b1;
               else force dut.reset_control.packet_reset.rst_in = 1'b0;
      default: if (on) force dut.reset_control.ref_reset.rst_in = 1'b1;
               else force dut.reset_control.ref_reset.rst_in = 1'b0;
    endcase
`endif
  endtask

  task automatic unforce_soft_domain(int domain);
`ifndef NETLIST
    case (domain)
      0:       release dut.reset_control.radio_reset.rst_in;
      1:       release dut.reset_control.packet_reset.rst_in;
      default: release dut.reset_control.ref_reset.rst_in;
    endcase
`endif
  endtask

  task automatic read_at_soft_release(int domain, logic [14:0] address, output logic [31:0] value);
    logic [55:0] frame = {1'b1, address, 8'h00, 32'h0};
    longint edge_ps;
`ifdef NETLIST
    reg_read(address, value);
`else
    spi_begin(frame, 40, value);
    if (domain == 2) begin
      @(posedge clk_ref);
      edge_ps = now_ps();
      if (plant == "soft_late_release") @(posedge clk_ref);
      #0.5 hold_soft_domain(domain, 1'b0);
      do @(posedge dut.clk_ctrl); while (now_ps() <= edge_ps + 20_000);
      #0.5 spi_end(frame, 40, value);
    end else begin
      @(posedge dut.clk_ctrl);
      #0.5;
      fork
        spi_end(frame, 40, value);
        begin
          #(real'(42 - (domain == 0 ? 16 : 20)) - 0.5);
          if (domain == 0) @(posedge dut.clk_radio);
          else @(posedge dut.clk_packet);
          if (plant == "soft_late_release") @(posedge dut.clk_ctrl);
          #0.5 hold_soft_domain(domain, 1'b0);
        end
      join
    end
    unforce_soft_domain(domain);
`endif
  endtask

  // Expected values of the first read: no link locked after a radio reset,
  // an empty host ring after a packet reset, and no PPS and holdover after a
  // ref reset. The later reads check the snapshot and the time.
  task automatic probe_soft_release(int domain);
    logic [31:0] value;
    string name = domain == 0 ? "radio" : domain == 1 ? "packet" : "ref";
    string why = $sformatf("first read after the %s reset", name);
    logic [14:0] address = domain == 1 ? REG_HOST_RX : REG_STATUS;
    read_at_soft_release(domain, address, value);
`ifndef NETLIST
    if (!released_ps.exists(name) || access_ps <= released_ps[name] || access_ps - released_ps[name] > CTRL_PERIOD_PS)
      tb_error("probe", $sformatf("%s: read at %0d ps is not in the first clk_ctrl cycle after the release at %0d ps",
                                  why, access_ps, released_ps.exists(name) ? released_ps[name] : -1));
    else
      tb_info($sformatf("%s: release at %0d ps, read in the cycle from %0d ps", why, released_ps[name], access_ps));
`endif
    if (domain == 0 && value[15:8] != 0)
      tb_error("probe", $sformatf("%s: STATUS %08h, no link may be locked", why, value));
    if (domain == 1 && value != 0)
      tb_error("probe", $sformatf("%s: HOST_RX %08h, the ring must be empty", why, value));
    if (domain == 2 && (value[0] || !value[1]))
      tb_error("probe", $sformatf("%s: STATUS %08h, PPS seen must be 0 and holdover 1", why, value));

    why = $sformatf("reads after the %s reset", name);
    if (domain == 1) begin
      snapshot_domain(1, why);
      for (int n = 0; n < LINKS; n++) begin
        reg_read(reg_counter(1, 16 * n + 7), value);
        if (value != 0) tb_error("probe", $sformatf("%s: link %0d playout misdirected reads %0d", why, n, value));
      end
    end else begin
      reg_read(REG_STATUS, value);
      if (domain == 2 && (value[0] || !value[1] || !value[4]))
        tb_error("probe", $sformatf("%s: STATUS %08h, PPS seen must be 0, holdover 1, time valid 1", why, value));
      if (domain == 0 && (value[15:8] != 0 || !value[4]))
        tb_error("probe", $sformatf("%s: STATUS %08h, no link may be locked and time must be valid", why, value));
    end
    if (domain == 0) begin
      snapshot_domain(0, why);
      for (int n = 0; n < LINKS; n++)
        for (int e = 4; e <= 7; e++) begin
          reg_read(reg_counter(0, 16 * n + e), value);
          if (value != 0) tb_error("probe", $sformatf("%s: link %0d radio event %0d reads %0d", why, n, e, value));
        end
    end
  endtask

  // Forced releases. For rgmii_tx and rgmii_rx the SNAPSHOT write of the
  // domain is held before its last rising SCK edge. The edge is put just
  // after a clk_ctrl edge c, so the write reaches the register file in the
  // cycle that starts at c + 3 periods, and the request is dropped just
  // after c + 2 periods, so the two-stage synchronizer releases within the
  // next 16 ns. The ctrl resets take turns: a write whose CS_N falls in the
  // first cycle after the release, a write whose CS_N falls 1 us before it,
  // and a read of a FLOW register whose CS_N falls in the first cycle, which
  // must return the reset value.
  task automatic forced_release(string name);
`ifndef NETLIST
    logic [31:0] value;
    logic [55:0] frame;
    int domain = stats_domain(name);
    string why = $sformatf("first access after the %s reset", name);
    if (name == "ctrl") begin
      ctrl_releases++;
      frame = {1'b0, REG_SCRATCH, 8'h00, 32'h5A5A_0000 + 32'(ctrl_releases)};
      if (ctrl_releases % 3 == 0) begin
        int link = (ctrl_releases / 3) % LINKS;
        logic [31:0] flow_reset = {15'd0, 1'b1, 8'(link), 8'(link)};
        frame = {1'b1, reg_flow(3'(link)), 8'h00, 32'h0};
        force_domain(name, 1'b0);
        @(negedge dut.rst_ctrl);
        #0.5;
        spi_begin(frame, 0, value);
        #(SPI_HALF_NS);
        spi_end(frame, 0, value);
        if (plant == "ctrl_read_value") flow_reset ^= 32'h1;
        if (value != flow_reset)
          tb_error("probe", $sformatf("%s: a read begun in the first cycle returns FLOW %0d as %08h, its reset value is %08h",
                                      why, link, value, flow_reset));
        else tb_info($sformatf("%s checked, the read from the first cycle returned FLOW %0d at its reset value", why, link));
        return;
      end
      if (ctrl_releases % 3 == 1) begin
        force_domain(name, 1'b0);
        @(negedge dut.rst_ctrl);
        #0.5;
        spi_begin(frame, 0, value);
        #(SPI_HALF_NS);
        spi_end(frame, 0, value);
        reg_read(REG_SCRATCH, value);
        if (value != frame[31:0])
          tb_error("probe", $sformatf("%s: CS_N fell in the first cycle, SCRATCH reads %08h, %08h was written", why, value, frame[31:0]));
      end else begin
        fork
          begin
            spi_begin(frame, 0, value);
            #(SPI_HALF_NS);
            spi_end(frame, 0, value);
          end
          begin
            #1000;
            force_domain(name, 1'b0);
          end
        join
        reg_read(REG_SCRATCH, value);
        if (value != 0)
          tb_error("probe", $sformatf("%s: a frame begun in reset was served, SCRATCH reads %08h", why, value));
      end
      if (ctrl_releases % 3 == 1) tb_info($sformatf("%s checked, the frame from the first cycle was served", why));
      else tb_info($sformatf("%s checked, the frame begun in reset was ignored", why));
      return;
    end

    frame = {1'b0, REG_SNAPSHOT, 8'h00, 32'(1 << domain)};
    spi_begin(frame, 0, value);
    @(posedge dut.clk_ctrl);
    #0.5;
    fork
      spi_end(frame, 0, value);
      begin
        @(posedge dut.clk_ctrl);
        @(posedge dut.clk_ctrl);
        if (plant == "late_release") @(posedge dut.clk_ctrl);
        #0.5;
        force_domain(name, 1'b0);
      end
    join
    if (!released_ps.exists(name) || access_ps <= released_ps[name] || access_ps - released_ps[name] > CTRL_PERIOD_PS)
      tb_error("probe", $sformatf("%s: write at %0d ps is not in the first clk_ctrl cycle after the release at %0d ps",
                                  why, access_ps, released_ps.exists(name) ? released_ps[name] : -1));
    else
      tb_info($sformatf("%s: release at %0d ps, SNAPSHOT write in the cycle from %0d ps", why, released_ps[name], access_ps));
    for (int polls = 0; polls < 40 && (polls == 0 || value[domain]); polls++) reg_read(REG_SNAPSHOT, value);
    if (value[domain] || value[8 + domain] || !value[16 + domain])
      tb_error("probe", $sformatf("%s: SNAPSHOT reads %08h, the pass must complete", why, value));
    for (int slot = 0; slot < 4; slot++) begin
      reg_read(reg_counter(domain, slot), value);
      if ((domain == 2 || slot == 0) && value > 1)
        tb_error("probe", $sformatf("%s: domain %0d slot %0d reads %0d within a frame time of the release", why, domain, slot, value));
    end
`endif
  endtask

  // STOPPED RXC
  // Once the loss is declared (1,024 clk_osc cycles) the port's STICKY bit
  // is set and alone, a snapshot of every domain times out on that port
  // only, and the other ports' receive counters still read.
  task automatic check_stopped_port(int port);
    logic [31:0] value;
    logic [31:0] frames[PORTS];
    #(150_000);
    if (!stopped_rxc(port)) return;
    reg_read(REG_STICKY, value);
    if (value[7:4] != 4'(1 << port))
      tb_error("status", $sformatf("RXC of port %0d stopped, STICKY reads %08h", port, value));
    reg_write(REG_SNAPSHOT, 32'h7F);
    for (int polls = 0; polls < 100 && (polls == 0 || value[6:0] != 0); polls++) reg_read(REG_SNAPSHOT, value);
    if (value[14:8] != 7'(1 << (3 + port)) || value[6:0] != 0)
      tb_error("status", $sformatf("RXC of port %0d stopped, SNAPSHOT reads %08h, only that domain may time out", port, value));
    stopped_port = port;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(reg_counter(3 + p, 0), frames[p]);
      stopped_frames[p] = frames[p];
      stopped_checked[p] = 1;
      if (p != port && frames[p] == 0)
        tb_error("status", $sformatf("RXC of port %0d stopped, port %0d has received no frame", port, p));
    end
    tb_info($sformatf("RXC of port %0d stopped: STICKY and stale snapshot as specified, frames received %0d %0d %0d %0d",
                      port, frames[0], frames[1], frames[2], frames[3]));
  endtask

  logic [31:0] stopped_frames[PORTS];
  bit          stopped_checked[PORTS] = '{default: 0};
  int          stopped_port = -1;           // its snapshot holds no completed values

  function automatic bit stopped_rxc(int port);
    case (port)
      0: return g_port[0].phy.rxc_stopped;
      1: return g_port[1].phy.rxc_stopped;
      2: return g_port[2].phy.rxc_stopped;
      default: return g_port[3].phy.rxc_stopped;
    endcase
  endfunction

  // PPS LOSS
  // Holdover must rise 1.1 s to 1.1 s + 8 reference cycles after the last
  // pulse, and fall at the fifth good interval after the pulses return.
  localparam longint HOLDOVER_PS = PPS_PERIOD_NS * 1100;
  localparam longint HOLDOVER_SPAN_PS = 8 * 40_000;

  // Edge of the pulse that ends the fifth good interval after a time, which
  // is the sixth pulse, because the first interval is cut short.
  function automatic longint fifth_interval_end(longint from_ps);
    int pulses = 0;
    foreach (pps_edges_ps[j]) if (pps_edges_ps[j] >= from_ps) begin
      pulses++;
      if (pulses == 6) return pps_edges_ps[j];
    end
    return -1;
  endfunction

  // The pulses stop only once PPS has qualified after the first release of
  // the ref domain, and that must happen at the fifth good interval after
  // the release. A release after the first pulse moves it one second later,
  // so the stop waits for it.
  longint ref_release_ps;
  longint qualified_ps;

  initial begin
    ref_release_ps = -1;
    qualified_ps = -1;
`ifndef NETLIST
    @(negedge dut.rst_ref);
    ref_release_ps = now_ps();
    tb_info($sformatf("ref domain released at %0d ps", ref_release_ps));
    @(negedge dut.time_base.holdover_ref);
    qualified_ps = now_ps();
`endif
  end

  task automatic stop_pps();
`ifndef NETLIST
    longint fifth_ps;
    if (qualified_ps < 0) begin
      tb_info("PPS stop waits for the time base to qualify");
      fork
        wait (qualified_ps >= 0);
        #(real'(8 * PPS_PERIOD_NS));
      join_any
      disable fork;
    end
    fifth_ps = fifth_interval_end(ref_release_ps);
    if (qualified_ps < 0)
      tb_error("holdover", "PPS never qualified after the ref domain was released");
    else if (fifth_ps < 0 || qualified_ps < fifth_ps || qualified_ps - fifth_ps > HOLDOVER_SPAN_PS)
      tb_error("holdover", $sformatf("PPS qualified at %0d ps, the fifth good interval after the release ends at %0d ps",
                                     qualified_ps, fifth_ps));
    else tb_info($sformatf("PPS qualified %0d ps after the fifth good interval, pulses stop at %0d ps",
                           qualified_ps - fifth_ps, now_ps()));
`endif
    pps_stopped = 1;
    watch_holdover();
  endtask

  task automatic watch_holdover();
`ifndef NETLIST
    logic [31:0] value;
    longint last_edge_ps = pps_edges_ps.size() > 0 ? pps_edges_ps[pps_edges_ps.size() - 1] : 0;
    longint delta;
    fork
      @(posedge dut.time_base.holdover_ref);
      #(real'(2 * PPS_PERIOD_NS));
    join_any
    disable fork;
    delta = now_ps() - last_edge_ps;
    if (!dut.time_base.holdover_ref)
      tb_error("holdover", $sformatf("no holdover %0d ps after the last PPS", delta));
    else if (delta < HOLDOVER_PS || delta > HOLDOVER_PS + HOLDOVER_SPAN_PS)
      tb_error("holdover", $sformatf("holdover %0d ps after the last PPS, the window is %0d to %0d ps",
                                     delta, HOLDOVER_PS, HOLDOVER_PS + HOLDOVER_SPAN_PS));
    else tb_info($sformatf("holdover %0d ps after the last PPS", delta));
    #2000;
    reg_read(REG_STATUS, value);
    if (value[0] || !value[1]) tb_error("holdover", $sformatf("PPS lost, STATUS reads %08h", value));
    reg_read(REG_STICKY, value);
    if (!value[3]) tb_error("holdover", $sformatf("PPS lost, STICKY reads %08h", value));
    tb_info("PPS lost: STATUS shows holdover and STICKY the loss");
`endif
  endtask

  task automatic watch_requalify(longint back_ps);
`ifndef NETLIST
    logic [31:0] value;
    longint fifth_ps;
    fork
      @(negedge dut.time_base.holdover_ref);
      #(real'(8 * PPS_PERIOD_NS));
    join_any
    disable fork;
    fifth_ps = fifth_interval_end(back_ps);
    if (dut.time_base.holdover_ref) tb_error("holdover", "holdover never ended after the PPS returned");
    else if (fifth_ps < 0 || now_ps() < fifth_ps || now_ps() - fifth_ps > HOLDOVER_SPAN_PS)
      tb_error("holdover", $sformatf("holdover ended at %0d ps, the fifth good interval ends at %0d ps",
                                     now_ps(), fifth_ps));
    else tb_info($sformatf("holdover ended %0d ps after the fifth good interval", now_ps() - fifth_ps));
    reg_read(REG_STATUS, value);
    if (value[1] || !value[0]) tb_error("holdover", $sformatf("PPS back, STATUS reads %08h", value));
`endif
  endtask

  // STOPPED REFERENCE
  // While the reference is stopped clk_ctrl stops too, and only irq_n can
  // show the loss. After the relock the ctrl domain has been reset, so the
  // latency is written again, and STICKY must hold both PLL losses. The
  // reference loss must be set after a stop of REF_TIMEOUT + 4 clk_osc
  // cycles and clear after one shorter than REF_TIMEOUT cycles less a level
  // of the watched bit (640 ns).
  localparam longint REF_TIMEOUT = 128;
  localparam longint REF_LEVEL_PS = 640_000;
  longint ref_stop_ps;
  longint ref_stop_length_ps;
  longint osc_period_ps;

  task automatic after_relock();
    logic [31:0] value;
    logic [31:0] sticky;
    int tries = 0;
    bit ref_lost;
    bit ref_barred;
    if (irq_n !== 1'b0) tb_error("status", "irq_n did not show the PLL lock loss while the reference was stopped");
    do begin
      #2000;
      reg_read(REG_ID, value);
      tries++;
    end while (value !== ID_VALUE && tries < 200);
    if (value !== ID_VALUE) tb_error("host", "the register port did not answer after the reference returned");
    tb_info($sformatf("register port answers %0d ns after the reference returned", (now_ps() - ref_stop_ps - ref_stop_length_ps) / 1000));
    for (int n = 0; n < LINKS; n++) reg_write(reg_latency(3'(n)), 32'(bench.latency_ps / 1000));
    reg_write(REG_COMMIT, 32'h1);
    reg_read(REG_STICKY, sticky);
    ref_lost = ref_stop_length_ps >= (REF_TIMEOUT + 4) * osc_period_ps;
    ref_barred = ref_stop_length_ps < REF_TIMEOUT * osc_period_ps - REF_LEVEL_PS;
    if (sticky[2:1] != 2'b11 || (ref_lost && !sticky[0]) || (ref_barred && sticky[0]))
      tb_error("status", $sformatf("STICKY reads %08h after a %0d ns stop of the reference, PLL losses must be set and the reference loss %s",
                                   sticky, ref_stop_length_ps / 1000, ref_lost ? "set" : ref_barred ? "clear" : "either"));
    reg_write(REG_STICKY, 32'h1FF);
    reg_read(REG_STICKY, value);
    if (value[2:0] != 0) tb_error("status", $sformatf("STICKY reads %08h after the clear", value));
    #5000;
    if (irq_n !== 1'b1) tb_error("status", "irq_n still asserted after STICKY was cleared");
    tb_info($sformatf("STICKY %08h after the relock as specified (reference loss %s)", sticky, ref_lost ? "declared" : "not due"));
  endtask

  // LOCK BAND
  // The model settles packets only for locks inside its band, so the first
  // packet of every link must place its lock there. The mapper starts on
  // the first quarter hyperframe that arrives at or after the lock, so the
  // lock lies less than one packet before that packet's first word. A link
  // restarted by an event before its first packet is not judged.
  localparam longint PACKET_PS = 256 * WORD_PS;

  task automatic check_lock_band();
    longint earliest_ps = bench.need_int("lock_earliest_ns") * 1000;
    longint latest_ps = bench.need_int("lock_latest_ns") * 1000;
    if (plant == "lock_band") latest_ps = earliest_ps;
    for (int n = 0; n < LINKS; n++) begin
      longint first_ps, restart_ps = -1;
      if (bench.tapped_start[n].size() == 0) begin
        tb_error("lock", $sformatf("link %0d sent no packet", n));
        continue;
      end
      first_ps = bench.ru_time[n][bench.tapped_start[n][0]];
      foreach (bench.events[j])
        if (bench.events[j].time_ns * 1000 < first_ps && restart_ps < 0 && bench.events[j].what != "pps_off")
          restart_ps = bench.events[j].time_ns * 1000;
      if (restart_ps >= 0) begin
        tb_info($sformatf("link %0d: first packet after the event at %0d ps, lock band not judged", n, restart_ps));
        continue;
      end
      first_ps -= bench.ru_time[n][0];
      if (first_ps < earliest_ps || first_ps - PACKET_PS >= latest_ps)
        tb_error("lock", $sformatf("link %0d locked %0d to %0d ns after its radio unit started, outside the model's band of %0d to %0d ns",
                                   n, (first_ps - PACKET_PS) / 1000, first_ps / 1000, earliest_ps / 1000, latest_ps / 1000));
      else tb_info($sformatf("link %0d locked %0d to %0d ns after its radio unit started", n, (first_ps - PACKET_PS) / 1000,
                             first_ps / 1000));
    end
  endtask

  // STEERED STAMPS
  // Stamps follow the steered counter while the radio units keep the
  // nominal reference, so between a link's first and last packet the stamp
  // less the radio unit's time must move by the STEER rate. The margin
  // covers the 8 ns radio count at both ends.
  localparam longint STAMP_MARGIN_PS = 16_000;

  task automatic check_stamp_rate();
    for (int n = 0; n < LINKS; n++) begin
      longint span_ps, drift_ps, due_ps;
      if (bench.stamps_seen[n] < 2) continue;
      span_ps = bench.stamp_last_ps[n] - bench.stamp_first_ps[n];
      drift_ps = bench.stamp_last_offset[n] - bench.stamp_first_offset[n];
      due_ps = longint'(real'(span_ps) * real'($signed(steer_value)) / (40.0 * 4294967296.0));
      if (drift_ps - due_ps > STAMP_MARGIN_PS || due_ps - drift_ps > STAMP_MARGIN_PS)
        tb_error("steer", $sformatf("link %0d stamps moved %0d ps against the radio unit over %0d ns, STEER gives %0d ps",
                                    n, drift_ps, span_ps / 1000, due_ps));
      else if (n == 0)
        tb_info($sformatf("link 0 stamps moved %0d ps against the radio unit over %0d ns, STEER gives %0d ps",
                          drift_ps, span_ps / 1000, due_ps));
    end
  endtask

  // COUNTERS
  task automatic compare_counters();
    int file;
    string line, name;
    longint expected;
    logic [31:0] value;
    int compared = 0;
    file = $fopen(bench.case_path("stats.txt"), "r");
    if (file == 0) begin
      tb_error("config", "cannot open stats.txt");
      return;
    end
    reg_write(REG_SNAPSHOT, 32'h7F);
    do reg_read(REG_SNAPSHOT, value); while (value[6:0] != 0);
    if (value[14:8] != 0) tb_error("counter", $sformatf("snapshot of domains %b timed out", value[14:8]));
    if (value[22:16] != 7'h7F) tb_error("counter", $sformatf("only domains %b hold a snapshot", value[22:16]));
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %d", name, expected) != 2) continue;
      if (!counter_address.exists(name)) begin
        tb_error("counter", $sformatf("counter %s has no register", name));
        continue;
      end
      reg_read(15'(counter_address[name]), value);
      compared++;
      if (longint'(value) != expected)
        tb_error("counter", $sformatf("%s reads %0d, the model counts %0d", name, value, expected));
    end
    $fclose(file);
    tb_info($sformatf("%0d counters compared", compared));
  endtask

  // RUN
  // A shortened run (+run_ns) checks every word but not the counters,
  // because the model counts to the end of the full run. +plant names a
  // fault of the stimulus that a check must catch: late_release releases a
  // forced reset one clk_ctrl cycle late, lane_stays_off keeps a removed
  // radio unit's line off, steer_unwritten leaves out the STEER write.
  longint run_ns;
  bit shortened;
  bit lane_loss;
  bit steered;
  logic [31:0] steer_value;
  string plant = "";

  initial begin
    string folder;
    logic [31:0] value;
    int tries;

    if (!$value$plusargs("case=%s", folder)) folder = "build/cases/steady";
    bench = new();
    bench.case_dir = folder;
    bench.build_decoder();
    if (!bench.decoder_self_test()) tb_error("testbench", "8b/10b encoder self-test failed");
    bench.read_config();
    for (int f = 0; f < 256; f++) bench.link_of_flow[f] = -1;
    for (int n = 0; n < LINKS; n++) begin
      bench.load_link(n);
      bench.load_expect(n);
      bench.link_of_flow[n] = n;
    end
    bench.latency_ps = bench.need_int("latency_ns") * 1000;
    load_host_work();
    registers_ns = bench.key_int("registers_ns", -1);
    run_ns = bench.need_int("run_ns");
    if ($value$plusargs("run_ns=%d", run_ns)) shortened = 1;
    if ($value$plusargs("plant=%s", plant)) tb_info($sformatf("planted fault %s", plant));
    build_counter_map();
    relink_bits = '0;
    relink_rx_bits = '0;
    relink_tx_bits = '0;
    soft_reset_bits = '0;
    port_reset_bits = '0;
    soft_released = '0;
    foreach (bench.events[j]) if (bench.events[j].what == "ref_off") irq_enabled = 1;
    foreach (bench.events[j]) if (bench.events[j].what == "signal_off") lane_loss = 1;
    steered = bench.has_key("steer");
    steer_value = 32'(bench.key_int("steer", 0));
    if (error_count > 0) begin
      $display("FAIL case %s cannot run", folder);
      $fatal(1, "testbench configuration errors");
    end
    config_loaded = 1;
    tb_info($sformatf("case %s, latency %0d ns, run %0d ns", folder, bench.latency_ps / 1000, run_ns));

    // wait for the register port
    tries = 0;
    do begin
      #2000;
      reg_read(REG_ID, value);
      tries++;
    end while (value != ID_VALUE && tries < 100);
    if (value != ID_VALUE) tb_error("host", $sformatf("ID register reads %08h", value));
    tb_info("register port answers");
    registers_up = 1;

    // A steered case writes STEER before any link can lock, with the servo
    // left off, so every stamp and release follows the steered counter.
    if (steered) begin
      reg_read(REG_SERVO_CTRL, value);
      if (value[0]) tb_error("steer", "the servo is enabled, so STEER would not be the term in use");
      if (plant != "steer_unwritten") begin
        reg_write(REG_STEER, steer_value);
        tb_info($sformatf("STEER written with %0d", $signed(steer_value)));
      end
    end

    // Latency is written next and committed at once, because a packet
    // stamped before the commit carries the reset value.
    for (int n = 0; n < LINKS; n++) reg_write(reg_latency(3'(n)), 32'(bench.latency_ps / 1000));
    reg_write(REG_COMMIT, 32'h1);
    do reg_read(REG_COMMIT, value); while (value[0]);
    tb_info("latency committed");
    if (steered) begin
      reg_read(REG_SERVO_FREQ, value);
      if (value != steer_value)
        tb_error("steer", $sformatf("SERVO_FREQ reads %0d, STEER was written with %0d", $signed(value), $signed(steer_value)));
    end
    if (host_work) fork run_host_work(); join_none
    if (registers_ns >= 0) fork run_register_map(); join_none
    if (mdio_ns >= 0) fork run_mdio(); join_none

    // A stopped reference is shown on irq_n through the left PLL's lock loss.
    if (irq_enabled) begin
`ifndef NETLIST
      @(posedge dut.clk_osc) osc_period_ps = now_ps();
      @(posedge dut.clk_osc) osc_period_ps = now_ps() - osc_period_ps;
`endif
      reg_write(REG_IRQ_ENABLE, 32'h2);
    end

    // Each register changed by the events of one time gets one write, and
    // the writes start early so that the last bit of the last one, where it
    // takes effect, falls on the event time. Events closer together than the
    // writes allow go out as soon as the port is free and are logged.
    for (int j = 0; j < bench.events.size();) begin
      automatic longint event_ns = bench.events[j].time_ns;
      automatic longint start_ns;
      automatic int last = j;
      automatic bit [WRITE_NONE-1:0] targets = '0;
      automatic longint writes = 0;
      automatic write_t target;
      while (last + 1 < bench.events.size() && bench.events[last + 1].time_ns == event_ns) last++;
      for (int k = j; k <= last; k++) begin
        target = event_write(bench.events[k]);
        if (target != WRITE_NONE && !targets[target]) begin
          targets[target] = 1'b1;
          writes += longint'(write_frames(target));
        end
      end
      start_ns = event_ns;
      if (writes > 0) start_ns -= 112 * SPI_HALF_NS + (writes - 1) * SPI_FRAME_NS;
      if (real'(start_ns) > $realtime) #(real'(start_ns) - $realtime);
      else if (real'(start_ns) < $realtime)
        tb_info($sformatf("events of %0d ns start %0d ns late", event_ns, longint'($realtime) - start_ns));
      for (int k = j; k <= last; k++) apply_event(bench.events[k], (longint'($realtime) + event_ns - start_ns) * 1000);
      for (int t = 0; t < int'(WRITE_RELEASE); t++) if (targets[t]) write_register(write_t'(t));
      for (int d = 0; d < 3; d++) if (soft_released[d]) probe_soft_release(d);
      soft_released = '0;
      while (forced_releases.size() > 0) forced_release(forced_releases.pop_front());
      if (relock_pending) after_relock();
      relock_pending = 0;
      j = last + 1;
    end
    if (!shortened && lane_loss && run_ns > 2 * FILL_LEAD_NS) begin
      if (real'(run_ns - FILL_LEAD_NS) > $realtime) #(real'(run_ns - FILL_LEAD_NS) - $realtime);
      snapshot_fill();
    end
    if (real'(run_ns) > $realtime) #(real'(run_ns) - $realtime);
    finish_run();
  end

  task automatic finish_run();
    longint end_ps = now_ps();
    g_link[0].far.finish();
    g_link[1].far.finish();
    g_link[2].far.finish();
    g_link[3].far.finish();
    g_link[4].far.finish();
    g_link[5].far.finish();
    g_link[6].far.finish();
    g_link[7].far.finish();
    bench.closed = 1;
    if (shortened) tb_info("run shortened, counters not compared");
    else begin
      compare_counters();
      if (fill_snapshot_ps >= 0) check_fill_counters();
      if (swap_ps >= 0) check_swap_drops(end_ps);
      for (int p = 0; p < PORTS; p++) if (stopped_checked[p] && p != stopped_port) check_port_counts_grew(p);
    end
    check_relock_times();
    check_lock_band();
    if (steered) check_stamp_rate();
    finish_host_work();
    if (registers_ns >= 0 && !registers_done) tb_error("reg_unfinished", "the register map pass did not finish within the run");
    g_port[0].phy.final_checks();
    g_port[1].phy.final_checks();
    g_port[2].phy.final_checks();
    g_port[3].phy.final_checks();
    bench.final_link_checks(end_ps);
    foreach (error_kinds[kind]) $display("ERRORS %-10s %0d", kind, error_kinds[kind]);
    if (error_count > 0) begin
      $display("FAIL %s: %0d errors", bench.case_dir, error_count);
      $fatal(1, "top-level check failed");
    end
    $display("PASS %s", bench.case_dir);
    $finish;
  endtask

  // FILL WORDS
  // The radio streams of a case end at run_ns, and every link then loses
  // lock and cuts one more packet that never leaves the box. The fill
  // counters are therefore read from a radio snapshot taken FILL_LEAD_NS
  // before the end, and compared with the cuts and far-end fill words
  // before it. The mapper counts a cut within about 3 us and the playout
  // a fill word up to the transmit lead before the pin, so a cut or fill
  // word within FILL_MARGIN_PS of the snapshot cannot be judged and fails
  // the check. In a case with a lane loss the lost link must show a
  // counted cut.
  localparam longint FILL_LEAD_NS = 160_000;
  localparam longint FILL_MARGIN_PS = 10_000_000;
  longint      fill_snapshot_ps = -1;
  logic [31:0] near_fill[LINKS];
  logic [31:0] far_fill[LINKS];

  task automatic snapshot_fill();
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] value;                     // busy and stale bits of domain 0
    /* verilator lint_on UNUSEDSIGNAL */
    reg_write(REG_SNAPSHOT, 32'h1);
    fill_snapshot_ps = now_ps();
    do reg_read(REG_SNAPSHOT, value); while (value[0]);
    if (value[8]) tb_error("fill", "radio snapshot timed out");
    for (int n = 0; n < LINKS; n++) begin
      reg_read(15'(counter_address[$sformatf("link%0d_map_fill", n)]), near_fill[n]);
      reg_read(15'(counter_address[$sformatf("link%0d_fill", n)]), far_fill[n]);
    end
  endtask

  function automatic longint count_before(longint times[$], int amounts[$], longint limit_ps, ref bit unclear);
    longint total = 0;
    foreach (times[j]) begin
      if (times[j] < limit_ps - FILL_MARGIN_PS) total += amounts.size() > 0 ? longint'(amounts[j]) : 64'd1;
      else if (times[j] < limit_ps + FILL_MARGIN_PS) unclear = 1;
    end
    return total;
  endfunction

  task automatic check_fill_counters();
    int none[$];
    for (int n = 0; n < LINKS; n++) begin
      bit unclear = 0;
      longint near_due = count_before(bench.cut_ps[n], bench.cut_fill[n], fill_snapshot_ps, unclear);
      longint far_due = count_before(bench.fill_seen_ps[n], none, fill_snapshot_ps, unclear);
      if (unclear) begin
        tb_error("fill", $sformatf("link %0d: a cut or fill word lies within %0d ns of the fill snapshot", n,
                                   FILL_MARGIN_PS / 1000));
        continue;
      end
      if (longint'(near_fill[n]) != near_due)
        tb_error("fill", $sformatf("link %0d mapper counts %0d fill words, the cut packets tapped hold %0d", n,
                                   near_fill[n], near_due));
      if (longint'(far_fill[n]) != far_due)
        tb_error("fill", $sformatf("link %0d playout counts %0d fill words, %0d were seen idle at the far end", n,
                                   far_fill[n], far_due));
      if (loss_what[n] == "lane signal removed" && near_due == 0)
        tb_error("fill", $sformatf("link %0d lost its lane but no cut packet was counted", n));
      if (near_fill[n] != 0 || far_fill[n] != 0)
        tb_info($sformatf("link %0d: %0d packets cut, fill words %0d counted at the mapper and %0d at the playout",
                          n, bench.packets_cut[n], near_fill[n], far_fill[n]));
    end
  endtask

  // Every packet of a swapped link that was sent around the swap and never
  // released must show in a drop counter of the two links.
  localparam longint SWAP_SPAN_PS = 200_000_000;

  task automatic check_swap_drops(longint end_ps);
    logic [31:0] value;
    int lost = 0;
    longint counted = 0;
    foreach (swap_links[s]) begin
      int n = swap_links[s];
      foreach (bench.tapped_start[n][j]) begin
        int start = bench.tapped_start[n][j];
        bit any = 0;
        if (bench.tapped_ps[n][j] < swap_ps - SWAP_SPAN_PS || bench.tapped_ps[n][j] > swap_ps + SWAP_SPAN_PS) continue;
        if (bench.ru_time[n][start + 255] + bench.latency_ps + 2 * WORD_PS >= end_ps) continue;
        for (int w = 0; w < 256; w++) any |= bench.ru_released[n][start + w];
        if (!any) lost++;
      end
      foreach (swap_counted[e]) begin
        reg_read(reg_counter(swap_counted[e] / 16, 16 * n + swap_counted[e] % 16), value);
        counted += longint'(value);
      end
    end
    tb_info($sformatf("flow swap: %0d packets of links %0d and %0d not released, %0d drops and discards counted",
                      lost, swap_links[0], swap_links[1], counted));
    if (counted < longint'(lost)) tb_error("swap", $sformatf("%0d packets lost at the flow swap but only %0d counted", lost, counted));
  endtask

  // playout late, early, duplicate, misdirected and destination down
  // (packet domain), slot discarded (radio domain), as 16 * domain + event
  int swap_counted[6] = '{16 + 4, 16 + 5, 16 + 6, 16 + 7, 16 + 10, 6};

  // The other ports' receive counters must have kept counting after the
  // reads made while one RXC was stopped.
  task automatic check_port_counts_grew(int port);
    logic [31:0] value;
    reg_read(reg_counter(3 + port, 0), value);
    if (value <= stopped_frames[port])
      tb_error("status", $sformatf("port %0d received %0d frames by the end, %0d while RXC was stopped", port, value,
                                   stopped_frames[port]));
  endtask

  task automatic check_relock_times();
    for (int n = 0; n < LINKS; n++) begin
      longint tapped = -1;
      if (loss_what[n] == "") continue;
      if (return_ps[n] >= 0)
        foreach (bench.tapped_ps[n][j])
          if (tapped < 0 && bench.tapped_ps[n][j] >= return_ps[n] && bench.ru_time[n][bench.tapped_start[n][j]] >= return_ps[n])
            tapped = bench.tapped_ps[n][j];
      if (bench.watch_hit_ps[n] < 0) begin
        tb_error("relock", $sformatf("link %0d: no data after the loss (%s) at %0d ps", n, loss_what[n], loss_ps[n]));
        continue;
      end
      tb_info($sformatf("link %0d: %s at %0d ps, data again %0d ns after the loss%s", n, loss_what[n], loss_ps[n],
                        (bench.watch_hit_ps[n] - loss_ps[n]) / 1000,
                        tapped >= 0 ? $sformatf(", first packet %0d ns after the return", (tapped - return_ps[n]) / 1000) : ""));
      if (bench.watch_hit_ps[n] - loss_ps[n] > RELOCK_LIMIT_PS)
        tb_error("relock", $sformatf("link %0d: data %0d ns after the loss, beyond 2 ms", n, (bench.watch_hit_ps[n] - loss_ps[n]) / 1000));
      if (return_ps[n] >= 0 && (tapped < 0 || tapped - return_ps[n] > RELOCK_LIMIT_PS))
        tb_error("relock", $sformatf("link %0d: no packet within 2 ms of the return", n));
    end
  endtask

  // Stop early once the run has failed beyond doubt.
  always @(error_count) if (error_count >= 2000) begin
    foreach (error_kinds[kind]) $display("ERRORS %-10s %0d", kind, error_kinds[kind]);
    $display("FAIL %s: stopped after %0d errors", bench.case_dir, error_count);
    $fatal(1, "too many errors");
  end

endmodule
