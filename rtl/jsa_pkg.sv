// Sizes, field constants and operand bus codes shared by the top and the tile.
package jsa_pkg;

  // SIZING
  localparam int LANES = 3;                     // multiplier lanes per tile, 1 to 3
  localparam int TILES = 16;
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLUMNS = 4;

  // FIELD
  localparam int COEF_W = 31;
  localparam int EXT_W = 4 * COEF_W;
  localparam int ACC_W = 68;
  localparam logic [COEF_W-1:0] MODULUS = 31'h7F000001;

  // WALK
  localparam int INDEX_BITS = 28;
  localparam int HEIGHT_W = 29;
  localparam int MAX_COLUMNS = 1024;
  localparam int CHALLENGE_BEATS = 2 * INDEX_BITS;

  // PIPELINE
  localparam int MULT_CYCLES = 2;               // registered a, b to registered product
  localparam int FOLD_CYCLES = 4;               // registered sum to registered residue
  localparam int RUN_UNITS = (32 + LANES - 1) / LANES;  // units of four products a lane takes per slot step
  localparam int STEP_CYCLES = 8 * RUN_UNITS;   // one step of both slots
  localparam int FINAL_CYCLES = (LANES == 3) ? 16 : 32 / LANES;
  localparam int PAIR_CYCLES = INDEX_BITS * STEP_CYCLES + MULT_CYCLES + FOLD_CYCLES + 4 + FINAL_CYCLES;

  // OPERAND BUS
  typedef enum logic [2:0] {
    OP_NOP     = 3'd0,
    OP_WEIGHT  = 3'd1,                          // broadcast, op_slot is the bank, op_index is {a, b}
    OP_HEIGHTS = 3'd2,                          // selected tile, op_data[60:32] = t(y-1), op_data[28:0] = t(y)
    OP_VALUE   = 3'd3,                          // selected tile, op_data = folded value
    OP_START   = 3'd4,                          // broadcast, start a pair of columns
    OP_READ    = 3'd5                           // broadcast, return and clear the tile sum
  } op_code_t;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_COLUMNS = 16'h000C;
  localparam logic [15:0] ADDR_HEIGHTS = 16'h1000;
  localparam logic [15:0] ID_CODE = 16'h4A53;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 20;          // 16 through tile rows, 3 core, 1 configuration

endpackage
