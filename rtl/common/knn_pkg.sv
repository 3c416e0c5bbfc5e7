// ==============================================================
//  knn_pkg.sv   shared sizes and field positions
// ==============================================================

package knn_pkg;

  // Sizing
  localparam int LANES        = 4;
  localparam int PARTITIONS   = 4;
  localparam int MAX_POINTS   = 1024;
  localparam int MAX_QUERIES  = 256;
  localparam int CELLS        = 512;
  localparam int HEAP_SLOTS   = 8;
  localparam int HEAP_DEPTH   = 16;

  // Widths
  localparam int COORD_W      = 16;
  localparam int INDEX_W      = 10;
  localparam int CELL_W       = 9;
  localparam int OFFSET_W     = 11;
  localparam int DIST_W       = 34;
  localparam int KEY_W        = DIST_W + INDEX_W;
  localparam int K_W          = 5;
  localparam int SHIFT_W      = 4;
  localparam int TAG_W        = 16;

  // Record fields on out_data and res_data
  localparam int REC_TAG_LSB  = 0;
  localparam int REC_IDX_LSB  = 16;
  localparam int REC_DIST_LSB = 26;
  localparam int REC_VALID    = 60;

  // Point and query beats
  localparam int X_LSB        = 0;
  localparam int Y_LSB        = 16;
  localparam int Z_LSB        = 32;
  localparam int TAG_LSB      = 48;
  localparam int PIDX_LSB     = 48;

endpackage
