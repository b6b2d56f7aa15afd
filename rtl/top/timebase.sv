// Time of day in clk_ref, its copy in clk_radio, the 80 ns phase marker, PPS and reference monitors and servo.
module timebase
  import roe_pkg::*;
#(
  parameter int          PPS_CAPTURE_NS   = 80,        // PPS pin edge to its load in clk_ref
  parameter int          RELOAD_NS        = 40,        // marker edge to the radio load
  parameter int          PPS_PERIOD       = 25000000,  // clk_ref cycles per second
  parameter int          PPS_TOLERANCE    = 2500,      // 100 ppm either way
  parameter int          PPS_TIMEOUT      = 27500000,  // 1.1 s without PPS
  parameter int          PPS_QUALIFY      = 4,         // good seconds to leave holdover
  parameter bit          REF_CAPTURE_FALL = 1'b1,      // clk_rgmii_tx edge taking the marker
  parameter int          GAIN_SHIFT       = 8,         // fraction bits of the servo gains
  parameter int          FREQUENCY_BITS   = 24,        // servo term within 2^24 units
  parameter int          SLEW_BITS        = 17,        // proportional part within 2^17 units
  parameter int          CAPTURE_BITS     = 20,        // servo acts on errors within 2^20 ns
  parameter int          LOCK_BITS        = 8,         // locked within 2^8 ns
  parameter int          REF_GATE_CYCLES  = 387500,    // clk_osc cycles, 10^6 nominal reference cycles
  parameter int          REF_RANGE_PPM    = 200000     // outside the OSCG spread
) (
  // REFERENCE DOMAIN
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        pps,
  output logic        marker,           // 80 ns phase, low in the first 40 ns after PPS

  // PHASE HUB
  input  logic        clk_rgmii_tx,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_hub,          // asynchronous, released once the dividers are aligned
  /* verilator lint_on SYNCASYNCNET */

  // RADIO DOMAIN
  input  logic        clk_radio,
  input  logic        rst_radio,
  output logic [63:0] time_ns,
  output logic        time_load,        // time_load_value is taken two cycles later
  output logic [63:0] time_load_value,  // and the slot length two cycles after that
  output logic        time_valid,
  output logic        holdover_radio,
  output logic        ev_time_jump,

  // CONTROL DOMAIN
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic [63:0] next_pps_time,    // quasi-static, taken on next_pps_arm
  input  logic        next_pps_arm,
  input  logic [31:0] steer_fraction,   // signed, 2^-32 UI per 80 ns, taken on steer_load
  input  logic        steer_load,
  input  logic        servo_enable,
  input  logic [15:0] servo_gain_p,
  input  logic [15:0] servo_gain_i,
  output logic [31:0] servo_phase_error, // signed ns at the last PPS
  output logic [31:0] servo_frequency,   // steering term in use
  output logic        servo_locked,
  output logic [31:0] pps_interval,      // clk_ref cycles of the last interval
  output logic [63:0] pps_time,          // reference time at the last PPS
  output logic        ev_pps,
  output logic        pps_seen,
  output logic        holdover,

  // OSCILLATOR DOMAIN
  input  logic        clk_osc,
  input  logic        rst_osc,          // power-on only
  output logic [23:0] ref_offset_ppm,   // signed, against the nominal clk_osc, held for a gate
  output logic        ref_offset_toggle,
  output logic        ref_measured,
  output logic        ref_out_of_range
);

  // PPS CAPTURE
  // PPS is assumed to come at a fixed phase to the 25 MHz reference, so
  // the two synchronizer stages give the same delay every second.
  logic pps_sync;
  logic pps_previous;
  logic pps_edge;

  sync_bit pps_synchronizer (.clk(clk_ref), .rst(rst_ref), .d(pps), .q(pps_sync));

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) pps_previous <= 1'b0;
    else         pps_previous <= pps_sync;
  end

  assign pps_edge = pps_sync & ~pps_previous;

  // CONTROL INPUTS
  // The PPS time is written before its strobe and stays put afterwards,
  // so it is taken whole when the strobe arrives. The steering term comes
  // from the servo, which holds the manual term while it is disabled.
  logic        arm_ref;
  logic        armed;
  logic [63:0] pps_load_time;
  logic [31:0] term;
  logic        term_send;
  logic        term_taken;
  logic [31:0] term_ref;
  logic        term_update;
  logic [31:0] fraction;
  logic        arm_take;
  logic        hub_seen;
  logic        hub_down;         // rst_hub in clk_ref
  logic        hub_clear;
  logic        rst_control_ref;

  // The ref domain runs long before clk_ctrl starts, and until that clock
  // has run through rst_ctrl the control side holds its power-up state. The
  // receiving ends are therefore held in reset while the lanes are down,
  // which covers every stop of clk_ctrl, so that a stray request cannot
  // load a random PPS time or steering fraction. A write in that window is
  // dropped, as in a ref reset.
  // rst_hub reaches the receiving ends through a synchronizer and one more
  // flop, because armed, the PPS time and the fraction run on through it.
  // Both loads are ignored while hub_down is high. The arm strobe takes
  // one more flop, so that a request which a stopping clk_ctrl raises as
  // rst_hub rises meets hub_down even when that synchronizer is a cycle
  // late. A steering word arrives two cycles after a strobe would, so it
  // needs no such flop.
  keep_ff #(.RESET_VALUE(1'b1)) hub_first  (.clk(clk_ref), .rst(rst_ref), .d(rst_hub),  .q(hub_seen));
  keep_ff #(.RESET_VALUE(1'b1)) hub_second (.clk(clk_ref), .rst(rst_ref), .d(hub_seen), .q(hub_down));
  keep_ff #(.RESET_VALUE(1'b1)) hub_third  (.clk(clk_ref), .rst(rst_ref), .d(hub_down), .q(hub_clear));

  reset_sync control_reset (.clk(clk_ref), .rst_in(rst_ref | hub_clear), .rst_out(rst_control_ref));

  strobe_cross arm_transfer (
    .clk_src (clk_ctrl), .rst_src (rst_ctrl),        .strobe_src (next_pps_arm),
    .clk_dst (clk_ref),  .rst_dst (rst_control_ref), .strobe_dst (arm_ref)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  host_handshake #(.WIDTH(32)) steer_transfer (
    .clk_src    (clk_ctrl),
    .rst_src    (rst_ctrl),
    .send       (term_send),
    .data_src   (term),
    .taken      (term_taken),
    .delivered  (),
    .clk_dst    (clk_ref),
    .rst_dst    (rst_control_ref),
    .data_dst   (term_ref),
    .valid_dst  (),
    .update_dst (term_update)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      arm_take      <= 1'b0;
      armed         <= 1'b0;
      pps_load_time <= '0;
      fraction      <= '0;
    end else begin
      arm_take <= arm_ref;
      if (arm_take && !hub_down) begin
        armed         <= 1'b1;
        pps_load_time <= next_pps_time + 64'(PPS_CAPTURE_NS);
      end else if (pps_edge) begin
        armed <= 1'b0;
      end
      if (term_update && !hub_down) fraction <= term_ref;
    end
  end

  // REFERENCE TIME AND MARKER
  // The count advances 40 ns per cycle. Steering acts only on the edge
  // that starts a marker period, by one UI either way, so the radio copy
  // sees at most one 6 or 10 ns step per 80 ns.
  logic [63:0] ref_time;
  logic [63:0] ref_time_next;
  logic [31:0] phase_accumulator;
  logic [32:0] phase_sum;
  logic        marker_next;
  logic        step_up;
  logic        step_down;
  logic [63:0] snapshot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] fraction_rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LENGTH_BITS-1:0] length_ref; // slot length at the steering, beside the snapshot

  // The fraction is in 2**-32 UI per 80 ns, so one slot moves by
  // fraction / 2**LENGTH_SHIFT in units of the slot length.
  localparam int LENGTH_SHIFT = 18;

  if (longint'(PACKET_NS) * (longint'(1) << LENGTH_FRACTION) * UI_NS * (longint'(1) << LENGTH_SHIFT)
      != 80 * (longint'(1) << 32)) begin : length_shift_check
    $error("slot length shift does not match the steering unit");
  end

  assign fraction_rounded = {fraction[31], fraction} + 33'(longint'(1) << (LENGTH_SHIFT - 1));

  assign marker_next = pps_edge ? 1'b0 : ~marker;
  assign phase_sum   = {phase_accumulator[31], phase_accumulator} + {fraction[31], fraction};
  assign step_up     = !marker_next && !phase_sum[32] &&  phase_sum[31];
  assign step_down   = !marker_next &&  phase_sum[32] && !phase_sum[31];

  always_comb begin
    if (pps_edge && armed) ref_time_next = pps_load_time;
    else if (step_up)      ref_time_next = ref_time + 64'd42;
    else if (step_down)    ref_time_next = ref_time + 64'd38;
    else                   ref_time_next = ref_time + 64'd40;
  end

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      ref_time          <= '0;
      phase_accumulator <= '0;
      marker            <= 1'b1;
      snapshot          <= '0;
      length_ref        <= NOMINAL_LENGTH;
    end else begin
      ref_time <= ref_time_next;
      marker   <= marker_next;
      if (!marker_next) begin
        phase_accumulator <= phase_sum[31:0];
        snapshot          <= ref_time_next;
        length_ref        <= NOMINAL_LENGTH + LENGTH_BITS'($signed(fraction_rounded[32:LENGTH_SHIFT]));
      end
    end
  end

  // PPS MONITOR
  // since_pps counts from one, so at a pulse it holds the interval.
  localparam int INTERVAL_BITS = $clog2(PPS_TIMEOUT + 2);

  logic [INTERVAL_BITS-1:0] since_pps;
  logic [INTERVAL_BITS-1:0] interval;
  logic                     interval_good;
  logic                     last_good;
  logic [2:0]               good_seconds;
  logic                     pps_seen_ref;
  logic                     holdover_ref;
  logic [63:0]              pps_capture;

  assign interval_good = since_pps >= INTERVAL_BITS'(PPS_PERIOD - PPS_TOLERANCE) &&
                         since_pps <= INTERVAL_BITS'(PPS_PERIOD + PPS_TOLERANCE);

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      since_pps    <= INTERVAL_BITS'(1);
      interval     <= '0;
      last_good    <= 1'b0;
      good_seconds <= '0;
      pps_seen_ref <= 1'b0;
      holdover_ref <= 1'b1;
      pps_capture  <= '0;
    end else begin
      if (pps_edge) begin
        since_pps    <= INTERVAL_BITS'(1);
        interval     <= since_pps;
        last_good    <= interval_good;
        pps_seen_ref <= 1'b1;
        pps_capture  <= ref_time_next;
        if (interval_good) begin
          if (good_seconds != 3'(PPS_QUALIFY)) good_seconds <= good_seconds + 1'b1;
          else                                 holdover_ref <= 1'b0;
        end else begin
          good_seconds <= '0;
        end
      end else if (since_pps == INTERVAL_BITS'(PPS_TIMEOUT + 1)) begin
        pps_seen_ref <= 1'b0;
        holdover_ref <= 1'b1;
        good_seconds <= '0;
      end else begin
        since_pps <= since_pps + 1'b1;
      end
    end
  end

  // PHASE DETECTOR
  // The time at the pulse is divided by the second, one quotient bit per
  // cycle from the top, and the remainder less the capture delay is folded
  // to the nearest second. The result is ready 66 cycles after the pulse
  // and stays put until the next pulse has been measured.
  localparam longint SECOND_NS      = longint'(PPS_PERIOD) * 40;
  localparam int     REMAINDER_BITS = $clog2(SECOND_NS);

  logic [5:0]                divide_bit;
  logic                      dividing;
  logic                      divided;
  logic [REMAINDER_BITS-1:0] remainder;
  logic [REMAINDER_BITS+1:0] difference;
  logic                      fold;
  logic                      result_ref;
  logic [31:0]               phase_error_ref;
  logic [INTERVAL_BITS-1:0]  interval_result;
  logic                      usable_ref;
  logic [63:0]               pps_time_ref;

  assign difference = {1'b0, remainder, pps_capture[divide_bit]} - (REMAINDER_BITS + 2)'(SECOND_NS);
  assign fold       = remainder >= REMAINDER_BITS'(SECOND_NS / 2 + PPS_CAPTURE_NS);

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      divide_bit      <= '0;
      dividing        <= 1'b0;
      divided         <= 1'b0;
      remainder       <= '0;
      result_ref      <= 1'b0;
    end else begin
      divided    <= 1'b0;
      result_ref <= divided;
      if (pps_edge) begin
        divide_bit <= 6'd63;
        dividing   <= 1'b1;
        remainder  <= '0;
      end else if (dividing) begin
        if (difference[REMAINDER_BITS+1]) remainder <= {remainder[REMAINDER_BITS-2:0], pps_capture[divide_bit]};
        else                              remainder <= difference[REMAINDER_BITS-1:0];
        divide_bit <= divide_bit - 1'b1;
        if (divide_bit == '0) begin
          dividing <= 1'b0;
          divided  <= 1'b1;
        end
      end
    end
  end

  // The results have no reset, so a ref reset while one crosses leaves it
  // whole. A load cut by that reset is never sent, because the reset clears
  // result_ref with it.
  always_ff @(posedge clk_ref) begin
    if (divided) begin
      pps_time_ref    <= pps_capture;
      phase_error_ref <= 32'(remainder) - (fold ? 32'(SECOND_NS + PPS_CAPTURE_NS) : 32'(PPS_CAPTURE_NS));
      interval_result <= interval;
      usable_ref      <= last_good && !holdover_ref;
    end
  end

  // CONTROL OUTPUTS
  // The results stay put until 66 cycles after the next pulse.
  logic pps_ctrl;
  logic usable;
  logic holdover_ctrl;
  logic result_lost;

  strobe_cross pps_transfer (
    .clk_src (clk_ref),  .rst_src (rst_ref),  .strobe_src (result_ref),
    .clk_dst (clk_ctrl), .rst_dst (rst_ctrl), .strobe_dst (pps_ctrl)
  );

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      pps_time          <= '0;
      servo_phase_error <= '0;
      pps_interval      <= '0;
      usable            <= 1'b0;
      ev_pps            <= 1'b0;
    end else begin
      ev_pps <= pps_ctrl;
      if (pps_ctrl) begin
        pps_time          <= pps_time_ref;
        servo_phase_error <= phase_error_ref;
        pps_interval      <= 32'(interval_result);
        usable            <= usable_ref;
      end
    end
  end

  sync_bit #(.WIDTH(2)) status_ctrl (
    .clk (clk_ctrl), .rst (rst_ctrl),
    .d   ({pps_seen_ref, holdover_ref}),
    .q   ({pps_seen, holdover_ctrl})
  );

  assign holdover = holdover_ctrl | result_lost;

  // SERVO
  time_servo #(
    .PPS_PERIOD     (PPS_PERIOD),
    .PPS_TIMEOUT    (PPS_TIMEOUT),
    .GAIN_SHIFT     (GAIN_SHIFT),
    .FREQUENCY_BITS (FREQUENCY_BITS),
    .SLEW_BITS      (SLEW_BITS),
    .CAPTURE_BITS   (CAPTURE_BITS),
    .LOCK_BITS      (LOCK_BITS)
  ) servo (
    .clk_ctrl       (clk_ctrl),
    .rst_ctrl       (rst_ctrl),
    .result         (ev_pps),
    .phase_error    (servo_phase_error),
    .interval       (pps_interval),
    .usable         (usable),
    .holdover       (holdover_ctrl),
    .enable         (servo_enable),
    .gain_p         (servo_gain_p),
    .gain_i         (servo_gain_i),
    .steer_fraction (steer_fraction),
    .steer_load     (steer_load),
    .term           (term),
    .term_send      (term_send),
    .term_taken     (term_taken),
    .locked         (servo_locked),
    .result_lost    (result_lost)
  );

  assign servo_frequency = term;

  // MARKER INTO clk_radio
  // clk_ref to clk_rgmii_tx is taken on the clk_rgmii_tx edge farther
  // from the clk_ref edge, chosen by REF_CAPTURE_FALL for the routed
  // clock delays. clk_rgmii_tx edges are 2 ns after the clk_radio edges
  // once the dividers are aligned, so clk_radio takes the marker about
  // 6 ns after it moves. Each stage thus lands on the same edge after
  // every reset.
  logic marker_hub_first;
  logic marker_hub;

  if (REF_CAPTURE_FALL) begin : g_fall
    always_ff @(negedge clk_rgmii_tx or posedge rst_hub) begin
      if (rst_hub) marker_hub_first <= 1'b0;
      else         marker_hub_first <= marker;
    end
  end else begin : g_rise
    always_ff @(posedge clk_rgmii_tx or posedge rst_hub) begin
      if (rst_hub) marker_hub_first <= 1'b0;
      else         marker_hub_first <= marker;
    end
  end

  always_ff @(posedge clk_rgmii_tx or posedge rst_hub) begin
    if (rst_hub) marker_hub <= 1'b0;
    else         marker_hub <= marker_hub_first;
  end

  // RADIO COUNTER
  // Every marker period starts with a load of the snapshot, which was
  // taken on that marker edge and holds for 80 ns, far longer than the
  // three cycles it takes the marker to get here. reload_next follows the
  // snapshot every cycle and may be wrong in the cycle after the snapshot
  // moves, but it is used only at the load, which comes later. In between
  // the count advances 8 ns a cycle. The marker flops reset low, so the
  // first load after a reset waits for a whole high half and then its
  // falling edge. A load that moves the count by other than a normal or a
  // steered step is flagged a cycle later.
  logic        marker_radio_first;
  logic        marker_radio;
  logic        marker_radio_previous;
  logic        reload;
  logic        reload_late;
  logic [63:0] reload_next;
  logic [63:0] reload_step;
  logic        check_step;
  logic        holdover_sync;

  always_ff @(posedge clk_radio or posedge rst_radio) begin
    if (rst_radio) begin
      marker_radio_first    <= 1'b0;
      marker_radio          <= 1'b0;
      marker_radio_previous <= 1'b0;
    end else begin
      marker_radio_first    <= marker_hub;
      marker_radio          <= marker_radio_first;
      marker_radio_previous <= marker_radio;
    end
  end

  assign reload          = marker_radio_previous & ~marker_radio;
  assign time_load       = reload;
  assign time_load_value = reload_next;

  // The copies in the links take the load one cycle late (see
  // time_replica), so the master does the same and loads the time one
  // 8 ns step ahead, which is also the value it sends them. The snapshot
  // is stable for the whole marker period, so reload_next still holds the
  // loaded time then.
  // The slot length is sent on the same wires in the cycle after that,
  // because a bus of its own to every link added to the congestion around
  // the time base. It crosses from clk_ref like the snapshot.
  always_ff @(posedge clk_radio or posedge rst_radio) begin
    if (rst_radio) begin
      reload_late  <= 1'b0;
      reload_next  <= '0;
      reload_step  <= '0;
      check_step   <= 1'b0;
      time_ns      <= '0;
      time_valid   <= 1'b0;
      ev_time_jump <= 1'b0;
    end else begin
      reload_late  <= reload;
      reload_next  <= reload_late ? 64'(length_ref) : snapshot + 64'(RELOAD_NS + 8);
      check_step   <= reload_late && time_valid;
      ev_time_jump <= check_step && reload_step != 64'd8 && reload_step != 64'd6 && reload_step != 64'd10;
      if (reload_late) begin
        time_ns     <= reload_next;
        time_valid  <= 1'b1;
        reload_step <= reload_next - time_ns;
      end else begin
        time_ns <= time_ns + 64'd8;
      end
    end
  end

  // REFERENCE FREQUENCY
  reference_monitor #(
    .GATE_CYCLES (REF_GATE_CYCLES),
    .RANGE_PPM   (REF_RANGE_PPM)
  ) reference (
    .clk_ref       (clk_ref),
    .clk_osc       (clk_osc),
    .rst_osc       (rst_osc),
    .offset_ppm    (ref_offset_ppm),
    .offset_toggle (ref_offset_toggle),
    .measured      (ref_measured),
    .out_of_range  (ref_out_of_range)
  );

  sync_bit holdover_radio_sync (.clk(clk_radio), .rst(rst_radio), .d(holdover_ref), .q(holdover_sync));

  assign holdover_radio = holdover_sync;

endmodule
