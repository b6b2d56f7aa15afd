// Local copy of the radio time counter, placed next to the logic that reads it.
module time_replica
  import roe_pkg::*;
#(
  parameter logic [63:0] RESET_VALUE = '0
) (
  input  logic        clk_radio,
  input  logic        rst_radio,
  input  logic        load,
  input  logic [63:0] load_time,
  output logic [63:0] time_ns,
  output logic [7:0]  time_low_next,      // time_ns[7:0] of the next cycle
  output logic [LENGTH_BITS-1:0] slot_length
);

  // LOAD STAGE
  // The load and its time are broadcast from the time base to every copy,
  // which spread over the die left no time after the net. Each copy takes
  // them into flops of its own and loads one cycle late. The time base
  // sends the time already one 8 ns step ahead, so that no copy needs an
  // adder of its own for the late load. The flops are primitives, because
  // identical flops in eight copies would be merged back into one.
  logic        load_late;
  logic [63:0] load_time_late;

  keep_ff load_stage (.clk(clk_radio), .rst(rst_radio), .d(load), .q(load_late));

  for (genvar b = 0; b < 64; b++) begin : g_time_stage
    keep_ff time_stage (.clk(clk_radio), .rst(rst_radio), .d(load_time[b]), .q(load_time_late[b]));
  end

  // SLOT LENGTH
  // The time base sends it on the load wires two cycles after the time.
  logic load_after;
  logic length_take;

  keep_ff load_after_stage  (.clk(clk_radio), .rst(rst_radio), .d(load_late),  .q(load_after));
  keep_ff length_take_stage (.clk(clk_radio), .rst(rst_radio), .d(load_after), .q(length_take));

  always_ff @(posedge clk_radio or posedge rst_radio) begin
    if (rst_radio)        slot_length <= NOMINAL_LENGTH;
    else if (length_take) slot_length <= load_time_late[LENGTH_BITS-1:0];
  end

  // COUNT
  // The copy takes the same loads as the master counter and counts the same
  // 8 ns steps, so it equals the master from the first load on. Every copy
  // resets to its own value so that synthesis keeps them apart; the count
  // has no meaning before the first load.
  //
  // Bits 2:0 only change on a load, so synthesis would turn them into
  // enabled flops with identical inputs in every copy and merge them, and
  // one flop would then feed all eight links across the die. They are held
  // inverted on every odd count (bit 3 set) instead, which makes each flop
  // depend on its own output.
  logic [63:3] count;
  logic [2:0]  low_coded;

  always_ff @(posedge clk_radio or posedge rst_radio) begin
    if (rst_radio) begin
      count     <= RESET_VALUE[63:3];
      low_coded <= RESET_VALUE[2:0] ^ {3{RESET_VALUE[3]}};
    end else if (load_late) begin
      count     <= load_time_late[63:3];
      low_coded <= load_time_late[2:0] ^ {3{load_time_late[3]}};
    end else begin
      count     <= count + 61'd1;
      low_coded <= ~low_coded;
    end
  end

  assign time_ns = {count, low_coded ^ {3{count[3]}}};

  // NEXT LOW BYTE
  // link_tx registers this beside its start logic instead of reading
  // time_ns across the die. It follows the count through reset and load,
  // so the register equals time_ns[7:0] in every cycle.
  assign time_low_next = rst_radio ? RESET_VALUE[7:0]
                       : load_late ? load_time_late[7:0]
                       : time_ns[7:0] + 8'd8;

endmodule
