// Shared types and script opcodes of the testbench.
`timescale 1ns/1ps

package hqm_tb_pkg;

  // SCRIPT OPCODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_CLASSES = 8'h01;
  localparam logic [7:0] OP_RESET = 8'h02;
  localparam logic [7:0] OP_EGRESS = 8'h03;
  localparam logic [7:0] OP_SEND = 8'h04;
  localparam logic [7:0] OP_QUIET = 8'h05;
  localparam logic [7:0] OP_PLUG = 8'h06;
  localparam logic [7:0] OP_RELEASE = 8'h07;
  localparam logic [7:0] OP_WRITE = 8'h08;
  localparam logic [7:0] OP_READ = 8'h09;
  localparam logic [7:0] OP_EXPECT = 8'h0A;
  localparam logic [7:0] OP_CHECK = 8'h0B;
  localparam logic [7:0] OP_WAIT = 8'h0C;
  localparam logic [7:0] OP_NOTE = 8'h0D;

  localparam int unsigned PLUG_TAG = 32'hFFFF_FFFF;
  localparam int unsigned PLUG_TAG_BASE = 32'hF000_0000;

  // AXI RESPONSES
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_ING_HEADERS = 16'h0010;
  localparam logic [15:0] REG_CLASS_CFG = 16'h0000;
  localparam logic [15:0] REG_ENQ_COUNT = 16'h0040;
  localparam logic [15:0] REG_DEQ_COUNT = 16'h0080;
  localparam logic [15:0] REG_DROP_COUNT = 16'h00C0;
  localparam logic [15:0] REG_OCCUPANCY = 16'h0100;
  localparam logic [15:0] REG_CELLS_USED = 16'h0120;
  localparam logic [31:0] ID_VALUE = 32'h4851_4D00;
  localparam logic [31:0] CLASS_CFG_RESET = 32'h0100_0000;

  // EGRESS READY MODES
  typedef enum int {EGRESS_STOP, EGRESS_GO, EGRESS_RANDOM, EGRESS_RELEASE} egress_mode_t;

  typedef struct {
    int unsigned tag;
    int source;
    int port;
    int cls;
    int length;
    int gap;                 // idle cycles on its stream after the previous header
    int order;         // place among the headers of its stream, port and class
    int word0_cycle;     // edge that took word 0
    int taken_cycle;     // edge that took word 1
    int exits_after_stored;
    bit overtaken;
    int unsigned overtaken_by;
  } header_t;

  function automatic logic [15:0] port_address(input int port, input logic [15:0] offset);
    return 16'(16'h1000 * (port + 1)) + offset;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Lane 0 carries the tag (inverted in word 1), the other lanes a hash of it,
  // so a cell rewritten with another header changes about half of its bits.
  function automatic logic [255:0] header_word(input logic [31:0] tag, input int word);
    logic [255:0] data;
    for (int lane = 1; lane < 8; lane++) begin
      data[32*lane +: 32] = mix32(tag ^ (32'h9E37_79B9 * (word * 8 + lane)));
    end
    data[31:0] = word == 0 ? tag : ~tag;
    return data;
  endfunction

endpackage
