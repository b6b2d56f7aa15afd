// Behavioural DP16KD for netlist simulation, for the modes that synthesis and dc_ram use.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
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
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  // STORAGE
  // The array is held as 1,024 rows of 18 bits. An x9 word is half a row
  // and an x36 word two rows, low half first. Only equal widths of 9, 18
  // and 36 on both ports are modelled, and any other mode stops the run.
  reg [17:0] rows [0:1023];

  function [319:0] initval(input integer group);
    case (group)
      0: initval = INITVAL_00;
      1: initval = INITVAL_01;
      2: initval = INITVAL_02;
      3: initval = INITVAL_03;
      4: initval = INITVAL_04;
      5: initval = INITVAL_05;
      6: initval = INITVAL_06;
      7: initval = INITVAL_07;
      8: initval = INITVAL_08;
      9: initval = INITVAL_09;
      10: initval = INITVAL_0A;
      11: initval = INITVAL_0B;
      12: initval = INITVAL_0C;
      13: initval = INITVAL_0D;
      14: initval = INITVAL_0E;
      15: initval = INITVAL_0F;
      16: initval = INITVAL_10;
      17: initval = INITVAL_11;
      18: initval = INITVAL_12;
      19: initval = INITVAL_13;
      20: initval = INITVAL_14;
      21: initval = INITVAL_15;
      22: initval = INITVAL_16;
      23: initval = INITVAL_17;
      24: initval = INITVAL_18;
      25: initval = INITVAL_19;
      26: initval = INITVAL_1A;
      27: initval = INITVAL_1B;
      28: initval = INITVAL_1C;
      29: initval = INITVAL_1D;
      30: initval = INITVAL_1E;
      31: initval = INITVAL_1F;
      32: initval = INITVAL_20;
      33: initval = INITVAL_21;
      34: initval = INITVAL_22;
      35: initval = INITVAL_23;
      36: initval = INITVAL_24;
      37: initval = INITVAL_25;
      38: initval = INITVAL_26;
      39: initval = INITVAL_27;
      40: initval = INITVAL_28;
      41: initval = INITVAL_29;
      42: initval = INITVAL_2A;
      43: initval = INITVAL_2B;
      44: initval = INITVAL_2C;
      45: initval = INITVAL_2D;
      46: initval = INITVAL_2E;
      47: initval = INITVAL_2F;
      48: initval = INITVAL_30;
      49: initval = INITVAL_31;
      50: initval = INITVAL_32;
      51: initval = INITVAL_33;
      52: initval = INITVAL_34;
      53: initval = INITVAL_35;
      54: initval = INITVAL_36;
      55: initval = INITVAL_37;
      56: initval = INITVAL_38;
      57: initval = INITVAL_39;
      58: initval = INITVAL_3A;
      59: initval = INITVAL_3B;
      60: initval = INITVAL_3C;
      61: initval = INITVAL_3D;
      62: initval = INITVAL_3E;
      63: initval = INITVAL_3F;
      default: initval = 320'h0;
    endcase
  endfunction

  integer group, slot;
  reg [319:0] init_group;

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || (DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36))
      $fatal(1, "DP16KD %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    for (group = 0; group < 64; group = group + 1) begin
      init_group = initval(group);
      for (slot = 0; slot < 16; slot = slot + 1) rows[group * 16 + slot] = init_group[slot * 20 +: 18];
    end
  end

  // PORT PINS
  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
  wire clock_a  = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  wire clock_b  = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  wire clear_a  = (RESETMODE == "ASYNC") && RSTA;
  wire clear_b  = (RESETMODE == "ASYNC") && RSTB;
  wire wide     = DATA_WIDTH_A == 36;

  // Output latches and registers start at zero, like the array.
  reg [17:0] latch_a = 18'h0;
  reg [17:0] latch_b = 18'h0;
  reg [17:0] latch_w = 18'h0;               // x36 upper half, read through port B
  reg [17:0] out_a   = 18'h0;
  reg [17:0] out_b   = 18'h0;
  reg [17:0] out_w   = 18'h0;

  // WORD ACCESS
  function [17:0] read_word(input [13:0] address);
    reg [17:0] row;
    begin
      row = rows[address[13:4]];
      if (DATA_WIDTH_A == 9) read_word = {9'h0, address[3] ? row[17:9] : row[8:0]};
      else read_word = row;
    end
  endfunction

  // The new row for a write of one x9 or x18 word, byte enables applied.
  function [17:0] merge_word(input [13:0] address, input [17:0] data);
    reg [17:0] row;
    begin
      row = rows[address[13:4]];
      if (DATA_WIDTH_A == 9) begin
        if (address[3]) row[17:9] = data[8:0];
        else row[8:0] = data[8:0];
      end else begin
        if (address[0]) row[8:0] = data[8:0];
        if (address[1]) row[17:9] = data[17:9];
      end
      merge_word = row;
    end
  endfunction

  function [17:0] merge_half(input [17:0] row, input [1:0] enables, input [17:0] data);
    begin
      merge_half = row;
      if (enables[0]) merge_half[8:0] = data[8:0];
      if (enables[1]) merge_half[17:9] = data[17:9];
    end
  endfunction

  // PORT A
  // In x36 mode port A only writes, both halves, with byte enables on
  // ADA3 to ADA0.
  reg [17:0] next_a;

  always @(posedge clock_a or posedge clear_a) begin
    if (clear_a) begin
      latch_a <= 18'h0;
      out_a   <= 18'h0;
    end else begin
      if (CEA && select_a) begin
        if (wide) begin
          if (WEA) begin
            rows[{address_a[13:5], 1'b0}] <= merge_half(rows[{address_a[13:5], 1'b0}], address_a[1:0], data_a);
            rows[{address_a[13:5], 1'b1}] <= merge_half(rows[{address_a[13:5], 1'b1}], address_a[3:2], data_b);
          end
        end else if (WEA) begin
          next_a = merge_word(address_a, data_a);
          rows[address_a[13:4]] <= next_a;
          if (WRITEMODE_A == "WRITETHROUGH") latch_a <= (DATA_WIDTH_A == 9) ? {9'h0, address_a[3] ? next_a[17:9] : next_a[8:0]} : next_a;
          else if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(address_a);
        end else begin
          latch_a <= read_word(address_a);
        end
      end
      if (RESETMODE == "SYNC" && RSTA) latch_a <= 18'h0;
      if (RESETMODE == "SYNC" && RSTA) out_a <= 18'h0;
      else if (OCEA) out_a <= latch_a;
    end
  end

  // PORT B
  // In x36 mode port B reads both halves, the low one on DOA.
  reg [17:0] next_b;

  always @(posedge clock_b or posedge clear_b) begin
    if (clear_b) begin
      latch_b <= 18'h0;
      latch_w <= 18'h0;
      out_b   <= 18'h0;
      out_w   <= 18'h0;
    end else begin
      if (CEB && select_b) begin
        if (wide) begin
          latch_b <= rows[{address_b[13:5], 1'b0}];
          latch_w <= rows[{address_b[13:5], 1'b1}];
        end else if (WEB) begin
          next_b = merge_word(address_b, data_b);
          rows[address_b[13:4]] <= next_b;
          if (WRITEMODE_B == "WRITETHROUGH") latch_b <= (DATA_WIDTH_B == 9) ? {9'h0, address_b[3] ? next_b[17:9] : next_b[8:0]} : next_b;
          else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(address_b);
        end else begin
          latch_b <= read_word(address_b);
        end
      end
      if (RESETMODE == "SYNC" && RSTB) begin
        latch_b <= 18'h0;
        latch_w <= 18'h0;
        out_b   <= 18'h0;
        out_w   <= 18'h0;
      end else if (OCEB) begin
        out_b <= latch_b;
        out_w <= latch_w;
      end
    end
  end

  // OUTPUTS
  wire [17:0] read_a = wide ? ((REGMODE_B == "OUTREG") ? out_b : latch_b) : ((REGMODE_A == "OUTREG") ? out_a : latch_a);
  wire [17:0] read_b = wide ? ((REGMODE_B == "OUTREG") ? out_w : latch_w) : ((REGMODE_B == "OUTREG") ? out_b : latch_b);

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;

endmodule
