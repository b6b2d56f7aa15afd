// Time base through power-up with the control domain not yet reset, then real PPS and steering writes.
module tb_timebase_start;

  // CLOCKS
  // clk_radio and clk_rgmii_tx run at 125 MHz, clk_rgmii_tx 2 ns behind, as
  // after the divider search. clk_ctrl is stopped until the PLL would lock.
  logic clk_ref = 1'b0;
  logic clk_radio = 1'b0;
  logic clk_rgmii_tx = 1'b0;
  logic clk_ctrl = 1'b0;
  bit   ctrl_running = 1'b0;

  always #20 clk_ref = ~clk_ref;
  logic clk_osc = 1'b0;
  always #51.6 clk_osc = ~clk_osc;
  always #4 clk_radio = ~clk_radio;
  always @(clk_radio) clk_rgmii_tx <= #2 clk_radio;
  always #10 if (ctrl_running) clk_ctrl = ~clk_ctrl;

  // DESIGN
  logic        rst_ref = 1'b1;
  logic        rst_osc = 1'b0;
  logic        rst_hub = 1'b1;
  logic        rst_radio = 1'b1;
  logic        rst_ctrl = 1'b0;       // not yet taken, its clock has not run
  logic        pps = 1'b0;
  logic [63:0] next_pps_time = 64'h1234_5678_9ABC_DEF0;   // power-up contents
  logic        next_pps_arm = 1'b0;
  logic [31:0] steer_fraction = 32'h4000_0000;            // power-up contents
  logic        steer_load = 1'b0;
  logic        servo_enable = 1'b0;
  logic [15:0] servo_gain_p = '0;
  logic [15:0] servo_gain_i = '0;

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
  logic [23:0] ref_offset_ppm;
  logic        ref_offset_toggle;
  logic        ref_measured;
  logic        ref_out_of_range;
  /* verilator lint_on UNUSEDSIGNAL */

  timebase dut (.*);

  // The slot length reaches the links through their time copies.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] copy_time;
  /* verilator lint_on UNUSEDSIGNAL */

  time_replica length_copy (
    .clk_radio, .rst_radio, .load(time_load), .load_time(time_load_value),
    .time_ns(copy_time), .time_low_next(), .slot_length
  );

  // CHECKS
  // Without a write every radio cycle must advance the count by exactly
  // 8 ns. Steps of 6 and 10 ns are counted for the steering phase.
  int          errors = 0;
  int          phase = 0;              // 1 no writes, 2 steering written
  int          steps_off = 0;
  logic [63:0] time_previous;
  bit          previous_valid = 1'b0;

  always @(posedge clk_radio) begin
    if (time_valid && previous_valid && phase != 0) begin
      if (time_ns - time_previous != 64'd8) begin
        steps_off++;
        if (phase == 1 && errors < 10) begin
          $display("ERROR %0t: count moved by %0d ns with nothing written", $realtime,
                   longint'(time_ns - time_previous));
          errors++;
        end
      end
    end
    time_previous  <= time_ns;
    previous_valid <= time_valid;
  end

  // SLOT LENGTH
  // slot_length is the term in use rounded half up to 1/32 ns a slot, or the
  // previous term's value until a change has crossed and met a load, and it
  // moves only where the count loads.
  localparam longint  LENGTH_NOMINAL = 655360;     // 20,480 ns in 1/32 ns
  localparam realtime LENGTH_SETTLE  = 1000.0;     // ns from a term change

  function automatic longint length_of(input logic [31:0] term);
    return LENGTH_NOMINAL + ((longint'($signed(term)) + 64'sd131072) >>> 18);
  endfunction

  logic [31:0] term_in_use = '0;
  logic [31:0] term_before = '0;
  realtime     term_changed_at = 0.0;

  always @(servo_frequency) begin
    term_before     = term_in_use;
    term_in_use     = servo_frequency;
    term_changed_at = $realtime;
  end

  logic [1:0]  load_stages = '0;
  logic [20:0] length_previous;
  logic [3:0]  length_stages = '0;     // the copy takes the length four cycles after time_load
  bit          length_bad = 1'b0;
  bit          length_good;
  int          length_changes = 0;

  always @(posedge clk_radio) begin
    load_stages <= rst_radio ? 2'b00 : {load_stages[0], time_load};
    if (!rst_radio) begin
      length_good = slot_length == 21'(length_of(servo_frequency)) ||
                    ($realtime - term_changed_at < LENGTH_SETTLE && slot_length == 21'(length_of(term_before)));
      if (!length_good && !length_bad) begin
        $display("ERROR %0t: slot length %0d where term %0d gives %0d", $realtime, slot_length,
                 $signed(servo_frequency), length_of(servo_frequency));
        errors++;
      end
      length_bad = !length_good;
      if (slot_length != length_previous) begin
        length_changes++;
        if (!length_stages[3]) begin
          $display("ERROR %0t: slot length changed away from a time load", $realtime);
          errors++;
        end
      end
    end
    length_previous <= slot_length;
    length_stages   <= rst_radio ? 4'b0000 : {length_stages[2:0], time_load};
  end

  task automatic check_length(input logic [31:0] value, input longint expected);
    if (servo_frequency != value || slot_length != 21'(expected)) begin
      $display("ERROR steering %0d written, term in use %0d, slot length %0d, expected %0d", $signed(value),
               $signed(servo_frequency), slot_length, expected);
      errors++;
    end
  endtask

  task automatic ctrl_write_steer(input logic [31:0] value);
    @(negedge clk_ctrl);
    steer_fraction = value;
    steer_load     = 1'b1;
    @(negedge clk_ctrl);
    steer_load     = 1'b0;
  endtask

  task automatic ctrl_write_pps(input logic [63:0] value);
    @(negedge clk_ctrl);
    next_pps_time = value;
    next_pps_arm  = 1'b1;
    @(negedge clk_ctrl);
    next_pps_arm  = 1'b0;
  endtask

  task automatic pps_pulse();
    @(negedge clk_ref);
    pps = 1'b1;
    repeat (50) @(negedge clk_ref);
    pps = 1'b0;
  endtask

  // SEQUENCE
  // The request flops of both crossings power up set, standing for any
  // state the control side may wake in before its clock first runs.
  logic [63:0] after_pps;

  initial begin
    force dut.steer_transfer.req = 1'b1;
    force dut.steer_transfer.holding_valid = 1'b1;
    force dut.steer_transfer.holding = 32'h4000_0000;
    force dut.arm_transfer.request = 1'b1;
    #1;
    release dut.steer_transfer.req;
    release dut.steer_transfer.holding_valid;
    release dut.steer_transfer.holding;
    release dut.arm_transfer.request;

    // reference up long before the PLL
    #400;
    @(negedge clk_ref) rst_ref = 1'b0;
    #5000;

    // PLL locked: clk_ctrl runs in reset and the host takes its reset values
    ctrl_running = 1'b1;
    rst_ctrl = 1'b1;
    steer_fraction = '0;
    next_pps_time = '0;
    repeat (8) @(negedge clk_ctrl);
    rst_ctrl = 1'b0;
    #2000;

    // dividers aligned, then the radio domain
    @(negedge clk_ref) rst_hub = 1'b0;
    #1000;
    if (slot_length != 21'(LENGTH_NOMINAL)) begin
      $display("ERROR slot length %0d in reset", slot_length);
      errors++;
    end
    @(negedge clk_radio) rst_radio = 1'b0;
    wait (time_valid);
    check_length('0, LENGTH_NOMINAL);

    // NO WRITES
    // The count must run plain through a PPS that nothing armed.
    phase = 1;
    #3000;
    pps_pulse();
    #20000;
    if (!time_valid) begin
      $display("ERROR time_valid low after the radio reset");
      errors++;
    end

    // WRITES
    // Steering a quarter UI per 80 ns gives a 10 ns step every fourth load,
    // 62 in 20 us.
    phase = 2;
    steps_off = 0;
    ctrl_write_steer(32'h4000_0000);
    #20000;
    if (steps_off < 56 || steps_off > 68) begin
      $display("ERROR steering written, %0d stepped cycles in 20 us", steps_off);
      errors++;
    end
    check_length(32'h4000_0000, 659456);

    // 50 ppm either way, ties of the rounding and the extremes
    ctrl_write_steer(32'd8589934);
    #2000 check_length(32'd8589934, 655393);
    ctrl_write_steer(-32'sd8589934);
    #2000 check_length(-32'sd8589934, 655327);
    ctrl_write_steer(32'd131072);
    #2000 check_length(32'd131072, 655361);
    ctrl_write_steer(-32'sd131072);
    #2000 check_length(-32'sd131072, 655360);
    ctrl_write_steer(-32'sd131073);
    #2000 check_length(-32'sd131073, 655359);
    ctrl_write_steer(32'h7FFF_FFFF);
    #2000 check_length(32'h7FFF_FFFF, 663552);
    ctrl_write_steer(32'h8000_0000);
    #2000 check_length(32'h8000_0000, 647168);
    ctrl_write_steer('0);
    ctrl_write_pps(64'd5_000_000_000);
    #2000;
    pps_pulse();
    #2000;
    after_pps = time_ns;
    if (after_pps < 64'd5_000_000_000 || after_pps > 64'd5_000_010_000) begin
      $display("ERROR armed PPS time 5000000000 ns, count reads %0d ns 2 us after the pulse", after_pps);
      errors++;
    end
    check_length('0, LENGTH_NOMINAL);
    if (length_changes != 9) begin
      $display("ERROR slot length changed %0d times for 9 changes of the term", length_changes);
      errors++;
    end

    if (errors == 0) $display("PASS tb_timebase_start: %0d stepped cycles with steering, count %0d ns after the armed PPS, %0d slot length changes",
                              steps_off, after_pps, length_changes);
    else             $fatal(1, "FAIL tb_timebase_start: %0d errors", errors);
    $finish;
  end

endmodule
