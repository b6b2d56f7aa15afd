  // MANAGEMENT WORDS, HOST FRAMES AND PHY MANAGEMENT
  // One process makes the requests of mgmt.txt and host_frames.txt in time
  // order and reads the results back before the end of the run, and a
  // second one runs the MDIO frames from mdio_ns. Status reads use only some
  // bits, so unused reports are off here.
  /* verilator lint_off UNUSEDSIGNAL */
  localparam logic [14:0] REG_MGMT_RX = 15'h0007;
  localparam logic [14:0] REG_MGMT_TX = 15'h001E;
  localparam logic [14:0] REG_MDIO    = 15'h001F;
  localparam logic [14:0] REG_HOST_TX = 15'h0050;
  localparam logic [14:0] REG_HOST_RX = 15'h0051;
  localparam int CHANNEL_WORDS = 32;
  localparam longint HOST_LATE_NS = 10_000;   // the model allows 40 us from the time to the port

  // Faults that +plant can name here, several separated by commas:
  // mgmt_value writes one word of the first send buffer wrong, mgmt_late
  // makes every management request 20 us late, mgmt_status expects the
  // status bits one link up, host_byte and host_rx_word expect
  // one byte or word of a frame wrong, host_length writes the refused
  // length as 60, host_skip never writes HOST_TX for the first frame,
  // host_keep leaves the last frame read unreleased, host_busy expects HOST_TX
  // busy at the end, mdio_address writes each port's register at the
  // neighbour's address, mdio_bus runs every frame on the other bus,
  // mdio_late_poll reads the status only after the frame, and mdio_absent
  // reads an address that has a PHY.
  function automatic bit planted(string name);
    for (int i = 0; i + name.len() <= plant.len(); i++)
      if (plant.substr(i, i + name.len() - 1) == name) return 1;
    return 0;
  endfunction

  // The semaphore goes to whichever process asks first once it is free, so
  // each access here waits 1 ns to let a process that is already waiting
  // take the port. Without the gap the buffer writes lock out the MDIO
  // process for their whole length.
  task automatic host_write(logic [14:0] address, logic [31:0] value);
    #1;
    reg_write(address, value);
  endtask

  task automatic host_read(logic [14:0] address, output logic [31:0] value);
    #1;
    reg_read(address, value);
  endtask

  function automatic logic [14:0] mgmt_rx_address(int link, int k);
    return 15'h2000 + 15'(64 * link + k);
  endfunction

  function automatic logic [14:0] mgmt_tx_address(int link, int k);
    return 15'h2800 + 15'(64 * link + k);
  endfunction

  typedef struct {
    bit          send;
    int          link;
    longint      earliest_ns;
    longint      latest_ns;
    int          hfn;
    int          index[CHANNEL_WORDS];
    logic [31:0] word[CHANNEL_WORDS];
  } channel_t;

  typedef struct {
    longint      time_ns;
    int          port;
    int          length;
    string       fate;
    logic [31:0] word[$];
  } host_frame_t;

  channel_t    channels[$];
  host_frame_t host_frames[$];
  longint      mdio_ns = -1;
  bit          host_work;                   // the case asks for any of it
  bit          host_work_done;
  bit          mdio_done;

  // CASE FILES
  function automatic void load_host_work();
    int file, count, link, hfn, port, length, words;
    longint earliest, latest, at_ns;
    string line, kind;
    int unsigned index;
    logic [31:0] value;

    count = int'(bench.key_int("mgmt_channels", 0));
    if (count > 0) begin
      file = $fopen(bench.case_path("mgmt.txt"), "r");
      if (file == 0) tb_error("config", "cannot open mgmt.txt");
      else begin
        words = CHANNEL_WORDS;
        while ($fgets(line, file) > 0) begin
          if ($sscanf(line, "%s", kind) != 1) continue;
          if (kind == "send" || kind == "capture") begin
            if (words != CHANNEL_WORDS) tb_error("config", "mgmt.txt has a channel without 32 words");
            if ($sscanf(line, "%s %d %d %d %d", kind, link, earliest, latest, hfn) != 5 || link < 0 || link >= LINKS)
              tb_error("config", {"bad line in mgmt.txt: ", line});
            channels.push_back('{kind == "send", link, earliest, latest, hfn, '{default: 0}, '{default: 0}});
            words = 0;
          end else if ($sscanf(line, "%d %h", index, value) == 2 && channels.size() > 0 && words < CHANNEL_WORDS) begin
            channels[channels.size() - 1].index[words] = int'(index);
            channels[channels.size() - 1].word[words] = value;
            words++;
          end else tb_error("config", {"bad line in mgmt.txt: ", line});
        end
        $fclose(file);
        if (words != CHANNEL_WORDS) tb_error("config", "mgmt.txt ends inside a channel");
      end
      if (channels.size() != count)
        tb_error("config", $sformatf("mgmt.txt holds %0d channels, config.txt %0d", channels.size(), count));
    end
    foreach (channels[c]) if (channels[c].send)
      for (int k = 0; k < CHANNEL_WORDS; k++) bench.mgmt_word[channels[c].link][channels[c].index[k]] = channels[c].word[k];

    count = int'(bench.key_int("host_frames", 0));
    if (count > 0) begin
      file = $fopen(bench.case_path("host_frames.txt"), "r");
      if (file == 0) tb_error("config", "cannot open host_frames.txt");
      else begin
        while ($fgets(line, file) > 0) begin
          if ($sscanf(line, "%d %d %d %s", at_ns, port, length, kind) == 4) begin
            if (port < 0 || port >= PORTS || (kind != "host" && kind != "unknown_flow" && kind != "ignored"))
              tb_error("config", {"bad line in host_frames.txt: ", line});
            host_frames.push_back('{at_ns, port, length, kind, '{}});
          end else if ($sscanf(line, "%h", value) == 1 && host_frames.size() > 0)
            host_frames[host_frames.size() - 1].word.push_back(value);
          else tb_error("config", {"bad line in host_frames.txt: ", line});
        end
        $fclose(file);
      end
      foreach (host_frames[f])
        if (host_frames[f].word.size() != (host_frames[f].length + 3) / 4)
          tb_error("config", $sformatf("host frame %0d has %0d words for %0d bytes", f, host_frames[f].word.size(),
                                       host_frames[f].length));
      if (host_frames.size() != count)
        tb_error("config", $sformatf("host_frames.txt holds %0d frames, config.txt %0d", host_frames.size(), count));
    end

    mdio_ns = bench.key_int("mdio_ns", -1);
    host_work = channels.size() > 0 || host_frames.size() > 0;
  endfunction

  function automatic logic [7:0] frame_byte(host_frame_t frame, int b);
    return frame.word[b / 4][8 * (b % 4) +: 8];
  endfunction

  // REQUESTS IN TIME ORDER
  // The send buffers are written first. A host frame's window is written
  // just ahead of its HOST_TX write, which must land within 10 us of its
  // time, and a management request must land inside its window.
  typedef struct {
    longint at_ns;
    bit     frame;                          // host frame, else channel
    int     number;
  } request_t;

  task automatic wait_until_ns(longint at_ns);
    if (real'(at_ns) > $realtime) #(real'(at_ns) - $realtime);
  endtask

  task automatic run_host_work();
    request_t requests[$];
    logic [31:0] value;
    longint last_ns = 0;

    foreach (channels[c]) begin
      if (channels[c].send)
        for (int k = 0; k < CHANNEL_WORDS; k++)
          host_write(mgmt_tx_address(channels[c].link, k),
                    channels[c].word[k] ^ 32'((planted("mgmt_value") && c == 0 && k == 5) ? 1 : 0));
      requests.push_back('{(channels[c].earliest_ns + channels[c].latest_ns) / 2, 1'b0, c});
    end
    foreach (host_frames[f]) requests.push_back('{host_frames[f].time_ns, 1'b1, f});
    requests.sort() with (item.at_ns);
    tb_info($sformatf("host: %0d requests, send buffers written", requests.size()));

    foreach (requests[r]) begin
      if (requests[r].frame) send_host_frame(requests[r].number);
      else request_channel(requests[r].number);
    end

    // Results, once every channel has gone by and the frames are back
    foreach (channels[c]) if (channels[c].latest_ns + 50_000 > last_ns) last_ns = channels[c].latest_ns + 50_000;
    wait_until_ns(last_ns);
    if (channels.size() > 0) check_channels();
    if (host_frames.size() > 0) begin
      read_host_frames();
      host_read(REG_HOST_TX, value);
      if (value[0] != planted("host_busy")) tb_error("host_busy", "HOST_TX still busy after the last frame");
    end
    host_work_done = 1;
    tb_info("host: requests and read-back done");
  endtask

  task automatic request_channel(int c);
    longint request_ns = (channels[c].earliest_ns + channels[c].latest_ns) / 2;
    longint landed_ns;
    wait_until_ns(request_ns - 112 * SPI_HALF_NS + (planted("mgmt_late") ? 20_000 : 0));
    host_write(channels[c].send ? REG_MGMT_TX : REG_MGMT_RX, 32'(1) << channels[c].link);
    landed_ns = access_ps / 1000;
    if (landed_ns < channels[c].earliest_ns || landed_ns > channels[c].latest_ns)
      tb_error("mgmt_window", $sformatf("%s request on link %0d landed at %0d ns, outside its window %0d to %0d ns",
                                 channels[c].send ? "send" : "capture", channels[c].link, landed_ns,
                                 channels[c].earliest_ns, channels[c].latest_ns));
    else tb_info($sformatf("%s request on link %0d at %0d ns, window %0d to %0d ns",
                           channels[c].send ? "MGMT_TX" : "MGMT_RX", channels[c].link, landed_ns,
                           channels[c].earliest_ns, channels[c].latest_ns));
  endtask

  // The status bits and the captured words, in channel order.
  task automatic check_channels();
    logic [31:0] value;
    logic [7:0] sent = '0, captured = '0;
    foreach (channels[c]) if (channels[c].send) sent[channels[c].link] = 1'b1;
                          else captured[channels[c].link] = 1'b1;
    if (planted("mgmt_status")) begin
      sent = sent << 1;
      captured = captured << 1;
    end
    host_read(REG_MGMT_TX, value);
    if (value[7:0] != 0 || value[15:8] != sent)
      tb_error("mgmt_status", $sformatf("MGMT_TX reads %08h, nothing may be pending and links %b must have sent", value, sent));
    host_read(REG_MGMT_RX, value);
    if (value[7:0] != 0 || value[15:8] != captured)
      tb_error("mgmt_status", $sformatf("MGMT_RX reads %08h, nothing may be pending and links %b must have captured", value,
                                 captured));
    foreach (channels[c]) begin
      int wrong = 0;
      if (channels[c].send) continue;
      for (int k = 0; k < CHANNEL_WORDS; k++) begin
        host_read(mgmt_rx_address(channels[c].link, k), value);
        if (value != channels[c].word[k]) begin
          wrong++;
          tb_error("mgmt_capture", $sformatf("link %0d captured word %0d reads %08h, radio word %0d was %08h", channels[c].link,
                                     k, value, channels[c].index[k], channels[c].word[k]));
        end
      end
      host_read(mgmt_rx_address(channels[c].link, CHANNEL_WORDS), value);
      if (value[15:0] != 16'(channels[c].hfn))
        tb_error("mgmt_capture", $sformatf("link %0d capture shows hyperframe %0d, the channel was in hyperframe %0d",
                                   channels[c].link, value[15:0], channels[c].hfn));
      tb_info($sformatf("link %0d captured channel of hyperframe %0d read back, %0d of 32 words wrong", channels[c].link,
                        value[15:0], wrong));
    end
  endtask

  task automatic send_host_frame(int f);
    host_frame_t frame = host_frames[f];
    logic [31:0] value;
    longint landed_ns;
    byte unsigned line[$];
    int polls = 0;
    if (frame.fate != "ignored") begin
      wait_until_ns(frame.time_ns - (longint'(frame.word.size()) + 1) * SPI_FRAME_NS);
      foreach (frame.word[k]) host_write(15'h3000 + 15'(k), frame.word[k]);
      for (int b = 0; b < frame.length; b++) line.push_back(frame_byte(frame, b));
      if (planted("host_byte") && f == 0) line[20] ^= 8'h04;
      bench.host_due[frame.port].push_back(line);
    end
    if (planted("host_length") && frame.fate == "ignored") frame.length = 60;
    wait_until_ns(frame.time_ns - 112 * SPI_HALF_NS);
    if (!planted("host_skip") || f != 0) host_write(REG_HOST_TX, {14'd0, 2'(frame.port), 5'd0, 11'(frame.length)});
    landed_ns = access_ps / 1000;
    if (landed_ns > frame.time_ns + HOST_LATE_NS)
      tb_error("host_late", $sformatf("HOST_TX of frame %0d landed at %0d ns, more than %0d ns after its time %0d ns", f,
                                    landed_ns, HOST_LATE_NS, frame.time_ns));
    do begin
      host_read(REG_HOST_TX, value);
      polls++;
    end while (value[0] && polls < 10);
    if (value[0]) tb_error("host_busy", $sformatf("HOST_TX still busy %0d reads after frame %0d", polls, f));
    tb_info($sformatf("HOST_TX of %0d bytes on port %0d (%s) at %0d ns", frame.length, frame.port, frame.fate, landed_ns));
  endtask

  function automatic int host_due_back();
    int count = 0;
    foreach (host_frames[f]) if (host_frames[f].fate == "host") count++;
    return count;
  endfunction

  // Frames for the host come back in the order they were sent.
  task automatic read_host_frames();
    logic [31:0] value;
    int received = 0;
    foreach (host_frames[f]) begin
      host_frame_t frame = host_frames[f];
      int polls = 0;
      int wrong = 0;
      if (frame.fate != "host") continue;
      do begin
        host_read(REG_HOST_RX, value);
        polls++;
      end while (!value[31] && polls < 20);
      if (!value[31]) begin
        tb_error("host_rx", $sformatf("host frame %0d (port %0d) never came back", f, frame.port));
        continue;
      end
      if (value[10:0] != 11'(frame.length) || value[17:16] != 2'(frame.port)) begin
        tb_error("host_rx", $sformatf("HOST_RX reads %08h, frame %0d of %0d bytes from port %0d was due", value, f,
                                      frame.length, frame.port));
        continue;
      end
      foreach (frame.word[k]) begin
        logic [31:0] mask = '1;
        if (4 * k + 4 > frame.length) mask = (32'(1) << (8 * (frame.length - 4 * k))) - 1;
        host_read(15'h3800 + 15'(k), value);
        if (planted("host_rx_word") && k == 3) value ^= 32'h100;
        if ((value & mask) != (frame.word[k] & mask)) begin
          wrong++;
          tb_error("host_rx", $sformatf("received frame %0d word %0d reads %08h, %08h was sent", f, k, value & mask,
                                        frame.word[k] & mask));
        end
      end
      if (!planted("host_keep") || received < host_due_back() - 1) host_write(REG_HOST_RX, 32'h1);
      received++;
      tb_info($sformatf("HOST_RX frame of %0d bytes from port %0d read back, %0d words wrong", frame.length, frame.port, wrong));
    end
    host_read(REG_HOST_RX, value);
    if (value != 0) tb_error("host_rx_left", $sformatf("HOST_RX reads %08h after %0d frames were read, none may wait", value,
                                                  received));
  endtask

  // PHY MANAGEMENT
  // Each port's PHY (address p on bus p / 2) has register 4 written with a
  // value of its own and read back. A frame must give 64 MDC periods on its
  // own bus and none on the other, and a read of an address without a PHY
  // must set bit 17.
  int mdc_rises[2];
  initial forever @(posedge mdc[0]) mdc_rises[0]++;
  initial forever @(posedge mdc[1]) mdc_rises[1]++;

  localparam logic [15:0] MDIO_PATTERN = 16'h0DE1;

  function automatic logic [15:0] mdio_value(int port);
    return MDIO_PATTERN ^ (16'(port + 1) << 12);
  endfunction

  task automatic mdio_frame(int bus, logic [4:0] address, logic [4:0] register_address, bit read, logic [15:0] data,
                            output logic [31:0] status);
    int polls = 0;
    int rises_before[2] = mdc_rises;
    host_write(REG_MDIO, {data, 4'd0, read, 1'(planted("mdio_bus") ? 1 - bus : bus), address, register_address});
    if (planted("mdio_late_poll")) #(31_000);
    host_read(REG_MDIO, status);
    if (!status[16]) tb_error("mdio_busy", $sformatf("MDIO reads %08h just after the write, the frame must be in progress", status));
    #(30_000);
    do begin
      host_read(REG_MDIO, status);
      polls++;
    end while (status[16] && polls < 10);
    if (status[16]) tb_error("mdio_busy", "MDIO frame still in progress 90 us after its write");
    if (mdc_rises[bus] - rises_before[bus] != 64 || mdc_rises[1 - bus] != rises_before[1 - bus])
      tb_error("mdio_mdc", $sformatf("frame on bus %0d gave %0d and %0d MDC periods on buses 0 and 1", bus,
                                 mdc_rises[0] - rises_before[0], mdc_rises[1] - rises_before[1]));
  endtask

  task automatic run_mdio();
    logic [31:0] status;
    wait_until_ns(mdio_ns);
    for (int p = 0; p < PORTS; p++) begin
      mdio_frame(p / 2, 5'(planted("mdio_address") ? p ^ 1 : p), 5'd4, 1'b0, mdio_value(p), status);
      mdio_frame(p / 2, 5'(p), 5'd4, 1'b1, 16'h0, status);
      if (status[15:0] != mdio_value(p) || status[17])
        tb_error("mdio_data", $sformatf("port %0d PHY register 4 reads back %08h, %04h was written", p, status, mdio_value(p)));
      else tb_info($sformatf("port %0d PHY register 4 written and read back as %04h", p, status[15:0]));
    end
    mdio_frame(1, planted("mdio_absent") ? 5'd3 : 5'd9, 5'd2, 1'b1, 16'h0, status);
    if (!status[17]) tb_error("mdio_absent", $sformatf("read of PHY address 9 reads %08h, no PHY must show in bit 17", status));
    mdio_done = 1;
  endtask

  function automatic void check_mdio_phys();
    int errors[PORTS] = '{g_mdio[0].phy.errors, g_mdio[1].phy.errors, g_mdio[2].phy.errors, g_mdio[3].phy.errors};
    int reads[PORTS] = '{g_mdio[0].phy.reads, g_mdio[1].phy.reads, g_mdio[2].phy.reads, g_mdio[3].phy.reads};
    int writes[PORTS] = '{g_mdio[0].phy.writes, g_mdio[1].phy.writes, g_mdio[2].phy.writes, g_mdio[3].phy.writes};
    logic [15:0] held[PORTS] = '{g_mdio[0].phy.advertisement, g_mdio[1].phy.advertisement,
                                 g_mdio[2].phy.advertisement, g_mdio[3].phy.advertisement};
    for (int p = 0; p < PORTS; p++) begin
      if (errors[p] > 0) tb_error("mdio_phy", $sformatf("PHY %0d saw %0d bad MDIO frames or timings", p, errors[p]));
      if (mdio_ns < 0) continue;
      if (reads[p] != 1 || writes[p] != 1 || held[p] != mdio_value(p))
        tb_error("mdio_phy", $sformatf("PHY %0d took %0d writes and %0d reads and holds %04h, one each and %04h were due", p,
                                   writes[p], reads[p], held[p], mdio_value(p)));
    end
  endfunction

  // END OF RUN
  function automatic void finish_host_work();
    if (host_work && !host_work_done)
      tb_error("host_unfinished", "the host requests and read-back did not finish within the run");
    if (mdio_ns >= 0 && !mdio_done) tb_error("mdio_unfinished", "the MDIO accesses did not finish within the run");
    check_mdio_phys();
    for (int n = 0; n < LINKS; n++) begin
      int due = 0;
      foreach (channels[c]) if (channels[c].send && channels[c].link == n) due += CHANNEL_WORDS;
      if (bench.mgmt_seen[n] != due)
        tb_error("mgmt_count", $sformatf("link %0d: %0d host management words seen at the far end, %0d due", n,
                                   bench.mgmt_seen[n], due));
      else if (due > 0) tb_info($sformatf("link %0d: %0d host management words in place at the far end", n, due));
    end
    for (int p = 0; p < PORTS; p++)
      if (bench.host_due[p].size() > 0)
        tb_error("host_tx_left", $sformatf("port %0d: %0d host frames never left", p, bench.host_due[p].size()));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */
