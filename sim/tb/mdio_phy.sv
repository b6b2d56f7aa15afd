// Clause 22 management interface of one PHY, with a few registers and timing checks.
`timescale 1ns/1ps
module mdio_phy #(
  parameter logic [4:0]  ADDRESS      = 5'd0,
  parameter logic [15:0] ID_HIGH      = 16'h4654,   // register 2
  parameter logic [15:0] ID_LOW       = 16'h5C00,   // register 3, low bits carry ADDRESS
  parameter realtime     OUTPUT_DELAY = 150.0       // ns after the rising MDC edge, at most 300
) (
  input  wire mdc,
  inout  wire mdio
);
  // The model is written as a behavioural process, not as logic.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */
  /* verilator lint_off UNUSEDSIGNAL */

  // REGISTERS
  // 0 control and 4 advertisement are read-write, 1 status and the
  // identifiers are read-only, every other register reads 0.
  logic [15:0] control       = 16'h1140;
  logic [15:0] advertisement = 16'h01E1;
  localparam logic [15:0] STATUS = 16'h796D;

  int errors = 0;
  int reads  = 0;
  int writes = 0;

  function automatic logic [15:0] register_value(input logic [4:0] number);
    case (number)
      5'd0:    return control;
      5'd1:    return STATUS;
      5'd2:    return ID_HIGH;
      5'd3:    return ID_LOW | 16'(ADDRESS);
      5'd4:    return advertisement;
      default: return 16'h0000;
    endcase
  endfunction

  // DRIVER
  logic drive = 1'b0;
  logic level = 1'b1;

  assign mdio = drive ? level : 1'bz;

  // FRAME RECEIVER
  // Bits are counted from the first 0 after at least 32 ones. A read for
  // this address drives the second turnaround bit and the data, each
  // OUTPUT_DELAY after the rising edge that ends the bit before.
  int          ones = 0;
  int          position = -1;           // bit after the preamble, -1 while idle
  logic [13:0] header;
  logic [17:0] tail;
  logic        reading;
  logic [15:0] read_word;

  always @(posedge mdc) begin
    logic sampled;
    sampled = mdio;
    if (position < 0) begin
      if (sampled === 1'b1) begin
        ones++;
      end else begin
        if (sampled === 1'b0 && ones >= 32) position = 1;
        ones = 0;
      end
    end else begin
      // header: start 01, opcode, PHY address, register address
      if (position < 14) begin
        header = {header[12:0], sampled};
        if (position == 1 && sampled !== 1'b1) begin
          $display("ERROR mdio_phy %0d: start bits 0%b", ADDRESS, sampled);
          errors++;
          position = -2;
        end
      end
      if (position == 13) begin
        reading   = header[11:10] == 2'b10;
        read_word = register_value(header[4:0]);
        if (header[11:10] != 2'b10 && header[11:10] != 2'b01) begin
          $display("ERROR mdio_phy %0d: opcode %b", ADDRESS, header[11:10]);
          errors++;
        end
      end
      if (position == 14 && reading && header[9:5] == ADDRESS) begin
        reads++;
        level <= #(OUTPUT_DELAY) 1'b0;
        drive <= #(OUTPUT_DELAY) 1'b1;
      end

      // turnaround and data
      if (position >= 14) begin
        tail = {tail[16:0], sampled};
        if (reading && header[9:5] == ADDRESS && position >= 15 && position < 31) begin
          level <= #(OUTPUT_DELAY) read_word[30 - position];
        end
      end

      if (position == 31) begin
        if (reading && header[9:5] == ADDRESS) begin
          drive <= #(OUTPUT_DELAY) 1'b0;
        end else if (!reading && header[9:5] == ADDRESS) begin
          if (tail[17:16] !== 2'b10) begin
            $display("ERROR mdio_phy %0d: write turnaround %b", ADDRESS, tail[17:16]);
            errors++;
          end else begin
            writes++;
            case (header[4:0])
              5'd0: control       = tail[15:0];
              5'd4: advertisement = tail[15:0];
              default: ;
            endcase
          end
        end
        position = -1;
      end else if (position >= 0) begin
        position++;
      end else begin
        position = -1;
      end
    end
  end

  // TIMING CHECKS
  // MDC period at least 400 ns and each phase at least 160 ns. MDIO from
  // the station must be stable 10 ns before and after each rising edge.
  realtime last_rise = -1.0e9;
  realtime last_fall = -1.0e9;
  realtime last_change = -1.0e9;

  // Edges at time 0 are the first values of the nets, not transitions.
  always @(posedge mdc) if ($realtime > 0.0) begin
    if ($realtime - last_rise < 400.0 && last_rise > 0) begin
      $display("ERROR mdio_phy %0d: MDC period %0.1f ns", ADDRESS, $realtime - last_rise);
      errors++;
    end
    if ($realtime - last_fall < 160.0 && last_fall > 0) begin
      $display("ERROR mdio_phy %0d: MDC low for %0.1f ns", ADDRESS, $realtime - last_fall);
      errors++;
    end
    if (!drive && $realtime - last_change < 10.0) begin
      $display("ERROR mdio_phy %0d: MDIO changed %0.1f ns before MDC rose", ADDRESS, $realtime - last_change);
      errors++;
    end
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if ($realtime - last_rise < 160.0) begin
      $display("ERROR mdio_phy %0d: MDC high for %0.1f ns", ADDRESS, $realtime - last_rise);
      errors++;
    end
    last_fall = $realtime;
  end

  always @(mdio) begin
    if (!drive && $realtime - last_rise < 10.0) begin
      $display("ERROR mdio_phy %0d: MDIO changed %0.1f ns after MDC rose", ADDRESS, $realtime - last_rise);
      errors++;
    end
    last_change = $realtime;
  end

  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on PROCASSINIT */
  /* verilator lint_on BLKSEQ */

endmodule
