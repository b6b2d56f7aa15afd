// Shared sizes and codes of the fronthaul mapper.
package roe_pkg;

  // Not every unit uses every size, so unused names are expected here.
  /* verilator lint_off UNUSEDPARAM */

  // BOX
  localparam int LINKS = 8;
  localparam int PORTS = 4;

  // LINE AND FRAME FORMAT
  localparam int UI_NS            = 2;
  localparam int CHAR_NS          = 20;
  localparam int WORD_NS          = 80;    // four characters
  localparam int WORDS_PER_BF     = 16;
  localparam int BF_PER_HF        = 64;
  localparam int WORDS_PER_HF     = 1024;
  localparam int BF_PER_PACKET    = 16;
  localparam int WORDS_PER_PACKET = 256;   // 32-bit words
  localparam int PACKET_NS        = 20480;
  localparam logic [7:0] K28_5    = 8'hBC;

  // PACKET FORMAT
  localparam logic [15:0] ETHERTYPE     = 16'h88B5;
  localparam logic [7:0]  VERSION_TYPE  = 8'h10;
  localparam int HEADER_OFFSET          = 14;
  localparam int PAYLOAD_OFFSET         = 32;
  localparam int FRAME_BYTES            = 1056;  // without FCS
  localparam int FRAME_BEATS            = 132;   // 64-bit beats
  localparam int PAYLOAD_BEATS          = 128;
  localparam int FLAG_LINK_DOWN         = 0;
  localparam int FLAG_HOLDOVER          = 1;
  localparam int FLAG_FILL              = 2;

  // PLAYOUT RING
  localparam int SLOTS          = 16;
  localparam int TX_LEAD_CYCLES = 40;    // aligning word behind two queued words

  // SLOT LENGTH
  // Counter time of one slot at the steering in use, in 1/32 ns
  localparam int LENGTH_FRACTION = 5;
  localparam int LENGTH_BITS     = 21;
  localparam logic [LENGTH_BITS-1:0] NOMINAL_LENGTH = LENGTH_BITS'(PACKET_NS) << LENGTH_FRACTION;

  /* verilator lint_on UNUSEDPARAM */

endpackage
