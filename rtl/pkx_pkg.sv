// Sizes and constants shared by the top and the tile.
package pkx_pkg;

  // WINDOW
  localparam int WINDOW_ROWS = 5;
  localparam int HALF_ROWS = (WINDOW_ROWS - 1) / 2;

  // GEOMETRY
  localparam int TILES = 8;
  localparam int LANES = 4;
  localparam int GROUPS = 64;
  localparam int GROUP_BITS = 6;
  localparam int COLUMNS = 2048;
  localparam int PIXELS_PER_BEAT = 32;
  localparam int PIXEL_BITS = 10;
  localparam int CODE_BITS = 8;
  localparam int ROW_BITS = 10;
  localparam int MAX_ROWS = 1024;
  localparam int RESULT_BITS = 32;
  localparam int BEATS = 256;

  // TILE PORTS
  localparam int WINDOW_BITS = LANES * WINDOW_ROWS * CODE_BITS;
  localparam int STATE_BITS = LANES * RESULT_BITS;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 14;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + TILES * TILE_SCAN_CHAINS;

endpackage
