// Clocking, divider phase, mesochronous crossing and time base across resets.
`timescale 1ns / 1ps
module tb_clocking;

  localparam int FULL_RESETS  = 12;
  localparam int RADIO_RESETS = 8;
  localparam int PPS_CYCLES   = 1000;     // shortened second, clk_ref cycles

  // STIMULUS
  logic clk_ref = 1'b0;
  logic pps     = 1'b0;
  real  ref_phase_ns;

  initial begin
    if (!$value$plusargs("ref_phase=%f", ref_phase_ns)) ref_phase_ns = 3.3;
    #(ref_phase_ns);
    forever #20.0 clk_ref = ~clk_ref;
  end

  // PPS rises 5 ns before a clk_ref rising edge, at a fixed phase.
  int ref_count = 0;
  always @(posedge clk_ref) begin
    ref_count <= ref_count + 1;
    if (ref_count % PPS_CYCLES == PPS_CYCLES - 1) begin
      fork
        begin
          #35.0 pps = 1'b1;
          #400.0 pps = 1'b0;
        end
      join_none
    end
  end

  // DESIGN
  logic clk_osc, clk_edge_left, clk_edge_right, clk_radio, clk_lane_right;
  logic clk_rgmii_tx, clk_packet, clk_ctrl;
  logic pll_reset, eclk_stop, divider_reset, align_reset, pll_locked;
  logic [1:0] pll_lock;
  logic aligned_left, aligned_right, align_failed_left, align_failed_right;
  logic lanes_start, rst_ref, rst_ctrl, rst_packet, rst_rgmii_tx, rst_radio;
  logic rst_gearing_left, rst_gearing_right, rst_lanes, rst_osc;
  logic [3:0] rst_rgmii_tx_port, rst_rgmii_rx, rxc_present;
  logic ref_present, locked_osc, aligned_osc, align_failed_osc;
  logic soft_reset_all = 1'b0;
  logic soft_reset_radio = 1'b0;

  clock_tree clocks (
    .clk_ref, .clk_osc, .pll_reset, .eclk_stop, .divider_reset, .align_reset,
    .pll_locked, .pll_lock, .aligned_left, .aligned_right, .align_failed_left,
    .align_failed_right, .clk_edge_left, .clk_edge_right, .clk_radio, .clk_lane_right,
    .clk_rgmii_tx, .clk_packet, .clk_ctrl
  );

  resets #(.LOCK_TIMEOUT(4096)) reset_control (
    .clk_osc, .clk_ref, .pll_reset, .eclk_stop, .divider_reset, .align_reset, .lanes_start,
    .pll_locked, .aligned_left, .aligned_right, .align_failed_left, .align_failed_right,
    .clk_radio, .clk_lane_right, .clk_packet, .clk_ctrl, .clk_rgmii_tx,
    .clk_rgmii_rx ({4{clk_rgmii_tx}}),
    .soft_reset_all, .soft_reset_radio, .soft_reset_packet(1'b0), .soft_reset_rgmii_tx(1'b0),
    .soft_reset_ref(1'b0), .soft_reset_port(4'b0),
    .rst_ref, .rst_ctrl, .rst_packet, .rst_rgmii_tx, .rst_rgmii_tx_port, .rst_rgmii_rx,
    .rst_radio, .rst_gearing_left, .rst_gearing_right, .rst_lanes, .rst_osc,
    .ref_present, .locked_osc, .aligned_osc, .align_failed_osc, .rxc_present
  );

  logic [63:0] time_ns, pps_time, time_load_value, replica_time;
  logic time_load;
  logic time_valid, holdover_radio, ev_time_jump, marker, ev_pps, pps_seen, holdover;
  logic next_pps_arm = 1'b0;

  timebase #(.PPS_PERIOD(PPS_CYCLES), .PPS_TOLERANCE(2), .PPS_TIMEOUT(PPS_CYCLES * 11 / 10)) time_base (
    .clk_ref, .rst_ref, .pps, .marker, .clk_rgmii_tx, .rst_hub(rst_lanes),
    .clk_radio, .rst_radio, .time_ns, .time_load, .time_load_value, .time_valid, .holdover_radio, .ev_time_jump,
    .clk_ctrl, .rst_ctrl, .next_pps_time(64'd1000000000), .next_pps_arm,
    .steer_fraction(32'd0), .steer_load(1'b0), .servo_enable(1'b0), .servo_gain_p(16'd0), .servo_gain_i(16'd0),
    .servo_phase_error(), .servo_frequency(), .servo_locked(), .pps_interval(),
    .pps_time, .ev_pps, .pps_seen, .holdover,
    .clk_osc, .rst_osc, .ref_offset_ppm(), .ref_offset_toggle(), .ref_measured(), .ref_out_of_range()
  );

  // A link's copy of the count must equal the master from the first load.
  logic [7:0] replica_low_next;

  time_replica #(.RESET_VALUE(64'd6)) replica (
    .clk_radio, .rst_radio, .load(time_load), .load_time(time_load_value), .time_ns(replica_time),
    .time_low_next(replica_low_next), .slot_length()
  );

  // Unsteered loads leave bits 2:0 at zero, so a second copy is loaded
  // with every time plus 5 ns and must stay exactly 5 ns ahead.
  logic [63:0] offset_time;

  time_replica #(.RESET_VALUE(64'd3)) offset_replica (
    .clk_radio, .rst_radio, .load(time_load), .load_time(time_load_value + 64'd5), .time_ns(offset_time),
    .time_low_next(), .slot_length()
  );

  int replica_errors = 0;
  always @(posedge clk_radio) begin
    if (time_valid && !rst_radio && replica_time != time_ns) replica_errors++;
    if (time_valid && !rst_radio && offset_time != time_ns + 64'd5) replica_errors++;
  end

  // Its next low byte, registered as link_tx registers it, must equal the
  // low byte in every cycle but one that a reset assertion cut short.
  logic [7:0] low_taken;
  bit         low_taken_valid = 1'b0;
  bit         rst_radio_taken = 1'b0;
  int         next_errors = 0;
  int         next_checks = 0;

  always @(posedge clk_radio) begin
    if (low_taken_valid && !(rst_radio && !rst_radio_taken)) begin
      next_checks++;
      if (low_taken != replica_time[7:0]) begin
        if (next_errors < 10)
          $display("tb_clocking: next low byte %0d taken, copy reads %0d at %0t", low_taken, replica_time[7:0], $realtime);
        next_errors++;
      end
    end
    low_taken       <= replica_low_next;
    low_taken_valid <= 1'b1;
    rst_radio_taken <= rst_radio;
  end

  // Every lane is looped back through 0.7 ns of board delay.
  logic [7:0]      lane_tx, lane_rx;
  logic [7:0][3:0] rx_bits, tx_bits;
  logic [7:0]      delay_limit;
  logic            lanes_running;

  assign #0.7 lane_rx = lane_tx;

  lane_io lanes (
    .clk_edge_left, .clk_edge_right, .clk_radio, .clk_lane_right, .clk_rgmii_tx,
    .rst_gearing_left, .rst_gearing_right, .rst_lanes, .lanes_start, .lanes_running,
    .lane_rx, .lane_tx, .rx_bits, .tx_bits,
    .delay_load_n(8'hff), .delay_move(8'h00), .delay_direction(8'h00), .delay_limit
  );

  // LANE PATTERN
  // Each lane sends a one-UI pulse in the nibble whose time_ns is a
  // multiple of 800; the receive side reports the time of its return.
  logic [7:0][63:0] lane_delay;

  for (genvar n = 0; n < 8; n++) begin : g_pattern
    always @(posedge clk_radio) begin
      tx_bits[n] <= (time_valid && time_ns % 800 == 0) ? 4'b0001 << (n % 4) : 4'b0000;
      for (int b = 0; b < 4; b++) begin
        if (time_valid && rx_bits[n][b]) lane_delay[n] <= (time_ns % 800) * 1000 + b * 2000 - (n % 4) * 2000;
      end
    end
  end

  // MEASUREMENT
  realtime last_ref_edge;
  always @(posedge clk_ref) last_ref_edge = $realtime;

  task automatic measure(output longint left_phase, output longint right_phase,
                         output longint offset, output logic [7:0][63:0] delays);
    realtime edge_time;
    @(posedge clk_radio);
    edge_time  = $realtime;
    left_phase = longint'((edge_time - last_ref_edge) * 1000.0) % 8000;
    offset     = longint'(time_ns) * 1000 - longint'(edge_time * 1000.0);
    @(posedge clk_lane_right);
    right_phase = longint'(($realtime - last_ref_edge) * 1000.0) % 8000;
    repeat (300) @(posedge clk_radio);
    delays = lane_delay;
  endtask

  // SEQUENCE
  longint first_left, first_right, first_offset;
  longint left, right, offset;
  logic [7:0][63:0] first_delays, delays;
  int     errors = 0;
  int     slipped_left = 0;
  int     slipped_right = 0;
  int     runs = 0;
  int     jumps = 0;

  task automatic wait_running();
    wait (!rst_radio && time_valid && lanes_running);
    repeat (400) @(posedge clk_radio);
  endtask

  task automatic check_run(input string what);
    measure(left, right, offset, delays);
    runs++;
    if (runs == 1) begin
      first_left = left; first_right = right; first_offset = offset; first_delays = delays;
      $display("tb_clocking: reference left %0d ps, right %0d ps, time offset %0d ps", left, right, offset);
      for (int n = 0; n < 8; n++) $display("tb_clocking: lane %0d delay %0d ps", n, delays[n]);
    end else begin
      if (left != first_left || right != first_right || left != right || offset != first_offset || delays != first_delays) begin
        errors++;
        $display("tb_clocking: FAIL after %s: left %0d ps, right %0d ps, offset %0d ps", what, left, right, offset);
        for (int n = 0; n < 8; n++) if (delays[n] != first_delays[n])
          $display("tb_clocking: FAIL lane %0d delay %0d ps, first %0d ps", n, delays[n], first_delays[n]);
      end
    end
  endtask

  always @(posedge clocks.align_left.slip)  slipped_left++;
  always @(posedge clocks.align_right.slip) slipped_right++;

  initial begin
    // Time is set at the first PPS, then every check runs on the loaded count.
    wait (rst_ctrl);
    wait (!rst_ctrl);
    repeat (10) @(negedge clk_ctrl);
    next_pps_arm = 1'b1;
    @(negedge clk_ctrl);
    next_pps_arm = 1'b0;
    wait (pps_seen);
    wait_running();
    check_run("start");

    for (int i = 0; i < FULL_RESETS; i++) begin
      @(posedge clk_ctrl);
      soft_reset_all = 1'b1;
      wait (rst_radio);
      soft_reset_all = 1'b0;
      wait_running();
      check_run($sformatf("full reset %0d", i));
    end

    for (int i = 0; i < RADIO_RESETS; i++) begin
      repeat (i * 7 + 3) @(posedge clk_radio);
      soft_reset_radio = 1'b1;
      repeat (20) @(posedge clk_radio);
      soft_reset_radio = 1'b0;
      wait_running();
      check_run($sformatf("radio reset %0d", i));
    end

    if (slipped_left == 0 || slipped_right == 0 || slipped_left == FULL_RESETS + 1) begin
      errors++;
      $display("tb_clocking: FAIL both start edges not exercised (slips %0d left, %0d right)", slipped_left, slipped_right);
    end
    if (time_base.pps_time == 0 || holdover) begin
      errors++;
      $display("tb_clocking: FAIL PPS not taken (pps_time %0d, holdover %0d)", pps_time, holdover);
    end
    if (replica_errors != 0) begin
      errors++;
      $display("tb_clocking: FAIL time copy differed from the master in %0d cycles", replica_errors);
    end
    if (next_errors != 0 || next_checks == 0) begin
      errors++;
      $display("tb_clocking: FAIL next low byte of the copy wrong in %0d of %0d cycles", next_errors, next_checks);
    end
    if (jumps != 1) begin
      errors++;
      $display("tb_clocking: FAIL %0d time jumps flagged, expected the one at the PPS load", jumps);
    end
    $display("tb_clocking: %0d runs, %0d left slips, %0d right slips", runs, slipped_left, slipped_right);
    if (errors == 0) $display("PASS tb_clocking");
    else             $display("FAIL tb_clocking: %0d errors", errors);
    $finish;
  end

  // The count jumps once, when the first PPS loads the time.

  always @(posedge clk_radio) begin
    if (ev_time_jump && !rst_radio) jumps++;
    if (ev_time_jump && !rst_radio && jumps > 1) begin
      errors++;
      $display("tb_clocking: FAIL time jump at %0t, count %0d, rst_lanes %0d", $realtime, time_ns, rst_lanes);
    end
  end

  initial begin
    #5ms;
    $display("FAIL tb_clocking: timeout");
    $finish;
  end

`ifdef TRACE
  always @(posedge clk_radio) if ($realtime > 65300 && $realtime < 65600)
    $display("%0t time %0d reload %0d mr %0d mrp %0d hub %0d snap %0d marker %0d pps %0d", $realtime, time_ns, time_base.reload, time_base.marker_radio, time_base.marker_radio_previous, time_base.marker_hub, time_base.snapshot, marker, time_base.pps_edge);
`endif
endmodule
