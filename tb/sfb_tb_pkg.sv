// Constants and reference arithmetic of the sfb testbench

`timescale 1ns / 1ps

package sfb_tb_pkg;

  localparam int BEAMS = 8;
  localparam int SUBBANDS = 32;
  localparam int AGES = 8;
  localparam int MODULATION_WORDS = 128;
  localparam int TAP_WORDS = 256;
  localparam int MAP_WORDS = 256;
  localparam int MACROS = 15;

  // Registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_BEAM_ENABLE = 16'h0003;
  localparam logic [15:0] ADDR_ERR = 16'h0004;
  localparam logic [15:0] ADDR_ORDER_DROPS = 16'h0005;
  localparam logic [15:0] ADDR_DISABLED_DROPS = 16'h0006;
  localparam logic [15:0] ADDR_LOST_BLOCKS = 16'h0007;
  localparam logic [15:0] ADDR_FRAMES = 16'h0008;
  localparam logic [15:0] ADDR_MBIST_FAIL = 16'h0009;
  localparam logic [15:0] ADDR_MBIST_INJECT = 16'h000A;

  // Memory windows
  localparam logic [15:0] MAP_BASE = 16'h1000;
  localparam logic [15:0] MODULATION_BASE = 16'h2000;
  localparam logic [15:0] MODULATION_STRIDE = 16'h0200;
  localparam logic [15:0] TAP_BASE = 16'h3000;

  localparam logic [31:0] ID_VALUE = 32'h5FB0_0001;

  // STATUS bits
  localparam int STATUS_STOPPED = 0;
  localparam int STATUS_CLEARING = 1;
  localparam int STATUS_SWAP_PENDING = 2;
  localparam int STATUS_ACTIVE_MAP = 3;
  localparam int STATUS_MBIST_ACTIVE = 4;
  localparam int STATUS_MBIST_DONE = 5;
  localparam int STATUS_MBIST_FAIL = 6;

  // ERR bits
  localparam int ERR_STANDBY_REFUSED = 0;
  localparam int ERR_COEFFICIENT_REFUSED = 1;
  localparam int ERR_UNMAPPED = 2;
  localparam int ERR_BIST_REFUSED = 3;

  // Rows computed by each DCT-IV pass, lane added
  localparam int PASS_FIRST_ROW [4] = '{16, 24, 0, 8};

  // Restart while started blocks drain: stopped 4 cycles after the last
  // output, then one cycle to start the clear, 258 cycles of clearing and
  // one more to sb_ready.
  localparam int RESTART_CYCLES = 4 + 1 + 258 + 1;

  localparam int GAIN_SHIFT = 14;
  localparam int DCT_SHIFT = 17;
  localparam int TAP_SHIFT = 14;

  function automatic longint rnd(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic [15:0] sat16(longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic longint signed16(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  // History row that output sample j of a block meets in the block of age p
  function automatic int history_row(int age, int j);
    int q;
    int offset;
    q = (j < 16) ? age : age + 1;
    offset = (j < 16) ? j + 16 : j - 16;
    return (q % 2 == 0) ? offset : 31 - offset;
  endfunction

  function automatic logic [15:0] modulation_address(int memory, int word, int half);
    return MODULATION_BASE + MODULATION_STRIDE * memory + 2 * word + half;
  endfunction

endpackage
