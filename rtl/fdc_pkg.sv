// Shared constants of the command path
package fdc_pkg;

  // metrology packet types
  localparam logic [7:0] PACKET_FOCAL = 8'h01;
  localparam logic [7:0] PACKET_SCALE = 8'h02;
  localparam logic [7:0] PACKET_BANK = 8'h03;
  localparam logic [7:0] PACKET_KERNEL = 8'h04;
  localparam logic [7:0] PACKET_TILE = 8'h05;

  // payload capacity in words
  localparam int TILE_WORDS = 256;
  localparam int KERNEL_WORDS = 512;

  // command kinds, equal to the low bits of the packet type
  localparam logic [2:0] CMD_FOCAL = 3'd1;
  localparam logic [2:0] CMD_SCALE = 3'd2;
  localparam logic [2:0] CMD_BANK = 3'd3;
  localparam logic [2:0] CMD_KERNEL = 3'd4;
  localparam logic [2:0] CMD_HEIGHT = 3'd5;

  // One command is one FIFO entry. The data field holds the payload word in
  // bits 31:0, or a whole 60-bit kernel word. The address is the tile word
  // index or the kernel address, and last marks tile word 255.
  typedef struct packed {
    logic [2:0]  kind;
    logic        last;
    logic [7:0]  address;
    logic [59:0] data;
  } command_t;

  localparam int CMD_WIDTH = $bits(command_t);

  // command FIFO
  localparam int FIFO_DEPTH = 8;

endpackage
