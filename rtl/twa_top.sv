// Weight array top level

module twa_top
  import twa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pclk,
  input  logic                          presetn,

  input  logic                          op_valid,
  input  logic                          op_stream,
  input  logic                          op_swap,
  input  logic [1:0]                    op_load,
  input  logic [8:0]                    op_sel,
  input  logic [2111:0]                 op_data,
  output logic                          op_ready,
  output logic                          op_loaded,

  input  logic                          wr_valid,
  input  logic [2:0]                    wr_tile,
  input  logic [4:0]                    wr_row,
  input  logic [3:0]                    wr_blk,
  input  logic [263:0]                  wr_data,
  output logic                          wr_ready,

  output logic                          res_valid,
  output logic                          res_kind,
  output logic [8*twa_pkg::LANES*32-1:0] res_data,

  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // West band

  logic                        west_stream;
  logic                        west_swap;
  logic                        west_kind;
  logic [TILES*BLOCK_BITS-1:0] west_blocks;
  logic                        west_load_valid;
  logic                        west_load_kind;
  logic [8:0]                  west_load_sel;
  logic [TILES-1:0]            west_write_valid;
  logic                        west_write_first;
  logic                        west_write_close;
  logic [4:0]                  west_write_row;
  logic [3:0]                  west_write_blk;
  logic [BLOCK_BITS-1:0]       west_write_data;
  logic [TILES-1:0]            tile_rst;
  logic [TILES-1:0]            tile_rst_wr;
  logic                        spine_rst;
  logic                        spine_rst_wr;
  logic                        reduce_rst;
  logic                        east_rst;
  logic                        register_rst;
  logic [3:0]                  core_status;
  logic [3:0]                  errors;
  logic [31:0]                 stream_count;
  logic [31:0]                 write_count;
  logic [3:0]                  error_clear;

  twa_west u_west (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_stream       (op_stream),
    .op_swap         (op_swap),
    .op_load         (op_load),
    .op_sel          (op_sel),
    .op_data         (op_data),
    .op_ready        (op_ready),
    .op_loaded       (op_loaded),
    .wr_valid        (wr_valid),
    .wr_tile         (wr_tile),
    .wr_row          (wr_row),
    .wr_blk          (wr_blk),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .out_stream      (west_stream),
    .out_swap        (west_swap),
    .out_kind        (west_kind),
    .out_blocks      (west_blocks),
    .out_load_valid  (west_load_valid),
    .out_load_kind   (west_load_kind),
    .out_load_sel    (west_load_sel),
    .out_write_valid (west_write_valid),
    .out_write_first (west_write_first),
    .out_write_close (west_write_close),
    .out_write_row   (west_write_row),
    .out_write_blk   (west_write_blk),
    .out_write_data  (west_write_data),
    .tile_rst        (tile_rst),
    .tile_rst_wr     (tile_rst_wr),
    .spine_rst       (spine_rst),
    .spine_rst_wr    (spine_rst_wr),
    .reduce_rst      (reduce_rst),
    .east_rst        (east_rst),
    .register_rst    (register_rst),
    .core_status     (core_status),
    .errors          (errors),
    .stream_count    (stream_count),
    .write_count     (write_count),
    .error_clear     (error_clear)
  );

  // Spine

  logic [TILES-1:0]            tile_stream;
  logic [TILES-1:0]            tile_swap;
  logic [TILES*BLOCK_BITS-1:0] tile_operand;
  logic [TILES-1:0]            tile_load_valid;
  logic [TILES-1:0]            tile_load_kind;
  logic [TILES*9-1:0]          tile_load_sel;
  logic [TILES-1:0]            tile_write_valid;
  logic [TILES-1:0]            tile_write_first;
  logic [TILES-1:0]            tile_write_close;
  logic [TILES*5-1:0]          tile_write_row;
  logic [TILES*4-1:0]          tile_write_blk;
  logic [TILES*BLOCK_BITS-1:0] tile_write_data;

  twa_spine u_spine (
    .clk              (clk),
    .rst              (spine_rst),
    .rst_wr           (spine_rst_wr),
    .scan_en          (scan_en),
    .in_stream        (west_stream),
    .in_swap          (west_swap),
    .in_blocks        (west_blocks),
    .in_load_valid    (west_load_valid),
    .in_load_kind     (west_load_kind),
    .in_load_sel      (west_load_sel),
    .in_write_valid   (west_write_valid),
    .in_write_first   (west_write_first),
    .in_write_close   (west_write_close),
    .in_write_row     (west_write_row),
    .in_write_blk     (west_write_blk),
    .in_write_data    (west_write_data),
    .tile_stream      (tile_stream),
    .tile_swap        (tile_swap),
    .tile_operand     (tile_operand),
    .tile_load_valid  (tile_load_valid),
    .tile_load_kind   (tile_load_kind),
    .tile_load_sel    (tile_load_sel),
    .tile_write_valid (tile_write_valid),
    .tile_write_first (tile_write_first),
    .tile_write_close (tile_write_close),
    .tile_write_row   (tile_write_row),
    .tile_write_blk   (tile_write_blk),
    .tile_write_data  (tile_write_data)
  );

  // Tiles

  logic [TILES-1:0]       tile_valid;
  logic [RESULT_BITS-1:0] tile_results;

  twa_tile u_tile_0 (
    .clk       (clk),
    .rst       (tile_rst[0]),
    .rst_wr    (tile_rst_wr[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:0]),
    .scan_out  (scan_out[7:0]),
    .op_stream (tile_stream[0]),
    .op_swap   (tile_swap[0]),
    .op_data   (tile_operand[0*BLOCK_BITS +: BLOCK_BITS]),
    .ld_valid  (tile_load_valid[0]),
    .ld_kind   (tile_load_kind[0]),
    .ld_sel    (tile_load_sel[0*9 +: 9]),
    .wr_valid  (tile_write_valid[0]),
    .wr_first  (tile_write_first[0]),
    .wr_close  (tile_write_close[0]),
    .wr_row    (tile_write_row[0*5 +: 5]),
    .wr_blk    (tile_write_blk[0*4 +: 4]),
    .wr_data   (tile_write_data[0*BLOCK_BITS +: BLOCK_BITS]),
    .res_valid (tile_valid[0]),
    .res_data  (tile_results[0*LANES*32 +: LANES*32])
  );

  twa_tile u_tile_1 (
    .clk       (clk),
    .rst       (tile_rst[1]),
    .rst_wr    (tile_rst_wr[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:8]),
    .scan_out  (scan_out[15:8]),
    .op_stream (tile_stream[1]),
    .op_swap   (tile_swap[1]),
    .op_data   (tile_operand[1*BLOCK_BITS +: BLOCK_BITS]),
    .ld_valid  (tile_load_valid[1]),
    .ld_kind   (tile_load_kind[1]),
    .ld_sel    (tile_load_sel[1*9 +: 9]),
    .wr_valid  (tile_write_valid[1]),
    .wr_first  (tile_write_first[1]),
    .wr_close  (tile_write_close[1]),
    .wr_row    (tile_write_row[1*5 +: 5]),
    .wr_blk    (tile_write_blk[1*4 +: 4]),
    .wr_data   (tile_write_data[1*BLOCK_BITS +: BLOCK_BITS]),
    .res_valid (tile_valid[1]),
    .res_data  (tile_results[1*LANES*32 +: LANES*32])
  );

  twa_tile u_tile_2 (
    .clk       (clk),
    .rst       (tile_rst[2]),
    .rst_wr    (tile_rst_wr[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:16]),
    .scan_out  (scan_out[23:16]),
    .op_stream (tile_stream[2]),
    .op_swap   (tile_swap[2]),
    .op_data   (tile_operand[2*BLOCK_BITS +: BLOCK_BITS]),
    .ld_valid  (tile_load_valid[2]),
    .ld_kind   (tile_load_kind[2]),
    .ld_sel    (tile_load_sel[2*9 +: 9]),
    .wr_valid  (tile_write_valid[2]),
    .wr_first  (tile_write_first[2]),
    .wr_close  (tile_write_close[2]),
    .wr_row    (tile_write_row[2*5 +: 5]),
    .wr_blk    (tile_write_blk[2*4 +: 4]),
    .wr_data   (tile_write_data[2*BLOCK_BITS +: BLOCK_BITS]),
    .res_valid (tile_valid[2]),
    .res_data  (tile_results[2*LANES*32 +: LANES*32])
  );

  twa_tile u_tile_3 (
    .clk       (clk),
    .rst       (tile_rst[3]),
    .rst_wr    (tile_rst_wr[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:24]),
    .scan_out  (scan_out[31:24]),
    .op_stream (tile_stream[3]),
    .op_swap   (tile_swap[3]),
    .op_data   (tile_operand[3*BLOCK_BITS +: BLOCK_BITS]),
    .ld_valid  (tile_load_valid[3]),
    .ld_kind   (tile_load_kind[3]),
    .ld_sel    (tile_load_sel[3*9 +: 9]),
    .wr_valid  (tile_write_valid[3]),
    .wr_first  (tile_write_first[3]),
    .wr_close  (tile_write_close[3]),
    .wr_row    (tile_write_row[3*5 +: 5]),
    .wr_blk    (tile_write_blk[3*4 +: 4]),
    .wr_data   (tile_write_data[3*BLOCK_BITS +: BLOCK_BITS]),
    .res_valid (tile_valid[3]),
    .res_data  (tile_results[3*LANES*32 +: LANES*32])
  );

  twa_tile u_tile_4 (
    .clk       (clk),
    .rst       (tile_rst[4]),
    .rst_wr    (tile_rst_wr[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[39:32]),
    .scan_out  (scan_out[39:32]),
    .op_stream (tile_stream[4]),
    .op_swap   (tile_swap[4]),
    .op_data   (tile_operand[4*BLOCK_BITS +: BLOCK_BITS]),
    .ld_valid  (tile_load_valid[4]),
    .ld_kind   (tile_load_kind[4]),
    .ld_sel    (tile_load_sel[4*9 +: 9]),
    .wr_valid  (tile_write_valid[4]),
    .wr_first  (tile_write_first[4]),
    .wr_close  (tile_write_close[4]),
    .wr_row    (tile_write_row[4*5 +: 5]),
    .wr_blk    (tile_write_blk[4*4 +: 4]),
    .wr_data   (tile_write_data[4*BLOCK_BITS +: BLOCK_BITS]),
    .res_valid (tile_valid[4]),
    .res_data  (tile_results[4*LANES*32 +: LANES*32])
  );

  twa_tile u_tile_5 (
    .clk       (clk),
    .rst       (tile_rst[5]),
    .rst_wr    (tile_rst_wr[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[47:40]),
    .scan_out  (scan_out[47:40]),
    .op_stream (tile_stream[5]),
    .op_swap   (tile_swap[5]),
    .op_data   (tile_operand[5*BLOCK_BITS +: BLOCK_BITS]),
    .ld_valid  (tile_load_valid[5]),
    .ld_kind   (tile_load_kind[5]),
    .ld_sel    (tile_load_sel[5*9 +: 9]),
    .wr_valid  (tile_write_valid[5]),
    .wr_first  (tile_write_first[5]),
    .wr_close  (tile_write_close[5]),
    .wr_row    (tile_write_row[5*5 +: 5]),
    .wr_blk    (tile_write_blk[5*4 +: 4]),
    .wr_data   (tile_write_data[5*BLOCK_BITS +: BLOCK_BITS]),
    .res_valid (tile_valid[5]),
    .res_data  (tile_results[5*LANES*32 +: LANES*32])
  );

  twa_tile u_tile_6 (
    .clk       (clk),
    .rst       (tile_rst[6]),
    .rst_wr    (tile_rst_wr[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[55:48]),
    .scan_out  (scan_out[55:48]),
    .op_stream (tile_stream[6]),
    .op_swap   (tile_swap[6]),
    .op_data   (tile_operand[6*BLOCK_BITS +: BLOCK_BITS]),
    .ld_valid  (tile_load_valid[6]),
    .ld_kind   (tile_load_kind[6]),
    .ld_sel    (tile_load_sel[6*9 +: 9]),
    .wr_valid  (tile_write_valid[6]),
    .wr_first  (tile_write_first[6]),
    .wr_close  (tile_write_close[6]),
    .wr_row    (tile_write_row[6*5 +: 5]),
    .wr_blk    (tile_write_blk[6*4 +: 4]),
    .wr_data   (tile_write_data[6*BLOCK_BITS +: BLOCK_BITS]),
    .res_valid (tile_valid[6]),
    .res_data  (tile_results[6*LANES*32 +: LANES*32])
  );

  twa_tile u_tile_7 (
    .clk       (clk),
    .rst       (tile_rst[7]),
    .rst_wr    (tile_rst_wr[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[63:56]),
    .scan_out  (scan_out[63:56]),
    .op_stream (tile_stream[7]),
    .op_swap   (tile_swap[7]),
    .op_data   (tile_operand[7*BLOCK_BITS +: BLOCK_BITS]),
    .ld_valid  (tile_load_valid[7]),
    .ld_kind   (tile_load_kind[7]),
    .ld_sel    (tile_load_sel[7*9 +: 9]),
    .wr_valid  (tile_write_valid[7]),
    .wr_first  (tile_write_first[7]),
    .wr_close  (tile_write_close[7]),
    .wr_row    (tile_write_row[7*5 +: 5]),
    .wr_blk    (tile_write_blk[7*4 +: 4]),
    .wr_data   (tile_write_data[7*BLOCK_BITS +: BLOCK_BITS]),
    .res_valid (tile_valid[7]),
    .res_data  (tile_results[7*LANES*32 +: LANES*32])
  );

  // top chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

  // Reduction and east band
  // Result timing comes from the tags in the east band, so the tiles' own
  // res_valid outputs are not needed here.

  logic [RESULT_BITS-1:0] captured;
  logic [22:12]           reduce_enable;
  logic [LANES*32-1:0]    reduced;

  twa_reduce u_reduce (
    .clk          (clk),
    .rst          (reduce_rst),
    .scan_en      (scan_en),
    .captured     (captured),
    .enable       (reduce_enable),
    .reduced      (reduced)
  );

  twa_east u_east (
    .clk           (clk),
    .rst           (east_rst),
    .scan_en       (scan_en),
    .in_stream     (west_stream),
    .in_kind       (west_kind),
    .tile_results  (tile_results),
    .reduced       (reduced),
    .captured      (captured),
    .reduce_enable (reduce_enable),
    .res_valid     (res_valid),
    .res_kind      (res_kind),
    .res_data      (res_data)
  );

  // APB registers

  logic        prst;
  logic        core_start;
  logic        core_write;
  logic [1:0]  core_index;
  logic [3:0]  core_wdata;
  logic        core_idle;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        core_in_reset;

  twa_apb u_apb (
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .prst          (prst),
    .core_start    (core_start),
    .core_write    (core_write),
    .core_index    (core_index),
    .core_wdata    (core_wdata),
    .core_idle     (core_idle),
    .core_done     (core_done),
    .core_error    (core_error),
    .core_rdata    (core_rdata),
    .core_in_reset (core_in_reset)
  );

  twa_cdc u_cdc (
    .pclk          (pclk),
    .prst          (prst),
    .start         (core_start),
    .write         (core_write),
    .index         (core_index),
    .wdata         (core_wdata),
    .idle          (core_idle),
    .done          (core_done),
    .error         (core_error),
    .rdata         (core_rdata),
    .core_in_reset (core_in_reset),
    .clk           (clk),
    .rst           (register_rst),
    .core_status   (core_status),
    .errors        (errors),
    .stream_count  (stream_count),
    .write_count   (write_count),
    .error_clear   (error_clear)
  );

endmodule
