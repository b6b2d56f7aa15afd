// Simple dual-port RAM with independent write and read clocks.
module dc_ram #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 9,
  parameter bit OUTPUT_REG = 1'b0,      // read data one cycle later, from the DP16KD output register
  // Only synthesis reads the style, through the attribute on the array.
  /* verilator lint_off UNUSEDPARAM */
  parameter     RAM_STYLE  = "auto"     // "block" keeps a small RAM out of the LUTs
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                  wr_clk,
  input  logic                  wr_en,
  input  logic [DEPTH_LOG2-1:0] wr_addr,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  rd_clk,
  input  logic                  rd_en,
  input  logic [DEPTH_LOG2-1:0] rd_addr,
  output logic [WIDTH-1:0]      rd_data
);

  (* ram_style = RAM_STYLE *) logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

  always_ff @(posedge wr_clk) begin
    if (wr_en) memory[wr_addr] <= wr_data;
  end

  if (!OUTPUT_REG) begin : plain_read
    always_ff @(posedge rd_clk) begin
      if (rd_en) rd_data <= memory[rd_addr];
    end

  end else begin : registered_read
`ifdef SYNTHESIS
    // Yosys does not infer the DP16KD output register, so the blocks are
    // instantiated here. One row of blocks covers the whole depth, from
    // 1,024 x 18 to 16,384 x 1.
    localparam int COLUMN  = 18 >> (DEPTH_LOG2 - 10);
    localparam int COLUMNS = (WIDTH + COLUMN - 1) / COLUMN;

    if (DEPTH_LOG2 < 10 || DEPTH_LOG2 > 14) begin : depth_check
      $error("dc_ram: OUTPUT_REG needs a depth of 1,024 to 16,384 words");
    end

    logic [13:0]           write_address;
    logic [13:0]           read_address;
    logic [COLUMNS*18-1:0] write_bits;
    logic [COLUMNS*18-1:0] read_bits;

    // In the x18 mode the two low address bits are the byte enables.
    assign write_address = (14'(wr_addr) << (14 - DEPTH_LOG2)) | ((DEPTH_LOG2 == 10) ? 14'd3 : 14'd0);
    assign read_address  = 14'(rd_addr) << (14 - DEPTH_LOG2);

    always_comb begin
      write_bits = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        for (int b = 0; b < COLUMN; b++) begin
          if (c * COLUMN + b < WIDTH) write_bits[c * 18 + b] = wr_data[c * COLUMN + b];
        end
      end
      for (int c = 0; c < COLUMNS; c++) begin
        for (int b = 0; b < COLUMN; b++) begin
          if (c * COLUMN + b < WIDTH) rd_data[c * COLUMN + b] = read_bits[c * 18 + b];
        end
      end
    end

    for (genvar c = 0; c < COLUMNS; c++) begin : column
      logic [17:0] din;
      logic [17:0] dout;

      assign din = write_bits[c * 18 +: 18];
      assign read_bits[c * 18 +: 18] = dout;

      DP16KD #(
        .DATA_WIDTH_A        (COLUMN),
        .DATA_WIDTH_B        (COLUMN),
        .REGMODE_A           ("NOREG"),
        .REGMODE_B           ("OUTREG"),
        .RESETMODE           ("SYNC"),
        .ASYNC_RESET_RELEASE ("SYNC"),
        .CSDECODE_A          ("0b000"),
        .CSDECODE_B          ("0b000"),
        .WRITEMODE_A         ("NORMAL"),
        .WRITEMODE_B         ("NORMAL"),
        .GSR                 ("DISABLED")
      ) block (
        .CLKA (wr_clk), .CEA (1'b1), .OCEA (1'b1), .WEA (wr_en), .RSTA (1'b0),
        .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
        .ADA0 (write_address[0]),   .ADA1 (write_address[1]),   .ADA2 (write_address[2]),
        .ADA3 (write_address[3]),   .ADA4 (write_address[4]),   .ADA5 (write_address[5]),
        .ADA6 (write_address[6]),   .ADA7 (write_address[7]),   .ADA8 (write_address[8]),
        .ADA9 (write_address[9]),   .ADA10 (write_address[10]), .ADA11 (write_address[11]),
        .ADA12 (write_address[12]), .ADA13 (write_address[13]),
        .DIA0 (din[0]),   .DIA1 (din[1]),   .DIA2 (din[2]),   .DIA3 (din[3]),   .DIA4 (din[4]),
        .DIA5 (din[5]),   .DIA6 (din[6]),   .DIA7 (din[7]),   .DIA8 (din[8]),   .DIA9 (din[9]),
        .DIA10 (din[10]), .DIA11 (din[11]), .DIA12 (din[12]), .DIA13 (din[13]), .DIA14 (din[14]),
        .DIA15 (din[15]), .DIA16 (din[16]), .DIA17 (din[17]),

        .CLKB (rd_clk), .CEB (rd_en), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
        .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
        .ADB0 (read_address[0]),   .ADB1 (read_address[1]),   .ADB2 (read_address[2]),
        .ADB3 (read_address[3]),   .ADB4 (read_address[4]),   .ADB5 (read_address[5]),
        .ADB6 (read_address[6]),   .ADB7 (read_address[7]),   .ADB8 (read_address[8]),
        .ADB9 (read_address[9]),   .ADB10 (read_address[10]), .ADB11 (read_address[11]),
        .ADB12 (read_address[12]), .ADB13 (read_address[13]),
        .DOB0 (dout[0]),   .DOB1 (dout[1]),   .DOB2 (dout[2]),   .DOB3 (dout[3]),   .DOB4 (dout[4]),
        .DOB5 (dout[5]),   .DOB6 (dout[6]),   .DOB7 (dout[7]),   .DOB8 (dout[8]),   .DOB9 (dout[9]),
        .DOB10 (dout[10]), .DOB11 (dout[11]), .DOB12 (dout[12]), .DOB13 (dout[13]), .DOB14 (dout[14]),
        .DOB15 (dout[15]), .DOB16 (dout[16]), .DOB17 (dout[17])
      );
    end
`else
    logic [WIDTH-1:0] read_word;

    always_ff @(posedge rd_clk) begin
      if (rd_en) read_word <= memory[rd_addr];
      rd_data <= read_word;
    end
`endif
  end

endmodule

`ifdef SYNTHESIS
// Yosys reads its own model of the primitive in place of this declaration.
// Only the parameters and pins used here and by the statistics decode are
// declared.
(* blackbox *)
module DP16KD (
  input  CLKA, CEA, OCEA, WEA, RSTA, CSA0, CSA1, CSA2,
  input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13,
  input  DIA14, DIA15, DIA16, DIA17,
  input  CLKB, CEB, OCEB, WEB, RSTB, CSB0, CSB1, CSB2,
  input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13,
  output DOB14, DOB15, DOB16, DOB17
);
  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter GSR                 = "ENABLED";
  parameter INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
endmodule
`endif
