// Array constants

`ifndef TWA_LANES
`define TWA_LANES 2
`endif

package twa_pkg;

  // sizes
  localparam int LANES = `TWA_LANES;
  localparam int TILES = 8;
  localparam int COLUMNS = 4;
  localparam int ROWS = 32;
  localparam int ELEMS = 32;
  localparam int BLOCK_BITS = 264;
  localparam int RESULT_BITS = TILES * LANES * 32;

  // pipeline
  localparam int TILE_LAT = 9;
  localparam int LAT = 24;
  localparam int WR_DRAIN = 24;
  localparam int T_FILL_ROWS = 6;
  localparam int T_FILL_COLS_OFFSET = 6;
  localparam int RESET_CYCLES = 88;
  localparam int WR_RESET_DELAY = 88;

  // scan
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CHAINS = 12;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

  // load kinds
  localparam logic [1:0] LOAD_NONE = 2'd0;
  localparam logic [1:0] LOAD_ROWS = 2'd1;
  localparam logic [1:0] LOAD_COLUMNS = 2'd2;

  // APB map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH = 12'h008;
  localparam logic [11:0] ADDR_RESET_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_STREAM_COUNT = 12'h018;
  localparam logic [11:0] ADDR_WRITE_COUNT = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5457_4131;

  // error bits
  localparam int ERR_EARLY_SWAP = 0;
  localparam int ERR_UNLOADED_SWAP = 1;
  localparam int ERR_LOAD_CODE = 2;
  localparam int ERR_ORDER = 3;

  // special values
  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [7:0] SCALE_NAN = 8'hFF;
  localparam logic [7:0] E4M3_NAN = 8'h7F;

endpackage
