// Register map and entry helpers for the Seille-HFB testbench
`timescale 1ns/1ps
package hfb_tb_pkg;

  // Port registers
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_RATE = 10'h002;

  // Core registers
  localparam logic [9:0] ADDR_CONTROL = 10'h010;
  localparam logic [9:0] ADDR_WINDOW = 10'h011;
  localparam logic [9:0] ADDR_ALIGN = 10'h012;
  localparam logic [9:0] ADDR_OUTPUT_SHIFT = 10'h013;
  localparam logic [9:0] ADDR_CAL_STATE = 10'h014;
  localparam logic [9:0] ADDR_CAL_BLOCKS = 10'h015;
  localparam logic [9:0] ADDR_CAL_STEP = 10'h016;
  localparam logic [9:0] ADDR_CAL_THRESHOLD = 10'h017;
  localparam logic [9:0] ADDR_CAL_SHIFT = 10'h018;
  localparam logic [9:0] ADDR_CAL_STATUS = 10'h019;
  localparam logic [9:0] ADDR_TAP_SELECT = 10'h020;
  localparam logic [9:0] ADDR_TAP_DATA_LOW = 10'h021;
  localparam logic [9:0] ADDR_TAP_DATA_HIGH = 10'h022;
  localparam logic [9:0] ADDR_TAP_COMMAND = 10'h023;
  localparam logic [9:0] ADDR_OVERRANGE = 10'h030;
  localparam logic [9:0] ADDR_OVERRANGE_TAKE = 10'h031;

  localparam int TAPS = 4;
  localparam logic [31:0] ID_VALUE = 32'h4846_0000 | TAPS;

  localparam int BLOCK_CLOCKS = 256;
  localparam int WINDOW_CLOCKS = 4096;
  localparam int LATENCY = 7;

  // STATUS bits
  localparam int STATUS_CORE_RESET_SEEN = 0;
  localparam int STATUS_ACCESS_DROPPED = 1;
  localparam int STATUS_CORE_IN_RESET = 2;

  function automatic bit is_core_address(input logic [9:0] addr);
    return addr >= 10'h010 && addr <= 10'h0FF;
  endfunction

  // Bits that read back what was written
  function automatic logic [31:0] writable_mask(input logic [9:0] addr);
    case (addr)
      ADDR_RATE: return 32'h0000_0001;
      ADDR_CONTROL: return 32'h0000_0003;
      ADDR_WINDOW: return 32'h0000_0003;
      ADDR_ALIGN: return 32'h0000_00FF;
      ADDR_OUTPUT_SHIFT: return 32'h0000_000F;
      ADDR_CAL_STATE: return 32'h0000_007F;
      ADDR_CAL_BLOCKS: return 32'h0000_000F;
      ADDR_CAL_STEP: return 32'h0000_00FF;
      ADDR_CAL_THRESHOLD: return 32'hFFFF_FFFF;
      ADDR_CAL_SHIFT: return 32'h0000_000F;
      ADDR_TAP_SELECT: return 32'h0000_0D7F;
      ADDR_TAP_DATA_LOW: return 32'hFFFF_FFFF;
      ADDR_TAP_DATA_HIGH: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] core_reset_value(input logic [9:0] addr);
    case (addr)
      ADDR_CAL_BLOCKS: return 32'd14;
      ADDR_CAL_STEP: return 32'd16;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] tap_select_word(input int band, input int phase, input int state);
    logic [31:0] word;
    word = 32'h0;
    word[6:0] = state[6:0];
    word[8] = phase[0];
    word[11:10] = band[1:0];
    return word;
  endfunction

  function automatic logic signed [15:0] entry_tap(input logic [63:0] entry, input int tap);
    return entry[16*tap +: 16];
  endfunction

  // CAL_BLOCKS: 0 acts as 1 and 15 as 14
  function automatic int blocks_in_use(input logic [3:0] value);
    if (value == 4'd0) return 1;
    if (value == 4'd15) return 14;
    return int'(value);
  endfunction

  function automatic longint positive_mod(input longint value, input longint modulus);
    longint r;
    r = value % modulus;
    if (r < 0) r += modulus;
    return r;
  endfunction

endpackage
