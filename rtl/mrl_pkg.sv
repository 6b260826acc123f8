// Shared widths, codes and hash constants
package mrl_pkg;

  localparam int TAG_BITS = 27;
  localparam int BITMAP_BITS = 32;
  localparam int BASE_BITS = 11;
  localparam int SLOT_BITS = 85;
  localparam int BUCKET_BITS = 256;
  localparam int SLOTS = 3;
  localparam int SUBTABLES = 4;
  localparam int HASH_BITS = 6;
  localparam int ROUTE_BITS = 11;

  // Update steps on lk_step
  localparam logic [1:0] STEP_LEAF_WRITE = 2'd0;
  localparam logic [1:0] STEP_NODE_PROBE = 2'd1;
  localparam logic [1:0] STEP_NODE_READ = 2'd2;
  localparam logic [1:0] STEP_NODE_WRITE = 2'd3;

  // LAST_OP codes
  localparam logic [3:0] OP_WORD_DONE = 4'd0;
  localparam logic [3:0] OP_INS_BUCKET = 4'd1;
  localparam logic [3:0] OP_REP_BUCKET = 4'd2;
  localparam logic [3:0] OP_INS_STASH = 4'd3;
  localparam logic [3:0] OP_REP_STASH = 4'd4;
  localparam logic [3:0] OP_DEL_BUCKET = 4'd5;
  localparam logic [3:0] OP_DEL_STASH = 4'd6;
  localparam logic [3:0] OP_DEL_ABSENT = 4'd7;
  localparam logic [3:0] OP_INS_FAIL = 4'd8;

  // Ring commands
  localparam logic [7:0] CMD_REG_WRITE = 8'h01;
  localparam logic [7:0] CMD_REG_READ = 8'h02;
  localparam logic [7:0] CMD_FS_WRITE = 8'h10;
  localparam logic [7:0] CMD_LEAF_WRITE = 8'h11;
  localparam logic [7:0] CMD_ROUTE_WRITE = 8'h12;
  localparam logic [7:0] CMD_NODE_INSERT = 8'h13;
  localparam logic [7:0] CMD_NODE_DELETE = 8'h14;
  localparam logic [7:0] CMD_READ_REPLY = 8'h82;

  // Hash rows, H[j][b]: index bit b of subtable j is the parity of tag & H[j][b]
  localparam logic [TAG_BITS-1:0] HASH_ROW [SUBTABLES][HASH_BITS] = '{
    '{27'h06f6a51, 27'h77c5194, 27'h18e7bbf, 27'h21e78da, 27'h525976f, 27'h54358ef},
    '{27'h13156ad, 27'h6854f98, 27'h416a5f4, 27'h37bc437, 27'h0264dae, 27'h7d75aab},
    '{27'h501543b, 27'h71d0a79, 27'h3231cfb, 27'h413dd31, 27'h230958c, 27'h17f6eda},
    '{27'h5576611, 27'h6c6c8b3, 27'h094e1d2, 27'h16b6d42, 27'h370562d, 27'h17dbccd}
  };

endpackage
