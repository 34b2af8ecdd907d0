// Operand and write spine

module twa_spine
  import twa_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            rst_wr,
  input  logic                            scan_en,

  // operands at position 1, loads and writes at position 2, from the west band
  input  logic                            in_stream,
  input  logic                            in_swap,
  input  logic [TILES*BLOCK_BITS-1:0]     in_blocks,
  input  logic                            in_load_valid,
  input  logic                            in_load_kind,
  input  logic [8:0]                      in_load_sel,
  input  logic [TILES-1:0]                in_write_valid,
  input  logic                            in_write_first,
  input  logic                            in_write_close,
  input  logic [4:0]                      in_write_row,
  input  logic [3:0]                      in_write_blk,
  input  logic [BLOCK_BITS-1:0]           in_write_data,

  // tile inputs
  output logic [TILES-1:0]                tile_stream,
  output logic [TILES-1:0]                tile_swap,
  output logic [TILES*BLOCK_BITS-1:0]     tile_operand,
  output logic [TILES-1:0]                tile_load_valid,
  output logic [TILES-1:0]                tile_load_kind,
  output logic [TILES*9-1:0]              tile_load_sel,
  output logic [TILES-1:0]                tile_write_valid,
  output logic [TILES-1:0]                tile_write_first,
  output logic [TILES-1:0]                tile_write_close,
  output logic [TILES*5-1:0]              tile_write_row,
  output logic [TILES*4-1:0]              tile_write_blk,
  output logic [TILES*BLOCK_BITS-1:0]     tile_write_data
);

  // Stage s feeds tile column s; stage 0 is the west band itself. Each operand and write
  // data stage holds the inverse of the one before it, so that the library's flip-flops,
  // which have only an inverted output, chain without inverters.
  logic                  stream [COLUMNS];
  logic                  swap [COLUMNS];
  logic                  load_valid [COLUMNS];
  logic                  load_kind [COLUMNS];
  logic [8:0]            load_sel [COLUMNS];
  logic [TILES-1:0]      write_valid [COLUMNS];
  logic                  write_first [COLUMNS];
  logic                  write_close [COLUMNS];
  logic [4:0]            write_row [COLUMNS];
  logic [3:0]            write_blk [COLUMNS];
  logic [BLOCK_BITS-1:0] write_data [COLUMNS];
  logic [BLOCK_BITS-1:0] north [COLUMNS][COLUMNS];
  logic [BLOCK_BITS-1:0] south [COLUMNS][COLUMNS];

  assign stream[0] = in_stream;
  assign swap[0] = in_swap;
  assign load_valid[0] = in_load_valid;
  assign load_kind[0] = in_load_kind;
  assign load_sel[0] = in_load_sel;
  assign write_valid[0] = in_write_valid;
  assign write_first[0] = in_write_first;
  assign write_close[0] = in_write_close;
  assign write_row[0] = in_write_row;
  assign write_blk[0] = in_write_blk;
  assign write_data[0] = in_write_data;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_west
    assign north[0][c] = in_blocks[c*BLOCK_BITS +: BLOCK_BITS];
    assign south[0][c] = in_blocks[(c+COLUMNS)*BLOCK_BITS +: BLOCK_BITS];
  end

  // register stages east of column 0
  for (genvar s = 1; s < COLUMNS; s++) begin : g_stage
    logic operand_clock;
    logic write_clock;
    logic [TILES-1:0] write_ahead;
    logic             write_onward;

    for (genvar t = 0; t < TILES; t++) begin : g_ahead
      assign write_ahead[t] = write_valid[s-1][t] & (t % COLUMNS >= s);
    end

    assign write_onward = |write_ahead;

    always_ff @(posedge clk) begin
      if (rst) begin
        stream[s] <= 1'b0;
        swap[s] <= 1'b0;
        load_valid[s] <= 1'b0;
      end
      else begin
        stream[s] <= stream[s-1];
        swap[s] <= swap[s-1];
        load_valid[s] <= load_valid[s-1];
      end
      load_kind[s] <= load_kind[s-1];
      load_sel[s] <= load_sel[s-1];
    end

    // operands of the columns still ahead
    twa_clock_gate u_gate_operand (
      .clk         (clk),
      .enable      (stream[s-1] | rst),
      .test_enable (scan_en),
      .gclk        (operand_clock)
    );

    for (genvar c = s; c < COLUMNS; c++) begin : g_column
      always_ff @(posedge operand_clock) begin
        north[s][c] <= ~north[s-1][c];
        south[s][c] <= ~south[s-1][c];
      end
    end

    // writes to the columns still ahead
    always_ff @(posedge clk) begin
      if (rst_wr) begin
        write_valid[s] <= '0;
      end
      else begin
        write_valid[s] <= write_ahead;
      end
    end

    twa_clock_gate u_gate_write (
      .clk         (clk),
      .enable      (write_onward | rst_wr),
      .test_enable (scan_en),
      .gclk        (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_first[s] <= write_first[s-1];
      write_close[s] <= write_close[s-1];
      write_row[s] <= write_row[s-1];
      write_blk[s] <= write_blk[s-1];
      write_data[s] <= ~write_data[s-1];
    end
  end

  // tile connections
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int C = t % COLUMNS;

    assign tile_stream[t] = stream[C];
    assign tile_swap[t] = swap[C];
    assign tile_operand[t*BLOCK_BITS +: BLOCK_BITS] = (C % 2 == 1) ? ((t < COLUMNS) ? ~north[C][C] : ~south[C][C])
                                                                   : ((t < COLUMNS) ? north[C][C] : south[C][C]);
    assign tile_load_valid[t] = load_valid[C];
    assign tile_load_kind[t] = load_kind[C];
    assign tile_load_sel[t*9 +: 9] = load_sel[C];
    assign tile_write_valid[t] = write_valid[C][t];
    assign tile_write_first[t] = write_first[C];
    assign tile_write_close[t] = write_close[C];
    assign tile_write_row[t*5 +: 5] = write_row[C];
    assign tile_write_blk[t*4 +: 4] = write_blk[C];
    assign tile_write_data[t*BLOCK_BITS +: BLOCK_BITS] = (C % 2 == 1) ? ~write_data[C] : write_data[C];
  end

endmodule
