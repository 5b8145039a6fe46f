// Testbench constants
`timescale 1ns/1ps

package mcp_tb_pkg;

  // Script operations
  localparam int OP_SEND = 1;
  localparam int OP_WAIT_SENT = 2;
  localparam int OP_WAIT_CLK = 3;
  localparam int OP_WAIT_QUIET = 4;
  localparam int OP_APB_WRITE = 5;
  localparam int OP_APB_READ = 6;
  localparam int OP_COMMIT = 7;
  localparam int OP_POLL = 8;
  localparam int OP_READY = 9;
  localparam int OP_CORE_RESET_ASSERT = 10;
  localparam int OP_CORE_RESET_RELEASE = 11;
  localparam int OP_APB_RESET = 12;
  localparam int OP_BOTH_RESETS = 13;
  localparam int OP_WAIT_PRIM = 14;
  localparam int OP_END = 15;

  // APB operation flags
  localparam int APB_EXPECT_ERROR = 1;
  localparam int APB_EITHER = 2;
  localparam int APB_OR_ZERO = 4;
  localparam int APB_OR_NEXT = 8;

  // Ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Register addresses
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_PLANE = 12'h010;
  localparam logic [11:0] ADDR_COMMIT = 12'h100;
  localparam int SHADOW_WORDS = 32;

  // Address of each shadow register: CONTROL, PLANE, CAMERA, then the screen edges
  function automatic logic [11:0] shadow_address(int index);
    if (index == 0) return ADDR_CONTROL;
    if (index <= 24) return ADDR_PLANE + 12'(4 * (index - 1));
    if (index <= 27) return 12'h070 + 12'(4 * (index - 25));
    return 12'h080 + 12'(4 * (index - 28));
  endfunction

  // Directed view states: the reset values are state 0 of every run, the others follow the run's own
  localparam int STATE_OPEN = 0;
  localparam logic [31:0] PLANE_ENABLE = 32'h01;
  localparam logic [31:0] ZERO_AREA_ENABLE = 32'h20;
  localparam logic [31:0] MINUS_ONE = 32'hbf80_0000;

  // Case-file limits
  localparam int MAX_BEATS = 8192;
  localparam int MAX_SCRIPT = 2048;
  localparam int MAX_TABLE = 16384;
  localparam int MAX_SEGMENTS = 4096;
  localparam int MAX_PRIMITIVE = 16384;
  localparam int MAX_VERTEX = 32768;
  localparam logic [31:0] CASE_MAGIC = 32'h4d43_5031;

  // Beats as the scoreboard keeps them: {last, count, data} and {last, data}
  typedef logic [131:0] primitive_beat_t;
  typedef logic [64:0] vertex_beat_t;

  // Step a xorshift generator
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5678 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage
