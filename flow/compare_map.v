// Compare against a constant, mapped to a LUT tree instead of a carry chain.

// A carry chain that compares costs two extra CCU2C in nextpnr's packing,
// one to feed its carry in and one to bring the carry out to the fabric,
// so a compare of 5 to 10 bits takes five or six CCU2C (10 to 12 LUT
// positions). Against a constant, each bit only ANDs or ORs into the
// result of the bits below it, which three to four LUT4 cover.
(* techmap_celltype = "$lt $le $gt $ge" *)
module _10_compare_constant (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  parameter _TECHMAP_CELLTYPE_ = "";
  parameter [A_WIDTH-1:0] _TECHMAP_CONSTMSK_A_ = 0;
  parameter [A_WIDTH-1:0] _TECHMAP_CONSTVAL_A_ = 0;
  parameter [B_WIDTH-1:0] _TECHMAP_CONSTMSK_B_ = 0;
  parameter [B_WIDTH-1:0] _TECHMAP_CONSTVAL_B_ = 0;

  (* force_downto *)
  input  [A_WIDTH-1:0] A;
  (* force_downto *)
  input  [B_WIDTH-1:0] B;
  (* force_downto *)
  output [Y_WIDTH-1:0] Y;

  localparam WIDTH   = A_WIDTH > B_WIDTH ? A_WIDTH : B_WIDTH;
  localparam SIGNED  = A_SIGNED && B_SIGNED;
  localparam A_CONST = &_TECHMAP_CONSTMSK_A_;
  localparam B_CONST = &_TECHMAP_CONSTMSK_B_;

  wire _TECHMAP_FAIL_ = A_CONST == B_CONST || WIDTH < 5 || WIDTH > 10;

  // operands at full width
  localparam [WIDTH-1:0] ONES    = {WIDTH{1'b1}};
  localparam [WIDTH-1:0] A_VALUE = (SIGNED && _TECHMAP_CONSTVAL_A_[A_WIDTH-1]) ? (ONES << A_WIDTH) | _TECHMAP_CONSTVAL_A_
                                                                             : _TECHMAP_CONSTVAL_A_;
  localparam [WIDTH-1:0] B_VALUE = (SIGNED && _TECHMAP_CONSTVAL_B_[B_WIDTH-1]) ? (ONES << B_WIDTH) | _TECHMAP_CONSTVAL_B_
                                                                             : _TECHMAP_CONSTVAL_B_;
  (* force_downto *)
  wire [WIDTH-1:0] a_full;
  (* force_downto *)
  wire [WIDTH-1:0] b_full;

  generate
    if (SIGNED && A_WIDTH < WIDTH) begin : a_sign
      assign a_full = {{(WIDTH-A_WIDTH){A[A_WIDTH-1]}}, A};
    end else begin : a_zero
      assign a_full = A;
    end
    if (SIGNED && B_WIDTH < WIDTH) begin : b_sign
      assign b_full = {{(WIDTH-B_WIDTH){B[B_WIDTH-1]}}, B};
    end else begin : b_zero
      assign b_full = B;
    end
  endgenerate

  // Every form becomes variable >= constant or variable > constant,
  // possibly inverted. A signed compare flips both sign bits.
  localparam IS_GE = _TECHMAP_CELLTYPE_ == "$ge";
  localparam IS_GT = _TECHMAP_CELLTYPE_ == "$gt";
  localparam IS_LT = _TECHMAP_CELLTYPE_ == "$lt";
  localparam STRICT = B_CONST ? (IS_GT || _TECHMAP_CELLTYPE_ == "$le") : (IS_GE || IS_LT);
  localparam INVERT = B_CONST ? (IS_LT || _TECHMAP_CELLTYPE_ == "$le") : (IS_GE || IS_GT);
  localparam [WIDTH-1:0] SIGN = SIGNED ? {1'b1, {(WIDTH-1){1'b0}}} : {WIDTH{1'b0}};
  localparam [WIDTH-1:0] LIMIT = (B_CONST ? B_VALUE : A_VALUE) ^ SIGN;

  (* force_downto *)
  wire [WIDTH-1:0] value = (B_CONST ? a_full : b_full) ^ SIGN;
  (* force_downto *)
  wire [WIDTH:0] reached;            // bits below reach the limit

  assign reached[0] = !STRICT;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit_step
      if (LIMIT[i]) begin : one
        assign reached[i+1] = value[i] & reached[i];
      end else begin : zero
        assign reached[i+1] = value[i] | reached[i];
      end
    end
  endgenerate

  assign Y = {{(Y_WIDTH-1){1'b0}}, reached[WIDTH] ^ INVERT};
endmodule
