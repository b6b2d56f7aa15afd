// Merges the port receive streams, routes radio frames to their playouts and hands other frames to the host.
module classifier
  import roe_pkg::*;
#(
  parameter int HOLD_LOG2 = 16            // flow hold, 655.35 us at 100 MHz
) (
  input  logic                   clk,
  input  logic                   rst,

  // PORT RECEIVE STREAMS
  input  logic [PORTS-1:0][63:0] in_data,
  input  logic [PORTS-1:0][7:0]  in_keep,
  input  logic [PORTS-1:0]       in_last,
  input  logic [PORTS-1:0]       in_valid,
  output logic [PORTS-1:0]       in_ready,

  // FLOW TABLE
  input  logic [LINKS-1:0][7:0]  link_flow,
  input  logic [LINKS-1:0]       link_enable,

  // PLAYOUT STREAMS
  output logic [63:0]            playout_data,   // shared by every playout
  output logic [7:0]             playout_keep,
  output logic                   playout_last,
  output logic [LINKS-1:0]       playout_valid,
  input  logic [LINKS-1:0]       playout_down,

  // HOST STREAM
  output logic [63:0]            host_data,
  output logic [7:0]             host_keep,
  output logic                   host_last,
  output logic                   host_valid,
  output logic [1:0]             host_port,      // port the frame came from
  input  logic                   host_space,     // room for a frame of 1,518 bytes

  // EVENTS
  output logic                   ev_not_radio,
  output logic                   ev_unknown_flow,
  output logic [LINKS-1:0]       ev_dest_down,
  output logic                   ev_host_frame,
  output logic                   ev_host_drop
);

  // ROUND ROBIN OF WHOLE FRAMES
  logic [PORTS-1:0] grant;
  logic [PORTS-1:0] pick;
  logic [PORTS-1:0] last_grant;
  logic             busy;
  logic             accept;
  logic [63:0]      sel_data;
  logic [7:0]       sel_keep;
  logic             sel_last;
  logic             sel_valid;
  logic [1:0]       sel_port;
  logic             cut;          // granted port went invalid in the last cycle

  // the first requester after the previous grant wins
  always_comb begin
    pick = '0;
    for (int offset = PORTS; offset >= 1; offset--) begin
      for (int p = 0; p < PORTS; p++) begin
        if (last_grant[p] && in_valid[(p + offset) % PORTS]) pick = PORTS'(1) << ((p + offset) % PORTS);
      end
    end
  end

  always_comb begin
    sel_data  = '0;
    sel_keep  = '0;
    sel_last  = 1'b0;
    sel_valid = 1'b0;
    sel_port  = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (grant[p]) begin
        sel_port  = sel_port | 2'(p);
        sel_data  = sel_data | in_data[p];
        sel_keep  = sel_keep | in_keep[p];
        sel_last  = sel_last | in_last[p];
        sel_valid = sel_valid | in_valid[p];
      end
    end
  end

  assign in_ready = busy ? grant : '0;
  assign accept   = busy && sel_valid;

  // A MAC streams only whole frames, so its valid falls inside a frame
  // only when its port reset empties the FIFO. The grant is then released
  // at once, and the frame in hand is ended at the cut.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      grant      <= '0;
      last_grant <= PORTS'(1);
      busy       <= 1'b0;
      cut        <= 1'b0;
    end else begin
      cut <= busy && !sel_valid;
      if (!busy) begin
        if (|pick) begin
          grant      <= pick;
          last_grant <= pick;
          busy       <= 1'b1;
        end
      end else if (!sel_valid || sel_last) begin
        busy  <= 1'b0;
        grant <= '0;
      end
    end
  end

  // INPUT STAGE
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic [1:0]  beat_port;
  logic [1:0]  beat_index;     // 0, 1, then 2 for every later beat
  logic        beat_type_ok;   // EtherType and version bytes match, for beat 1
  logic [LINKS-1:0] beat_hit;  // flow byte matches link n, for beat 1
  logic [LINKS-1:0] down;      // playout_down, synchronized

  // The field compares are made on the selected beat, before its
  // register, because the flow table and the playouts sit across the die
  // from each other and a compare behind the register left no time for
  // the routing decision.
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_type_ok <= {sel_data[39:32], sel_data[47:40]} == ETHERTYPE && sel_data[55:48] == VERSION_TYPE;
      for (int n = 0; n < LINKS; n++) beat_hit[n] <= link_enable[n] && link_flow[n] == sel_data[63:56];
    end
  end

  // FLOW HOLD
  // A link enabled with a receive flow other than the one it last had
  // while enabled drops every frame for 2**HOLD_LOG2 - 1 cycles, because
  // frames that the flow's previous owner stamped are still on their way.
  // Any such frame that arrives later would be refused as late by every
  // ring, as long as L is below the hold.
  logic [LINKS-1:0][7:0]           owned_flow;   // receive flow last seen enabled
  logic [LINKS-1:0]                owned;
  logic [LINKS-1:0][HOLD_LOG2-1:0] hold_count;
  logic [LINKS-1:0]                holding;
  logic [LINKS-1:0]                hold_start;

  always_comb begin
    for (int n = 0; n < LINKS; n++) hold_start[n] = link_enable[n] && owned[n] && link_flow[n] != owned_flow[n];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      owned_flow <= '0;
      owned      <= '0;
      hold_count <= '0;
      holding    <= '0;
    end else begin
      for (int n = 0; n < LINKS; n++) begin
        if (link_enable[n]) begin
          owned_flow[n] <= link_flow[n];
          owned[n]      <= 1'b1;
        end
        if (hold_start[n]) begin
          hold_count[n] <= '1;
          holding[n]    <= 1'b1;
        end else if (holding[n]) begin
          hold_count[n] <= hold_count[n] - 1'b1;
          holding[n]    <= hold_count[n] != HOLD_LOG2'(1);
        end
      end
    end
  end

  // A ring's reset can begin at any point of the cycle, because the radio
  // side reaches it too, so it is synchronized here and seen two cycles
  // late. The ring's own reset covers those cycles, because a ring in
  // reset ignores its input.
  logic [LINKS-1:0] down_seen;

  for (genvar n = 0; n < LINKS; n++) begin : g_down
    keep_ff #(.RESET_VALUE(1'b1)) down_first  (.clk(clk), .rst(rst), .d(playout_down[n]), .q(down_seen[n]));
    keep_ff #(.RESET_VALUE(1'b1)) down_second (.clk(clk), .rst(rst), .d(down_seen[n]),    .q(down[n]));
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
      beat_keep  <= '0;
      beat_last  <= 1'b0;
      beat_port  <= '0;
      beat_index <= '0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_data <= sel_data;
        beat_keep <= sel_keep;
        beat_last <= sel_last;
        beat_port <= sel_port;
      end
      if (cut)             beat_index <= 2'd0;
      else if (beat_valid) beat_index <= beat_last ? 2'd0 : ((beat_index == 2'd2) ? 2'd2 : beat_index + 2'd1);
    end
  end

  // CLASSIFY ON THE SECOND BEAT
  // Bytes 12 to 15 (EtherType, version, flow) arrive in beat 1, so beat 0 is
  // held back one beat and every later beat follows one beat late. A frame
  // of one beat is decided on that beat and goes to the host.
  logic             radio;
  logic [LINKS-1:0] hit;
  logic [LINKS-1:0] route;
  logic             decide;
  logic             decide_header;
  logic             space_held;
  logic             space_first;   // host_space at the frame's first beat
  logic             to_host;

  assign radio = beat_index == 2'd1 && beat_keep[7] && beat_type_ok;
  assign hit   = beat_hit;

  always_comb begin
    route = '0;
    for (int n = LINKS - 1; n >= 0; n--) begin
      if (hit[n]) route = LINKS'(1) << n;
    end
    if (!radio) route = '0;
  end

  assign decide_header = beat_valid && beat_index == 2'd1;
  assign decide        = decide_header || (beat_valid && beat_index == 2'd0 && beat_last);
  assign space_first   = (beat_index == 2'd0) ? host_space : space_held;
  assign to_host       = !radio && space_first;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                    space_held <= 1'b0;
    else if (beat_valid && beat_index == 2'd0) space_held <= host_space;
  end

  // FRAME ROUTING AND OUTPUT
  logic             held_valid;
  logic [63:0]      held_data;
  logic [7:0]       held_keep;
  logic             held_last;
  logic [1:0]       held_port;
  logic [LINKS-1:0] dest;       // playout of the frame in progress
  logic [LINKS-1:0] send;
  logic             host_dest;  // frame in progress goes to the host
  logic             emit;

  // A frame cut before its routing decision has dest and host_dest clear,
  // so its held beat goes nowhere.
  assign emit = held_valid && (beat_valid || held_last || cut);
  assign send = decide_header ? route & ~down & ~holding : dest & ~down;

  // the host shares the playout data registers
  assign host_data = playout_data;
  assign host_keep = playout_keep;
  assign host_last = playout_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_valid      <= 1'b0;
      held_data       <= '0;
      held_keep       <= '0;
      held_last       <= 1'b0;
      held_port       <= '0;
      dest            <= '0;
      host_dest       <= 1'b0;
      playout_data    <= '0;
      playout_keep    <= '0;
      playout_last    <= 1'b0;
      playout_valid   <= '0;
      host_valid      <= 1'b0;
      host_port       <= '0;
      ev_not_radio    <= 1'b0;
      ev_unknown_flow <= 1'b0;
      ev_dest_down    <= '0;
      ev_host_frame   <= 1'b0;
      ev_host_drop    <= 1'b0;
    end else begin
      ev_not_radio    <= 1'b0;
      ev_unknown_flow <= 1'b0;
      ev_host_frame   <= 1'b0;
      ev_host_drop    <= 1'b0;

      // A frame is counted once, when its playout is down or held at the
      // decision, when it goes down part way, or when it misses the beat on
      // the output.
      ev_dest_down <= (((decide ? route : dest) | playout_valid) & down)
                      | (route & holding & ~down & {LINKS{decide}});

      if (decide) begin
        dest            <= route & ~down & ~holding;
        host_dest       <= to_host;
        ev_not_radio    <= !radio;
        ev_unknown_flow <= radio && route == '0;
        ev_host_frame   <= to_host;
        ev_host_drop    <= !radio && !space_first;
      end else begin
        dest <= dest & ~down;
      end

      playout_valid <= '0;
      host_valid    <= 1'b0;
      if (emit) begin
        playout_data  <= held_data;
        playout_keep  <= held_keep;
        playout_last  <= held_last || cut;
        playout_valid <= send;
        host_valid    <= decide_header ? to_host : host_dest;
        host_port     <= held_port;
        if (held_last || cut) begin
          dest      <= '0;
          host_dest <= 1'b0;
        end
      end

      if (beat_valid) begin
        held_valid <= 1'b1;
        held_data  <= beat_data;
        held_keep  <= beat_keep;
        held_last  <= beat_last;
        held_port  <= beat_port;
      end else if (emit) begin
        held_valid <= 1'b0;
      end
    end
  end

endmodule
