// Time base servo against an off-frequency reference, through PPS loss, PPS return and reference loss.
`timescale 1ns / 1fs
module tb_timebase_servo;

  // SHORTENED SECOND
  // A second is 4 ms here, so the run of about 130 seconds takes minutes.
  // One ppm then moves the phase 4 ns a second. The gains give the loop
  // gains of the reset values, and the slew limit is 2^22 units (98 ns a
  // second).
  localparam int     PERIOD      = 100000;          // clk_ref cycles per second
  localparam int     TOLERANCE   = 10;              // 100 ppm
  localparam int     TIMEOUT     = 110000;          // 1.1 s
  localparam int     QUALIFY     = 4;
  localparam int     SLEW_BITS   = 22;
  localparam longint SECOND_NS   = longint'(PERIOD) * 40;
  localparam real    UNITS_PPM   = 171798.69184;    // term units per ppm, 40 * 2^32 / 10^6
  localparam real    SLEW_NS     = 97.66;           // 2^22 units over one second

  // Loop gains 1/4 and 1/64 per second, in term units per ns for a 4 ms second.
  localparam logic [15:0] GAIN_P = 16'd10737;
  localparam logic [15:0] GAIN_I = 16'd671;

  // Bounds checked below.
  localparam longint LOCK_BOUND_NS  = 120;            // true and reported error once settled
  localparam longint STEP_BOUND_NS  = SLEW_NS + 80;   // true error change per second after a return

  // REFERENCE MODEL
  // clk_radio is made from clk_ref edges as the PLL and aligned dividers
  // would, so every radio edge sits on a reference edge. It runs only
  // where the radio count is checked, to keep the run short. The
  // reference runs 30 ppm fast and moves during holdover.
  real ref_ppm       = 30.0;
  bit  ref_running   = 1'b1;
  bit  radio_running = 1'b1;

  logic clk_ref = 1'b0;
  logic clk_radio = 1'b0;
  logic clk_rgmii_tx = 1'b0;
  logic clk_ctrl = 1'b0;
  logic clk_osc = 1'b0;

  always begin
    #(20.0 / (1.0 + ref_ppm * 1.0e-6));
    if (ref_running) clk_ref = ~clk_ref;
  end

  always @(clk_ref) if (radio_running) begin
    clk_radio = ~clk_radio;
    for (int k = 1; k < 5; k++) begin
      #(4.0 / (1.0 + ref_ppm * 1.0e-6));
      clk_radio = ~clk_radio;
    end
  end

  always @(clk_radio) clk_rgmii_tx <= #2 clk_radio;
  always #10 clk_ctrl = ~clk_ctrl;
  always #51.5 clk_osc = ~clk_osc;

  // PPS MODEL
  // Ideal seconds in simulation time, 100 us wide.
  bit      pps_running = 1'b1;
  logic    pps = 1'b0;
  longint  pps_number = 0;
  realtime pps_first = $test$plusargs("plant_near_start") ? 300_000.0 : 1_600_000.0;

  initial begin
    #(pps_first);
    forever begin
      if (pps_running) pps = 1'b1;
      #100_000 pps = 1'b0;
      #(real'(SECOND_NS) - 100_000.0);
      pps_number++;
    end
  end

  // DESIGN
  logic        rst_ref = 1'b1;
  logic        rst_hub = 1'b1;
  logic        rst_radio = 1'b1;
  logic        rst_ctrl = 1'b1;
  logic        rst_osc = 1'b1;
  logic [63:0] next_pps_time = '0;
  logic        next_pps_arm = 1'b0;
  logic [31:0] steer_fraction = '0;
  logic        steer_load = 1'b0;
  logic        servo_enable = 1'b0;
  logic [15:0] servo_gain_p = GAIN_P;
  logic [15:0] servo_gain_i = GAIN_I;

  /* verilator lint_off UNUSEDSIGNAL */
  logic        marker;
  logic [63:0] time_ns;
  logic        time_load;
  logic [63:0] time_load_value;
  logic        time_valid;
  logic        holdover_radio;
  logic        ev_time_jump;
  logic [20:0] slot_length;
  logic [31:0] servo_phase_error;
  logic [31:0] servo_frequency;
  logic        servo_locked;
  logic [31:0] pps_interval;
  logic [63:0] pps_time;
  logic        ev_pps;
  logic        pps_seen;
  logic        holdover;
  logic        ref_lost;
  logic [23:0] ref_offset_ppm;
  logic        ref_offset_toggle;
  logic        ref_measured;
  logic        ref_out_of_range;
  /* verilator lint_on UNUSEDSIGNAL */

  timebase #(
    .PPS_PERIOD    (PERIOD),
    .PPS_TOLERANCE (TOLERANCE),
    .PPS_TIMEOUT   (TIMEOUT),
    .PPS_QUALIFY   (QUALIFY),
    .GAIN_SHIFT    (0),
    .SLEW_BITS     (SLEW_BITS)
  ) dut (.*);

  // The slot length reaches the links through their time copies.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] copy_time;
  /* verilator lint_on UNUSEDSIGNAL */

  time_replica length_copy (
    .clk_radio, .rst_radio, .load(time_load), .load_time(time_load_value),
    .time_ns(copy_time), .time_low_next(), .slot_length
  );

  host_clock_monitor ref_monitor (.clk_watched(clk_ref), .clk_osc, .rst_osc, .lost(ref_lost));

  // CHECK BOOKKEEPING
  int errors = 0;

  task automatic fail(input string text);
    if (errors < 20) $display("ERROR %.3f ms: %s", $realtime / 1.0e6, text);
    errors++;
    if ($test$plusargs("first_error")) begin
      $display("FAIL tb_timebase_servo: stopped at the first error");
      $finish;
    end
  endtask

  function automatic real term_ppm(input logic [31:0] term);
    return real'($signed(term)) / UNITS_PPM;
  endfunction

  // COUNTER STEPS
  // Once the time is loaded the master count moves 40 ns a reference
  // cycle, or 38 or 42 ns in at most every other cycle. Where it runs the
  // radio count moves 8, 6 or 10 ns a cycle, so no load jumps.
  bit          steps_armed = 1'b0;
  bit          radio_armed = 1'b0;
  logic [63:0] master_previous;
  bit          master_odd_previous = 1'b0;
  int          master_odd_steps = 0;
  logic [63:0] time_previous;
  int          odd_steps = 0;
  realtime     ref_edge_at;

  always @(posedge clk_ref) begin
    ref_edge_at = $realtime;
    if (steps_armed) begin
      if (dut.ref_time - master_previous != 64'd40) begin
        master_odd_steps++;
        if (dut.ref_time - master_previous != 64'd38 && dut.ref_time - master_previous != 64'd42)
          fail($sformatf("master count stepped %0d ns", longint'(dut.ref_time - master_previous)));
        else if (master_odd_previous)
          fail("master count stepped off 40 ns in two cycles in a row");
        master_odd_previous = 1'b1;
      end else begin
        master_odd_previous = 1'b0;
      end
    end
    master_previous = dut.ref_time;
  end

  always @(posedge clk_radio) begin
    if (radio_armed) begin
      if (time_ns - time_previous != 64'd8) begin
        odd_steps++;
        if (time_ns - time_previous != 64'd6 && time_ns - time_previous != 64'd10)
          fail($sformatf("radio count stepped %0d ns", longint'(time_ns - time_previous)));
      end
    end
    time_previous <= time_ns;
  end

  // LOAD BROADCAST
  // The time copies in the links load time_load_value two cycles after
  // time_load, so the master must show that value then.
  logic [1:0]  load_stages = '0;
  logic [63:0] load_value_held;
  int          loads_seen = 0;

  always @(posedge clk_radio) begin
    load_stages <= rst_radio ? 2'b00 : {load_stages[0], time_load};
    if (time_load) load_value_held <= time_load_value;
    if (load_stages[1] && !rst_radio) begin
      loads_seen++;
      if (time_ns != load_value_held)
        fail($sformatf("radio count %0d two cycles after a load of %0d", time_ns, load_value_held));
    end
  end

  // SLOT LENGTH
  // slot_length must be the term in use, rounded half up to 1/32 ns a slot,
  // and may hold the previous term's value only while a change crosses to
  // clk_ref and waits for a load. It changes only where the count loads.
  localparam longint  LENGTH_NOMINAL = 655360;       // 20,480 ns in 1/32 ns
  localparam realtime LENGTH_SETTLE  = 1000.0;       // ns from a term change
  localparam int      WINDOW_CYCLES  = 32 * 2560;    // 32 slots of clk_radio
  localparam int      WINDOWS_MIN    = 100;

  function automatic longint length_of(input logic [31:0] term);
    return LENGTH_NOMINAL + ((longint'($signed(term)) + 64'sd131072) >>> 18);
  endfunction

  logic [31:0] term_in_use = '0;
  logic [31:0] term_before = '0;
  realtime     term_changed_at = 0.0;
  bit          term_changed_armed = 1'b0;

  always @(servo_frequency) begin
    term_before        = term_in_use;
    term_in_use        = servo_frequency;
    term_changed_at    = $realtime;
    term_changed_armed = radio_armed;
  end

  logic [20:0] length_previous;
  logic [3:0]  length_stages = '0;     // the copy takes the length four cycles after time_load
  bit          length_bad = 1'b0;
  bit          length_good;
  int          length_changes = 0;
  realtime     settle_worst = 0.0;

  always @(posedge clk_radio) begin
    if (radio_armed && !rst_radio) begin
      length_good = slot_length == 21'(length_of(servo_frequency)) ||
                    ($realtime - term_changed_at < LENGTH_SETTLE && slot_length == 21'(length_of(term_before)));
      if (!length_good && !length_bad)
        fail($sformatf("slot length %0d where term %0d gives %0d", slot_length, $signed(servo_frequency),
                       length_of(servo_frequency)));
      length_bad = !length_good;
      if (slot_length != length_previous) begin
        length_changes++;
        if (!length_stages[3]) fail("slot length changed away from a time load");
        if (term_changed_armed && $realtime - term_changed_at > settle_worst)
          settle_worst = $realtime - term_changed_at;
      end
    end
    length_previous <= slot_length;
    length_stages   <= rst_radio ? 4'b0000 : {length_stages[2:0], time_load};
  end

  // Over 32 slots of clk_radio the count must advance by slot_length ns,
  // within the one 2 ns step that the steering residue can hold back.
  // A window is judged a few cycles after it closes, so that the jump flag
  // of a load in its last cycle still counts.
  int          window_cycles = -1;     // none open
  logic [63:0] window_start;
  logic [20:0] window_length;
  realtime     window_started_at;
  bit          window_dirty;
  int          judge_wait = 0;
  longint      judge_advance;
  longint      judge_length;
  realtime     judge_started_at;
  bit          judge_dirty;
  int          windows_checked = 0;
  int          windows_skipped = 0;
  longint      advance_worst = 0;
  longint      length_low = LENGTH_NOMINAL;
  longint      length_high = LENGTH_NOMINAL;

  always @(posedge clk_radio) begin
    if (judge_wait > 0) begin
      if (ev_time_jump) judge_dirty = 1'b1;
      judge_wait--;
      if (judge_wait == 0) begin
        if (judge_dirty || term_changed_at > judge_started_at - LENGTH_SETTLE) begin
          windows_skipped++;
        end else begin
          windows_checked++;
          if (judge_advance - judge_length > advance_worst) advance_worst = judge_advance - judge_length;
          if (judge_length - judge_advance > advance_worst) advance_worst = judge_length - judge_advance;
          if (judge_length < length_low)  length_low  = judge_length;
          if (judge_length > length_high) length_high = judge_length;
          if (judge_advance > judge_length + 2 || judge_advance < judge_length - 2)
            fail($sformatf("32 slots advanced the count %0d ns against a slot length of %0d", judge_advance,
                           judge_length));
        end
      end
    end

    if (!radio_armed || rst_radio || !time_valid) begin
      window_cycles = -1;
    end else begin
      if (window_cycles >= 0) begin
        if (ev_time_jump || slot_length != window_length) window_dirty = 1'b1;
        window_cycles++;
      end
      if (window_cycles == WINDOW_CYCLES) begin
        judge_advance    = longint'(time_ns - window_start);
        judge_length     = longint'(window_length);
        judge_started_at = window_started_at;
        judge_dirty      = window_dirty;
        judge_wait       = 4;
      end
      if (window_cycles < 0 || window_cycles == WINDOW_CYCLES) begin
        window_cycles     = 0;
        window_start      = time_ns;
        window_length     = slot_length;
        window_started_at = $realtime;
        window_dirty      = 1'b0;
      end
    end
  end

  // TRUE ERROR AT EACH PPS
  // The master count, carried on from its last edge to the pulse, against
  // the loaded second plus the seconds since, in ns.
  longint loaded_second = -1;
  longint loaded_number;
  longint true_error;
  longint true_error_previous;
  bit     true_valid = 1'b0;

  always @(posedge pps) begin
    if (loaded_second >= 0 && pps_number > loaded_number) begin
      true_error_previous = true_error;
      true_error = longint'(dut.ref_time) + longint'($realtime - ref_edge_at)
                   - (loaded_second + (pps_number - loaded_number) * SECOND_NS);
      true_valid = 1'b1;
    end
  end

  // SEQUENCE HELPERS
  // A second tick 1 us after each PPS, which runs while PPS is missing.
  logic tb_second = 1'b0;
  initial begin
    #(pps_first + 1000.0);
    forever begin
      tb_second = 1'b1;
      #1000 tb_second = 1'b0;
      #(real'(SECOND_NS) - 1000.0);
    end
  end

  task automatic wait_seconds(input int count);
    repeat (count) @(posedge tb_second);
  endtask

  // The first reload after a pause moves the radio count by the pause.
  task automatic radio_on();
    radio_running = 1'b1;
    #2000;
    radio_armed = 1'b1;
  endtask

  task automatic radio_off();
    radio_armed   = 1'b0;
    radio_running = 1'b0;
  endtask

  task automatic ctrl_pulse_arm(input logic [63:0] value);
    @(negedge clk_ctrl);
    next_pps_time = value;
    next_pps_arm  = 1'b1;
    @(negedge clk_ctrl);
    next_pps_arm  = 1'b0;
  endtask

  // Errors and terms of the servo's updates, one per result.
  longint reported_error;
  always @(posedge clk_ctrl) if (ev_pps) reported_error = longint'($signed(servo_phase_error));

  // SEQUENCE
  longint  bound_worst;
  longint  step_worst;
  logic [31:0] term_frozen;
  realtime last_pps_edge;
  realtime holdover_at;
  int      good_edges;

  always @(posedge pps) last_pps_edge = $realtime;

  initial begin
    // RESETS, as the sequencer releases them
    #400;
    @(negedge clk_osc) rst_osc = 1'b0;
    @(negedge clk_ref) rst_ref = 1'b0;
    #2000;
    @(negedge clk_ctrl) rst_ctrl = 1'b0;
    #2000;
    @(negedge clk_ref) rst_hub = 1'b0;
    #1000;
    @(negedge clk_radio) rst_radio = 1'b0;
    wait (time_valid);
    @(negedge clk_ctrl) servo_enable = 1'b1;

    // UNLOADED TIME
    // The count started at zero 1.6 ms before the first pulse, outside the
    // capture range, so the servo must hold its term at zero.
    wait (!holdover);
    wait_seconds(2);
    if ($signed(servo_phase_error) > -1_000_000 && $signed(servo_phase_error) < 1_000_000)
      fail($sformatf("set-up: error %0d ns is inside the capture range", $signed(servo_phase_error)));
    if (servo_frequency != 0 || servo_locked)
      fail($sformatf("servo acted outside the capture range, term %0d, locked %0d", $signed(servo_frequency), servo_locked));

    // TIME LOAD AND ACQUISITION
    @(negedge pps);
    ctrl_pulse_arm(64'd100 * SECOND_NS);
    @(posedge pps);
    loaded_second = 100 * SECOND_NS;
    loaded_number = pps_number;
    #1000;
    steps_armed = 1'b1;
    radio_on();
    wait_seconds(1);
    radio_off();
    wait_seconds(44);

    radio_on();
    bound_worst = 0;
    for (int s = 0; s < 10; s++) begin
      wait_seconds(1);
      #20000;
      if (true_error > bound_worst) bound_worst = true_error;
      if (-true_error > bound_worst) bound_worst = -true_error;
      if (reported_error > LOCK_BOUND_NS || reported_error < -LOCK_BOUND_NS)
        fail($sformatf("reported error %0d ns after 45 s", reported_error));
    end
    radio_off();
    if (bound_worst > LOCK_BOUND_NS) fail($sformatf("true error up to %0d ns after 45 s", bound_worst));
    if (!servo_locked) fail("servo not locked after 55 s");
    if (term_ppm(servo_frequency) > -30.0 + 1.0 || term_ppm(servo_frequency) < -30.0 - 1.0)
      fail($sformatf("term %.3f ppm against a reference 30 ppm fast", term_ppm(servo_frequency)));
    $display("tb_timebase_servo: locked, true error within %0d ns, term %.3f ppm", bound_worst, term_ppm(servo_frequency));

    // PPS LOSS
    // Holdover must come PPS_TIMEOUT reference cycles after the last edge,
    // plus the two synchronizers. The reference moves 20 ppm meanwhile.
    radio_on();
    @(negedge pps);
    pps_running = 1'b0;
    ref_ppm = 50.0;
    wait (holdover);
    holdover_at = $realtime - last_pps_edge;
    if (holdover_at < real'(TIMEOUT) * 40.0 / 1.00005 || holdover_at > (real'(TIMEOUT) + 8.0) * 40.0)
      fail($sformatf("holdover %.0f ns after the last PPS", holdover_at));
    #100;
    if (!holdover_radio) fail("holdover not flagged in clk_radio");
    radio_off();
    #1000;
    term_frozen = servo_frequency;
    if (servo_locked) fail("servo still locked in holdover");
    if (term_frozen != dut.servo.integral[31:0]) fail("holdover term is not the integral alone");
    $display("tb_timebase_servo: holdover %.0f ns after the last PPS, term frozen at %.3f ppm", holdover_at,
             term_ppm(term_frozen));

    // PPS RETURN
    // The term stays frozen until holdover ends at the fifth good interval.
    wait_seconds(12);
    @(negedge tb_second);
    pps_running = 1'b1;
    radio_on();
    good_edges = -1;
    while (holdover) begin
      @(posedge pps or negedge holdover);
      if (pps) good_edges++;
      #30000;
      if (holdover && servo_frequency != term_frozen) fail("term moved before PPS qualified");
    end
    if (good_edges != QUALIFY + 1) fail($sformatf("holdover ended after %0d good intervals", good_edges));

    // Every second after the return the true error may move by the slew
    // limit and the seeded frequency's error, and no more.
    step_worst = 0;
    for (int s = 0; s < 35; s++) begin
      wait_seconds(1);
      #20000;
      if (true_error - true_error_previous > step_worst) step_worst = true_error - true_error_previous;
      if (true_error_previous - true_error > step_worst) step_worst = true_error_previous - true_error;
      if (s == 20) radio_off();
    end
    if (step_worst > STEP_BOUND_NS) fail($sformatf("true error moved %0d ns in one second after the return", step_worst));

    bound_worst = 0;
    for (int s = 0; s < 10; s++) begin
      wait_seconds(1);
      #20000;
      if (true_error > bound_worst) bound_worst = true_error;
      if (-true_error > bound_worst) bound_worst = -true_error;
    end
    if (bound_worst > LOCK_BOUND_NS) fail($sformatf("true error up to %0d ns 35 s after the return", bound_worst));
    if (!servo_locked) fail("servo not locked 45 s after the return");
    $display("tb_timebase_servo: after the return at most %0d ns a second, settled within %0d ns, term %.3f ppm",
             step_worst, bound_worst, term_ppm(servo_frequency));

    // REFERENCE LOSS
    // clk_ctrl runs on here, so the servo's own watchdog must raise
    // holdover, and the clk_osc monitor must flag the loss.
    steps_armed = 1'b0;
    @(negedge pps);
    if (!$test$plusargs("plant_ref_kept")) ref_running = 1'b0;
    #200_000;
    if (!ref_lost) fail("reference loss not flagged in clk_osc");
    wait_seconds(1);
    #(real'(TIMEOUT) * 40.0 - real'(SECOND_NS) + 100_000.0);
    if (!holdover) fail("no holdover 1.1 s after the last result with the reference stopped");
    if (servo_locked) fail("servo locked with the reference stopped");

    // relock resets every domain, ref included
    ref_running = 1'b1;
    rst_ref = 1'b1; rst_hub = 1'b1; rst_radio = 1'b1; rst_ctrl = 1'b1;
    #2000;
    @(negedge clk_ref) rst_ref = 1'b0;
    @(negedge clk_ctrl) rst_ctrl = 1'b0;
    #2000;
    if (!holdover || servo_locked) fail("status after the relock reset");

    if (loads_seen == 0) fail("no time load reached the radio count");
    if (windows_checked < WINDOWS_MIN)
      fail($sformatf("slot length checked against the count in only %0d windows", windows_checked));
    if (length_changes == 0) fail("slot length never changed");
    $display("tb_timebase_servo: slot length %0d to %0d in %0d windows of 32 slots (%0d skipped), count within %0d ns",
             length_low, length_high, windows_checked, windows_skipped, advance_worst);
    $display("tb_timebase_servo: %0d slot length changes, the latest %.0f ns after its term change", length_changes,
             settle_worst);
    $display("tb_timebase_servo: %0d odd master steps, %0d odd radio steps, %0d loads", master_odd_steps,
             odd_steps, loads_seen);
    if (errors == 0) $display("PASS tb_timebase_servo");
    else             $display("FAIL tb_timebase_servo: %0d errors", errors);
    $finish;
  end

  initial begin
    #2.5s;
    $display("FAIL tb_timebase_servo: timeout");
    $finish;
  end

endmodule
