`timescale 1ns/1ps

// Random traffic on dc_ram, as RTL and as prepared netlist side by side.
module ram_pair #(
  parameter int DEPTH_LOG2 = 11,
  parameter bit OUTPUT_REG = 1'b1
) (
  input  logic wr_clk,
  input  logic rd_clk,
  input  logic done,
  output int   compared,
  output int   errors,
  output int   unwritten_differ           // reads of never-written words that differ
);
  localparam int WIDTH = 72;

  logic                  wr_en = 1'b0;
  logic [DEPTH_LOG2-1:0] wr_addr = '0;
  logic [WIDTH-1:0]      wr_data = '0;
  logic                  rd_en = 1'b0;
  logic [DEPTH_LOG2-1:0] rd_addr = '0;
  logic [WIDTH-1:0]      rtl_data;
  logic [WIDTH-1:0]      net_data;

  dc_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .OUTPUT_REG(OUTPUT_REG)) rtl (
    .wr_clk, .wr_en, .wr_addr, .wr_data, .rd_clk, .rd_en, .rd_addr, .rd_data(rtl_data)
  );

  if (OUTPUT_REG) begin : registered
    dc_ram_registered net (
      .wr_clk, .wr_en, .wr_addr, .wr_data, .rd_clk, .rd_en, .rd_addr, .rd_data(net_data)
    );
  end else begin : plain
    dc_ram_plain net (
      .wr_clk, .wr_en, .wr_addr, .wr_data, .rd_clk, .rd_en, .rd_addr, .rd_data(net_data)
    );
  end

  // STIMULUS
  logic [2**DEPTH_LOG2-1:0] written = '0;

  always @(posedge wr_clk) begin
    if (wr_en) written[wr_addr] <= 1'b1;
    wr_en   <= $urandom_range(3) != 0;
    wr_addr <= DEPTH_LOG2'($urandom);
    wr_data <= {$urandom, $urandom, $urandom};
  end

  // The read enable idles now and then, so the latch must hold its word.
  always @(posedge rd_clk) begin
    rd_en   <= $urandom_range(7) != 0;
    rd_addr <= DEPTH_LOG2'($urandom);
  end

  // CHECK
  // A word is compared only if its address had been written when it was
  // read, because the RTL array starts random and the block RAM at zero.
  logic known_latch = 1'b0;
  logic known_out = 1'b0;

  always @(posedge rd_clk) begin
    if (rd_en) known_latch <= written[rd_addr];
    known_out <= known_latch;
  end

  int compared_count = 0;
  int error_count = 0;
  int unwritten_count = 0;

  assign compared = compared_count;
  assign errors = error_count;
  assign unwritten_differ = unwritten_count;

  always @(negedge rd_clk) if (!done) begin
    if (OUTPUT_REG ? known_out : known_latch) begin
      compared_count++;
      if (rtl_data !== net_data) begin
        error_count++;
        if (error_count <= 5)
          $display("ERROR %m at %0t ps: RTL reads %h, netlist %h", $time, rtl_data, net_data);
      end
    end else if (rtl_data !== net_data) unwritten_count++;
  end

endmodule

module tb_dc_ram;
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic done = 1'b0;
  int   compared [2];
  int   errors [2];
  int   unwritten [2];

  // 100 and 125 MHz, the packet and radio clocks of the playout ring
  always #5 wr_clk = ~wr_clk;
  always #4 rd_clk = ~rd_clk;

  ram_pair #(.DEPTH_LOG2(11), .OUTPUT_REG(1'b1)) registered (
    .wr_clk, .rd_clk, .done, .compared(compared[0]), .errors(errors[0]), .unwritten_differ(unwritten[0])
  );

  ram_pair #(.DEPTH_LOG2(9), .OUTPUT_REG(1'b0)) plain (
    .wr_clk, .rd_clk, .done, .compared(compared[1]), .errors(errors[1]), .unwritten_differ(unwritten[1])
  );

  initial begin
    #2_000_000;
    done = 1'b1;
    $display("INFO registered x9: %0d reads compared, %0d errors, %0d unwritten reads differ",
             compared[0], errors[0], unwritten[0]);
    $display("INFO plain x36: %0d reads compared, %0d errors, %0d unwritten reads differ",
             compared[1], errors[1], unwritten[1]);
    if (errors[0] + errors[1] > 0 || compared[0] < 100_000 || compared[1] < 100_000) $display("FAIL dc_ram netlist");
    else $display("PASS dc_ram netlist");
    $finish;
  end

endmodule
