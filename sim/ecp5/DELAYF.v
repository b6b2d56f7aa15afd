// Behavioural model of the ECP5 DELAYF adjustable input delay.
`timescale 1ns / 1ps
module DELAYF #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0,
  parameter real    MODEL_TAP_NS = 0.025
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  localparam integer TAPS = 128;

  initial begin
    if (DEL_MODE != "USER_DEFINED") begin
      $display("DELAYF %m: DEL_MODE %s is not modelled", DEL_MODE);
      $finish;
    end
  end

  // TAP COUNTER
  // LOADN low returns to DEL_VALUE. Each rising MOVE steps one tap,
  // DIRECTION 0 adding delay. CFLAG is high while the counter sits at the
  // end it is being moved towards.
  integer tap;

  initial tap = DEL_VALUE;

  always @(negedge LOADN or posedge MOVE) begin
    if (!LOADN)                          tap <= DEL_VALUE;
    else if (!DIRECTION && tap < TAPS-1) tap <= tap + 1;
    else if (DIRECTION && tap > 0)       tap <= tap - 1;
  end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAPS - 1);

  // DELAY LINE
  // Every edge is queued and passed on after the delay in force when it
  // arrived, as a transport delay. A delayed nonblocking assignment is
  // inertial in Verilator, where it loses every edge once the delay passes
  // the 2 ns bit time.
  localparam integer PENDING = 16;

  reg     delayed;
  real    due_ns [0:PENDING-1];
  reg     due_value [0:PENDING-1];
  integer head;
  integer tail;

  initial begin
    delayed = 1'b0;
    head = 0;
    tail = 0;
  end

  always @(A) begin
    due_ns[tail] = $realtime + tap * MODEL_TAP_NS;
    due_value[tail] = A;
    tail = (tail + 1) % PENDING;
  end

  always begin
    wait (head != tail);
    if (due_ns[head] > $realtime) #(due_ns[head] - $realtime);
    delayed = due_value[head];
    head = (head + 1) % PENDING;
  end

  assign Z = delayed;

endmodule
