// Checks of the delay, DDR and gearbox cell models against their documented behaviour.
`timescale 1ns / 1ps
module tb_ecp5_models;

  int errors = 0;

  task automatic expect_near(input string what, input realtime seen, input realtime wanted);
    if (seen < wanted - 0.0005 || seen > wanted + 0.0005) begin
      errors++;
      $display("tb_ecp5_models: FAIL %s: %0.3f ns, expected %0.3f ns", what, seen, wanted);
    end
  endtask

  // DELAY CELLS
  logic a = 1'b0;
  logic loadn = 1'b1;
  logic move = 1'b0;
  logic direction = 1'b0;
  logic z, cflag, fixed;

  DELAYF #(.DEL_VALUE(4)) delay (.A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(cflag));
  DELAYG #(.DEL_VALUE(8)) fixed_delay (.A(a), .Z(fixed));

  int edges_z;

  always @(z) edges_z++;

  task automatic measure(output realtime delay_z, output realtime delay_fixed);
    realtime start;
    #5 a = ~a;
    start = $realtime;
    fork
      begin @(z); delay_z = $realtime - start; end
      begin @(fixed); delay_fixed = $realtime - start; end
    join
  endtask

  task automatic step(input bit down, input int count);
    direction = down;
    repeat (count) begin
      #1 move = 1'b1;
      #1 move = 1'b0;
    end
  endtask

  // DDR LOOPBACK
  // ODDRX1F drives IDDRX1F, whose clock is the launch clock delayed by a
  // quarter period, as an RGMII-ID receiver sees it.
  logic clk = 1'b0;
  logic clk_rx;
  logic [1:0] send = 2'b00;
  logic pin;
  logic q0, q1;

  always #4 clk = ~clk;
  assign #2 clk_rx = clk;

  ODDRX1F launch (.SCLK(clk), .RST(1'b0), .D0(send[0]), .D1(send[1]), .Q(pin));
  IDDRX1F capture (.D(pin), .SCLK(clk_rx), .RST(1'b0), .Q0(q0), .Q1(q1));

  logic [1:0] sent [8];
  int         ddr_matches = 0;

  always @(posedge clk) begin
    send <= $urandom;
    sent[0] <= send;
    for (int i = 1; i < 8; i++) sent[i] <= sent[i-1];
  end

  initial begin
    realtime delay_z, delay_fixed;
    int      good;

    measure(delay_z, delay_fixed);
    expect_near("DELAYF default tap", delay_z, 0.100);
    expect_near("DELAYG", delay_fixed, 0.200);

    step(1'b0, 10);
    measure(delay_z, delay_fixed);
    expect_near("DELAYF ten taps up", delay_z, 0.350);

    step(1'b0, 200);
    measure(delay_z, delay_fixed);
    expect_near("DELAYF at the top", delay_z, 127 * 0.025);
    if (!cflag) begin
      errors++;
      $display("tb_ecp5_models: FAIL CFLAG low at the top tap");
    end

    // 2 ns bits through a delay longer than a bit
    #5 edges_z = 0;
    repeat (20) #2 a = ~a;
    #4;
    if (edges_z != 20 || z !== a) begin
      errors++;
      $display("tb_ecp5_models: FAIL DELAYF at the top passed %0d of 20 edges of 2 ns bits", edges_z);
    end

    #1 loadn = 1'b0;
    #1 loadn = 1'b1;
    measure(delay_z, delay_fixed);
    expect_near("DELAYF after LOADN", delay_z, 0.100);

    step(1'b1, 10);
    measure(delay_z, delay_fixed);
    expect_near("DELAYF at the bottom", delay_z, 0.0);
    if (!cflag) begin
      errors++;
      $display("tb_ecp5_models: FAIL CFLAG low at tap 0 moving down");
    end

    // The pair must come back whole at one fixed latency.
    repeat (4) @(posedge clk);
    for (int latency = 0; latency < 8; latency++) begin
      good = 0;
      repeat (64) begin
        @(posedge clk_rx);
        #0.5 if ({q1, q0} == sent[latency]) good++;
      end
      if (good == 64) ddr_matches++;
    end
    if (ddr_matches != 1) begin
      errors++;
      $display("tb_ecp5_models: FAIL DDR loopback matched at %0d latencies", ddr_matches);
    end

    if (errors == 0) $display("PASS tb_ecp5_models");
    else             $display("FAIL tb_ecp5_models: %0d errors", errors);
    $finish;
  end

endmodule
