`timescale 1ns/1ps

// Lint cannot follow members used through a handle from the module.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNDRIVEN */
package rgmii_phy_pkg;
  import tb_pkg::*;

  // Frame path of one PHY: transmit frames in, impairments, the receive queue.
  class PhyModel;
    localparam longint LOOP_PS = 1000000;   // PHY and cable delay before a frame may go back

    int port;

    function new(int phy_port);
      port = phy_port;
    endfunction

    // IMPAIRMENTS
    typedef struct {
      int flow;
      int unsigned seq_number;
      string action;
      longint value;
      bit used;
    } impairment_t;
    impairment_t impairments[$];
    int impairment_of[string][$];

    function void load_impairments();
      int file;
      string line, action;
      int unsigned flow, seq_number;
      longint value;
      file = $fopen(bench.case_path($sformatf("port%0d_impair.txt", port)), "r");
      if (file == 0) begin
        tb_error("config", $sformatf("cannot open port%0d_impair.txt", port));
        return;
      end
      while ($fgets(line, file) > 0) begin
        value = 0;
        if ($sscanf(line, "%d %d %s %d", flow, seq_number, action, value) < 3) continue;
        if (action != "drop" && action != "dup" && action != "delay" && action != "badfcs" && action != "flipseq")
          tb_error("config", $sformatf("port%0d_impair.txt has action %s", port, action));
        impairment_of[$sformatf("%0d:%0d", flow, seq_number)].push_back(impairments.size());
        impairments.push_back('{int'(flow), seq_number, action, value, 0});
      end
      $fclose(file);
    endfunction

    // TRANSMIT SIDE
    typedef struct {
      longint ready_ps;
      byte unsigned bytes[$];
    } frame_t;
    frame_t queue[$];

    int     frames_out, frames_back, frames_dropped, frames_duplicated, frames_corrupted;
    int     frames_cut, frames_lost;
    int     queue_peak;
    int unsigned highest_seq[int];          // highest sequence number sent, per flow
    longint cut_until_ps = -1;              // a transmit reset may cut frames until then
    function void put_fcs(ref byte unsigned frame[$]);
      logic [31:0] fcs = crc32(frame, frame.size());
      for (int b = 0; b < 4; b++) frame.push_back(fcs[8 * b +: 8]);
    endfunction

    // A frame cut by a reset of the MAC's transmit side ends early, so its
    // preamble, length or FCS is wrong.
    function bit frame_whole(ref byte unsigned line[$]);
      byte unsigned frame[$];
      logic [31:0] fcs;
      if (line.size() < 72) return 0;
      for (int i = 0; i < 7; i++) if (line[i] != 8'h55) return 0;
      if (line[7] != 8'hD5) return 0;
      for (int i = 8; i < line.size(); i++) frame.push_back(line[i]);
      fcs = crc32(frame, frame.size() - 4);
      for (int b = 0; b < 4; b++) if (frame[frame.size() - 4 + b] != fcs[8 * b +: 8]) return 0;
      return 1;
    endfunction

    function void frame_done(ref byte unsigned line[$], input longint end_ps);
      byte unsigned frame[$];
      int sfd = -1;
      logic [31:0] fcs;
      frame_t entry;
      string key;
      bit drop, duplicate, corrupt;
      longint delay_ps, duplicate_ps;
      int unsigned seq_number;
      int actions[$];
      int last;
      int host;
      int flip = -1;
      for (int i = 0; i < line.size() && i < 8; i++)
        if (line[i] == 8'hD5) begin
          sfd = i;
          break;
        end else if (line[i] != 8'h55) break;
      if (now_ps() <= cut_until_ps && !frame_whole(line)) begin
        frames_cut++;
        return;
      end
      if (sfd != 7) begin
        tb_error("rgmii_tx", $sformatf("port %0d frame without a 7-byte preamble and SFD, starts %02h %02h %02h, %0d bytes", port, line[0], line[1], line[2], line.size()));
        return;
      end
      for (int i = 8; i < line.size(); i++) frame.push_back(line[i]);
      if (frame.size() < 64) begin
        tb_error("rgmii_tx", $sformatf("port %0d frame of %0d bytes", port, frame.size()));
        return;
      end
      fcs = crc32(frame, frame.size() - 4);
      for (int b = 0; b < 4; b++)
        if (frame[frame.size() - 4 + b] != fcs[8 * b +: 8]) begin
          tb_error("rgmii_tx", $sformatf("port %0d frame of %0d bytes has a bad FCS", port, frame.size()));
          return;
        end
      frames_out++;
      for (int b = 0; b < 4; b++) void'(frame.pop_back());

      // Host frames go back unimpaired, and a frame nobody sent goes no further.
      host = bench.tap_host_frame(port, frame);
      if (host == 2) return;

      drop = 0; duplicate = 0; corrupt = 0; delay_ps = 0; duplicate_ps = 0;
      if (host == 0 && {frame[12], frame[13]} == 16'h88B5 && frame[14] == 8'h10) begin
        if (frame.size() != 1056)
          tb_error("packet", $sformatf("port %0d radio frame of %0d bytes without FCS", port, frame.size()));
        else begin
          bench.tap_packet(port, frame);
          seq_number = {frame[16], frame[17], frame[18], frame[19]};
          if (!highest_seq.exists(int'(frame[15])) || seq_number > highest_seq[int'(frame[15])])
            highest_seq[int'(frame[15])] = seq_number;
          key = $sformatf("%0d:%0d", frame[15], seq_number);
          if (impairment_of.exists(key)) actions = impairment_of[key];
          foreach (actions[j]) begin
              impairment_t action = impairments[actions[j]];
              impairments[actions[j]].used = 1;
              case (action.action)
                "drop": drop = 1;
                "dup": begin
                  duplicate = 1;
                  duplicate_ps = action.value * 1000;
                end
                "delay": delay_ps += action.value * 1000;
                "badfcs": corrupt = 1;
                default: flip = int'(action.value);
              endcase
            end
        end
      end
      if (drop) begin
        frames_dropped++;
        return;
      end

      // Corruption hits the last copy. A flipped sequence bit keeps the FCS of
      // the original frame, as a bit error on the wire would.
      put_fcs(frame);
      entry.ready_ps = end_ps + LOOP_PS + delay_ps;
      entry.bytes = frame;
      if (duplicate) begin
        queue.push_back(entry);
        frames_duplicated++;
        entry.ready_ps += duplicate_ps;
      end
      if (flip >= 0) begin
        entry.bytes[19 - flip / 8] ^= 8'(1 << (flip % 8));
        frames_corrupted++;
      end
      if (corrupt) begin
        last = entry.bytes.size() - 1;
        entry.bytes[last] ^= 8'h01;
        frames_corrupted++;
      end
      queue.push_back(entry);
      if (queue.size() > queue_peak) queue_peak = queue.size();
    endfunction

    function int next_ready();
      int best = -1;
      longint now = now_ps();
      foreach (queue[j])
        if (queue[j].ready_ps <= now && (best < 0 || queue[j].ready_ps < queue[best].ready_ps)) best = j;
      return best;
    endfunction

    // The model writes lines for every sequence number the run could reach,
    // so a line above the highest number its flow sent is left over, not missed.
    function void final_checks();
      int beyond = 0;
      foreach (impairments[j])
        if (!impairments[j].used) begin
          if (highest_seq.exists(impairments[j].flow) && impairments[j].seq_number > highest_seq[impairments[j].flow])
            beyond++;
          else
            tb_error("impair", $sformatf("port %0d impairment %0d (%s of flow %0d sequence %0d) never met its frame",
                                         port, j, impairments[j].action, impairments[j].flow, impairments[j].seq_number));
        end
      tb_info($sformatf("port %0d: %0d frames out, %0d back, %0d dropped, %0d duplicated, %0d bad FCS, queue peak %0d, %0d waiting, %0d cut by a reset, %0d lost while RXC stopped, %0d impairments beyond the last sequence sent",
                        port, frames_out, frames_back, frames_dropped, frames_duplicated, frames_corrupted,
                        queue_peak, queue.size(), frames_cut, frames_lost, beyond));
    endfunction

  endclass

endpackage
/* verilator lint_on UNDRIVEN */
/* verilator lint_on DECLFILENAME */

// RGMII PHY in RGMII-ID mode, transmit looped back to receive through an impairment model.
module rgmii_phy (
  input  int         port,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       reset_n
);
  import tb_pkg::*;
  import rgmii_phy_pkg::*;

  PhyModel model;

  // Assumed figures, to be kept equal to the receive and transmit timing budgets:
  // the PHY's own clock delay is 2.0 ns both ways, its transmit input needs
  // 1.0 ns setup and 0.8 ns hold around the delayed TXC, and its receive data
  // is valid only from 1.2 ns before to 1.2 ns after each RXC edge at the pins.
  localparam real CLOCK_DELAY_NS = 2.0;
  localparam longint TX_SETUP_PS = 1000;
  localparam longint TX_HOLD_PS  = 800;
  localparam real RX_SETUP_NS = 1.2;
  localparam real RX_HOLD_NS  = 1.2;

  // Set by the event process. A stopped RXC is a lost PHY link: the frame on
  // the wire is cut and frames due meanwhile are lost.
  bit rxc_stopped = 0;

  longint last_change_ps;
  longint last_sample_ps;

  initial begin
    last_change_ps = -1000000;
    last_sample_ps = -1000000;
  end

  logic [4:0] last_pins;

  always @(txd or tx_ctl) if ({tx_ctl, txd} != last_pins) begin
    last_pins = {tx_ctl, txd};
    last_change_ps = now_ps();
    if (tx_armed && reset_n && last_change_ps - last_sample_ps < TX_HOLD_PS)
      tb_error("rgmii_tx", $sformatf("port %0d TXD/TX_CTL changed %0d ps after the PHY sampled them",
                                     port, last_change_ps - last_sample_ps));
  end

  function automatic void check_setup();
    last_sample_ps = now_ps();
    if (tx_armed && reset_n && last_sample_ps - last_change_ps < TX_SETUP_PS)
      tb_error("rgmii_tx", $sformatf("port %0d TXD/TX_CTL changed %0d ps before the PHY sampled them",
                                     port, last_sample_ps - last_change_ps));
  endfunction


  // The PHY takes frames only once its reset pin has been low, and after a
  // reset only from the next frame start, as a PHY leaving reset mid-frame
  // would.
  bit reset_seen;
  bit tx_armed;

  initial begin
    byte unsigned line[$];
    logic [3:0] low;
    logic enable;
    bit in_frame;
    in_frame = 0;
    reset_seen = 0;
    tx_armed = 0;
    forever begin
      @(posedge txc);
      #(CLOCK_DELAY_NS);
      check_setup();
      low = txd;
      enable = tx_ctl;
      if (reset_n !== 1'b1) begin
        reset_seen = 1;
        tx_armed = 0;
      end else if (reset_seen && !enable) tx_armed = 1;
      @(negedge txc);
      #(CLOCK_DELAY_NS);
      check_setup();
      if (tx_armed && reset_n && enable) begin
        if (tx_ctl != enable) tb_error("rgmii_tx", $sformatf("port %0d TX_ER asserted", port));
        line.push_back({txd, low});
        in_frame = 1;
      end else if (in_frame) begin
        if (reset_n) model.frame_done(line, now_ps());
        else model.frames_cut++;
        line.delete();
        in_frame = 0;
      end
    end
  end

  // RECEIVE SIDE
  // The receive clock runs from the PHY's own oscillator, port<p>_ppm away from
  // nominal. The frame queue is the elastic buffer, and the gap between frames
  // absorbs the offset.
  real period_ps;


  initial begin
    real origin_ps, edge_ps;
    longint cycle;
    byte unsigned send[$];
    int gap;
    int pick;
    logic [7:0] value;
    logic valid;

    rxc = 1'b0;
    rxd = 4'h0;
    rx_ctl = 1'b0;
    wait (config_loaded);
    model = new(port);
    model.load_impairments();
    period_ps = 8000.0 / (1.0 + bench.key_real($sformatf("port%0d_ppm", port), 0.0) * 1.0e-6);
    origin_ps = real'(now_ps()) + 2000.0 + 1000.0 * port;
    cycle = 0;
    gap = 12;
    forever begin
      if (rxc_stopped) begin
        send.delete();
        rxc = 1'b0;
        rxd = 4'h0;
        rx_ctl = 1'b0;
        wait (!rxc_stopped);
        for (int j = model.queue.size() - 1; j >= 0; j--)
          if (model.queue[j].ready_ps < now_ps()) begin
            model.queue.delete(j);
            model.frames_lost++;
          end
        gap = 0;
        origin_ps = real'(now_ps()) + 2000.0 - real'(cycle) * period_ps;
      end

      // next byte
      if (send.size() == 0 && gap >= 12 && reset_n) begin
        pick = model.next_ready();
        if (pick >= 0) begin
          send = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
          foreach (model.queue[pick].bytes[j]) send.push_back(model.queue[pick].bytes[j]);
          model.queue.delete(pick);
          model.frames_back++;
        end
      end
      if (send.size() > 0) begin
        value = send.pop_front();
        valid = 1'b1;
        gap = 0;
      end else begin
        value = 8'hDD;                      // in-band status: link up, 1000 Mb/s, full duplex
        valid = 1'b0;
        if (gap < 12) gap++;
      end

      // Data is valid only inside the assumed window around each edge and
      // inverted outside it, so a capture off the window corrupts the frame.
      edge_ps = origin_ps + real'(cycle) * period_ps;
      #((edge_ps - real'(now_ps())) / 1000.0 - RX_SETUP_NS);
      rxd = value[3:0];
      rx_ctl = valid;
      #(RX_SETUP_NS);
      rxc = 1'b1;
      #(RX_HOLD_NS);
      rxd = ~value[3:0];
      rx_ctl = ~valid;
      #((edge_ps + period_ps / 2.0 - real'(now_ps())) / 1000.0 - RX_SETUP_NS);
      rxd = value[7:4];
      rx_ctl = valid;
      #(RX_SETUP_NS);
      rxc = 1'b0;
      #(RX_HOLD_NS);
      rxd = ~value[7:4];
      rx_ctl = ~valid;
      cycle++;
    end
  end


  function automatic void final_checks();
    if (model != null) model.final_checks();
  endfunction

endmodule
