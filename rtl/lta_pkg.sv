// Shared sizes and field positions of Isaac-LTA.
package lta_pkg;

  // SIZING
  localparam int NUM_FILTERS = 12;  // per-lane filter comparators, 4 to 12
  localparam int MAX_FILTERS = 12;  // width of the flag field in the lane tag
  localparam int NUM_LANES = 8;
  localparam int NUM_PAIRS = 4;

  // LANE ENCODING
  localparam logic ENC_GEN2 = 1'b0; // 64b/66b
  localparam logic ENC_GEN3 = 1'b1; // 128b/132b

  // ORDERED-SET TYPE BYTE (first payload byte of an ordered-set block)
  localparam logic [7:0] OS_TYPE_SLOS = 8'h2D;
  localparam logic [7:0] OS_TYPE_TS1 = 8'h33;
  localparam logic [7:0] OS_TYPE_TS2 = 8'h55;
  localparam logic [7:0] OS_TYPE_TS3 = 8'h66;
  localparam logic [7:0] OS_TYPE_TS4 = 8'h78;
  localparam logic [7:0] OS_TYPE_SKP = 8'h1E;

  // ORDERED-SET CODE (tag field)
  localparam logic [2:0] OS_NONE = 3'd0;
  localparam logic [2:0] OS_SLOS = 3'd1;
  localparam logic [2:0] OS_TS1 = 3'd2;
  localparam logic [2:0] OS_TS2 = 3'd3;
  localparam logic [2:0] OS_TS3 = 3'd4;
  localparam logic [2:0] OS_TS4 = 3'd5;
  localparam logic [2:0] OS_OTHER = 3'd6;

  // LANE TAG FIELDS
  localparam int TAG_FLAGS_LSB = 0;      // [11:0] filter hit flags
  localparam int TAG_CAPTURE_IDX_LSB = 12; // [15:12] lowest capturing filter that hit
  localparam int TAG_CAPTURE = 16;
  localparam int TAG_OS_CODE_LSB = 17;   // [19:17]
  localparam int TAG_BLOCK_START = 20;
  localparam int TAG_OS_WORD = 21;
  localparam int TAG_ERRORED = 22;
  localparam int TAG_DROP = 23;
  localparam int TAG_BREAK = 24;

  // RECORD TYPES
  localparam logic [3:0] REC_CAPTURE = 4'h1;
  localparam logic [3:0] REC_OS_EVENT = 4'h2;
  localparam logic [3:0] REC_LINK_STATE = 4'h3;
  localparam logic [3:0] REC_TRIGGER = 4'h4;
  localparam logic [3:0] REC_ERRORED = 4'h5;
  localparam logic [3:0] REC_OVERFLOW = 4'h6;

endpackage
