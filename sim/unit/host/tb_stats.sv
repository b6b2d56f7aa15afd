// Event counters of host_stats against a cycle-exact model, at the sizes the host uses.
`timescale 1ns/1ps

module stats_case #(
  parameter int               COUNT     = 4,
  parameter logic [COUNT-1:0] USED      = '1,
  parameter real              HALF_NS   = 4.0,
  parameter int               ADDR_BITS = $clog2(COUNT)
) (
  input  logic       clk_ctrl,
  input  logic       rst_ctrl,
  input  int         mode,          // 0 quiet, 1 every event, 2 random, 3 bursts
  input  logic       rst_request,
  input  logic       wrap_request
);

  // SOURCE CLOCK AND RESET
  logic clk_src = 1'b0;
  logic rst_src = 1'b1;

  always #(HALF_NS) clk_src = ~clk_src;

  initial begin
    repeat (4) @(posedge clk_src);
    @(negedge clk_src) rst_src = 1'b0;
  end

  always @(posedge rst_request) begin
    @(negedge clk_src) rst_src = 1'b1;
    repeat (3) @(posedge clk_src);
    @(negedge clk_src) rst_src = 1'b0;
  end

  // EVENTS
  // Unused slots are driven too, because their events must be ignored.
  logic [COUNT-1:0] events = '0;
  int               burst_left [COUNT];
  bit               burst_on [COUNT];

  initial for (int i = 0; i < COUNT; i++) begin
    burst_left[i] = 0;
    burst_on[i]   = 1'b0;
  end

  always @(posedge clk_src) begin
    for (int i = 0; i < COUNT; i++) begin
      case (mode)
        1: events[i] <= 1'b1;
        2: events[i] <= 1'($urandom);
        3: begin
          if (burst_left[i] == 0) begin
            burst_on[i]   = !burst_on[i];
            burst_left[i] = burst_on[i] ? $urandom_range(1, 3 * COUNT) : $urandom_range(1, COUNT);
          end
          burst_left[i]--;
          events[i] <= burst_on[i];
        end
        default: events[i] <= 1'b0;
      endcase
    end
  end

  // DESIGN
  logic                 snap_start = 1'b0;
  logic                 snap_busy;
  logic                 snap_stale;
  logic                 snap_fresh;
  logic [ADDR_BITS-1:0] rd_addr = '0;
  logic [31:0]          rd_data;

  host_stats #(.COUNT(COUNT), .USED(USED), .STATUS_WIDTH(1), .TIMEOUT(1024)) dut (
    .clk_src, .rst_src, .events, .status_src(1'b0),
    .clk_ctrl, .rst_ctrl, .snap_start, .snap_busy, .snap_stale, .snap_fresh,
    .rd_addr, .rd_data, .status_ctrl()
  );

  // MODEL
  // An event is taken at the source edge that the design registers it on.
  // A visit counts the events taken up to the edge that starts it, and the
  // pass writes the sum four edges later, so the snapshot of a slot must
  // equal the model as it stood five edges before the write.
  localparam int HISTORY = 8;

  logic [31:0] total [COUNT];
  logic [31:0] history [COUNT][HISTORY];
  logic [31:0] written [COUNT];
  int          errors = 0;
  int          visits = 0;

  initial begin
    for (int i = 0; i < COUNT; i++) begin
      total[i]   = '0;
      written[i] = '0;
      for (int h = 0; h < HISTORY; h++) history[i][h] = '0;
    end
  end

  always @(posedge clk_src or posedge rst_src) begin
    if (rst_src) begin
      for (int i = 0; i < COUNT; i++) begin
        total[i] = '0;
        for (int h = 0; h < HISTORY; h++) history[i][h] = '0;
      end
    end else begin
      if (dut.snapping[4]) begin
        automatic int slot = int'(dut.index[4]);
        visits++;
        written[slot] = dut.count_sum;
        if (dut.count_sum !== history[slot][4]) begin
          if (errors < 20)
            $display("ERROR COUNT %0d slot %0d: pass wrote %0d, model %0d at the visit", COUNT, slot,
                     dut.count_sum, history[slot][4]);
          errors++;
        end
      end
      for (int i = 0; i < COUNT; i++) begin
        if (USED[i]) total[i] = total[i] + 32'(events[i]);
        for (int h = HISTORY - 1; h > 0; h--) history[i][h] = history[i][h-1];
        history[i][0] = total[i];
      end
    end
  end

  // WRAP PRESET
  // Slot 0 is set 20 events short of the wrap, in the cycle after the pass
  // has written it, so that its next read takes the preset.
  task automatic preset_model();
    total[0] = 32'hFFFF_FFEC;
    for (int h = 0; h < HISTORY; h++) history[0][h] = 32'hFFFF_FFEC;
  endtask

  always @(posedge wrap_request) begin
    do @(posedge clk_src); while (dut.index[4] != '0);
    #0.1;
    dut.counter_ram[0] = 32'hFFFF_FFEC;
    preset_model();
  end

  // SNAPSHOT AND READ BACK
  // With exact set, no event may arrive during the pass, and every slot
  // must equal the model's total.
  task automatic snapshot(input bit exact);
    @(negedge clk_ctrl) snap_start = 1'b1;
    @(negedge clk_ctrl) snap_start = 1'b0;
    @(negedge clk_ctrl);
    while (snap_busy) @(negedge clk_ctrl);
    if (snap_stale || !snap_fresh) begin
      $display("ERROR COUNT %0d: snapshot stale %0d fresh %0d", COUNT, snap_stale, snap_fresh);
      errors++;
    end
    for (int i = 0; i < COUNT; i++) begin
      rd_addr = ADDR_BITS'(i);
      @(negedge clk_ctrl);
      if (rd_data !== written[i] || (exact && rd_data !== total[i]) || (!USED[i] && rd_data !== 32'd0)) begin
        if (errors < 20)
          $display("ERROR COUNT %0d slot %0d: read %0d, pass wrote %0d, model total %0d", COUNT, i, rd_data,
                   written[i], total[i]);
        errors++;
      end
    end
  endtask

endmodule


module tb_stats;

  // CONTROL CLOCK
  logic clk_ctrl = 1'b0;
  logic rst_ctrl = 1'b1;

  always #10.0 clk_ctrl = ~clk_ctrl;

  // CASES
  // A side station's 64 slots with 11 of each 16 in use, the hub's packet
  // part, its one-slot radio part and a port part.
  function automatic logic [63:0] station_used();
    logic [63:0] used = '0;
    for (int m = 0; m < 4; m++) used[16*m +: 11] = '1;
    return used;
  endfunction

  int   mode = 0;
  logic rst_request = 1'b0;
  logic wrap_request = 1'b0;

  stats_case #(.COUNT(64), .USED(station_used()), .HALF_NS(4.0)) station (
    .clk_ctrl, .rst_ctrl, .mode, .rst_request, .wrap_request
  );

  stats_case #(.COUNT(13), .USED(13'h1FFF), .HALF_NS(5.0)) packet (
    .clk_ctrl, .rst_ctrl, .mode, .rst_request, .wrap_request
  );

  stats_case #(.COUNT(4), .USED(4'b0001), .HALF_NS(4.0)) radio (
    .clk_ctrl, .rst_ctrl, .mode, .rst_request, .wrap_request
  );

  stats_case #(.COUNT(4), .USED(4'b1111), .HALF_NS(3.9)) port (
    .clk_ctrl, .rst_ctrl, .mode, .rst_request, .wrap_request
  );

  task automatic snapshot_all(input bit exact);
    fork
      station.snapshot(exact);
      packet.snapshot(exact);
      radio.snapshot(exact);
      port.snapshot(exact);
    join
  endtask

  // SEQUENCE
  initial begin
    int total_errors;
    bit wrap_missed = 1'b0;

    repeat (5) @(posedge clk_ctrl);
    @(negedge clk_ctrl) rst_ctrl = 1'b0;
    #2000;

    // Every event in every cycle fills a pending count to its largest value.
    for (int m = 1; m <= 3; m++) begin
      mode = m;
      #20000;
      snapshot_all(1'b0);
      #5000;
      snapshot_all(1'b0);
      mode = 0;
      #2000;
      snapshot_all(1'b1);
    end

    // wrap at 2^32
    wrap_request = 1'b1;
    #1000;
    mode = 1;
    #1000;
    mode = 0;
    #2000;
    snapshot_all(1'b1);
    if (station.total[0] > 32'd1000 || packet.total[0] > 32'd1000 || radio.total[0] > 32'd1000 ||
        port.total[0] > 32'd1000) begin
      $display("ERROR slot 0 was not taken past the wrap");
      wrap_missed = 1'b1;
    end

    // A source reset in mid-traffic clears the counts.
    mode = 2;
    #5000;
    rst_request = 1'b1;
    #3000;
    snapshot_all(1'b0);
    mode = 0;
    #2000;
    snapshot_all(1'b1);

    total_errors = station.errors + packet.errors + radio.errors + port.errors + int'(wrap_missed);
    if (station.visits == 0 || packet.visits == 0 || radio.visits == 0 || port.visits == 0) begin
      $display("ERROR a case had no snapshot write checked");
      total_errors++;
    end
    $display("tb_stats: %0d, %0d, %0d and %0d snapshot writes checked", station.visits, packet.visits,
             radio.visits, port.visits);
    if (total_errors == 0) $display("PASS tb_stats");
    else                   $display("FAIL tb_stats: %0d errors", total_errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL tb_stats: timeout");
    $finish;
  end

endmodule
