package refs_pkg;

  // tile buffer word
  localparam int TILE_WORD_BITS = 256;
  localparam int FULL_LSB = 0;
  localparam int QUARTER_LSB = 160;
  localparam int SIXTEENTH_LSB = 192;

  // a tile held in one tile buffer, from refs_tin to refs_pred
  typedef struct packed {
    logic [15:0] picture;
    logic [15:0] row;
    logic [6:0]  column;
    logic        last;
    logic [7:0]  width_tiles;
    logic [127:0] bottom_quarter;
    logic [63:0]  bottom_sixteenth;
  } tile_info_t;

  // header word of a tile record
  localparam logic [15:0] RECORD_MARK = 16'h5246;
  localparam int K_FIRST = 2;
  localparam int K_MAX = 10;
  localparam int ESCAPE_QUOTIENT = 12;

endpackage
