// East band

module twa_east
  import twa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // position 1 from the west band
  input  logic                        in_stream,
  input  logic                        in_kind,

  // tile results (column c registered at position c + 11) and the reduced sums (position 23)
  input  logic [RESULT_BITS-1:0]      tile_results,
  input  logic [LANES*32-1:0]         reduced,

  // column results registered at position c + 12, and transposed valids by position
  output logic [RESULT_BITS-1:0]      captured,
  output logic [22:12]                reduce_enable,

  output logic                        res_valid,
  output logic                        res_kind,
  output logic [RESULT_BITS-1:0]      res_data
);

  localparam int LAST = LAT - 1;
  localparam int COLUMN_BITS = 2 * LANES * 32;

  // result tags along the array
  logic [LAST:1] tag_valid;
  logic [LAST:1] tag_kind;

  assign tag_valid[1] = in_stream;
  assign tag_kind[1] = in_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid[LAST:2] <= '0;
    end
    else begin
      tag_valid[LAST:2] <= tag_valid[LAST-1:1];
    end
    tag_kind[LAST:2] <= tag_kind[LAST-1:1];
  end

  assign reduce_enable = tag_valid[22:12] & tag_kind[22:12];

  // capture every column's results, then delay forward results to position 23
  // The capture register also feeds the reduction, so no adder starts at a tile pin.
  // Each delay stage holds the inverse of the one before it: the library's flip-flops
  // have only an inverted output, so the chain then needs no inverters.
  logic [COLUMN_BITS-1:0] aligned [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int FIRST = c + 12;
    localparam int DEPTH = LAST - FIRST + 1;

    logic [DEPTH-1:0][COLUMN_BITS-1:0] delay;

    for (genvar d = 0; d < DEPTH; d++) begin : g_delay
      localparam int P = FIRST + d;

      logic delay_clock;
      logic delay_enable;

      if (d == 0) begin : g_capture
        assign delay_enable = tag_valid[P-1];
      end
      else begin : g_forward
        assign delay_enable = tag_valid[P-1] & !tag_kind[P-1];
      end

      twa_clock_gate u_gate (
        .clk         (clk),
        .enable      (delay_enable | rst),
        .test_enable (scan_en),
        .gclk        (delay_clock)
      );

      if (d == 0) begin : g_first
        always_ff @(posedge delay_clock) begin
          delay[d] <= {tile_results[(c+COLUMNS)*LANES*32 +: LANES*32], tile_results[c*LANES*32 +: LANES*32]};
        end
      end
      else begin : g_next
        always_ff @(posedge delay_clock) begin
          delay[d] <= ~delay[d-1];
        end
      end
    end

    assign aligned[c] = (DEPTH % 2 == 0) ? ~delay[DEPTH-1] : delay[DEPTH-1];
    assign captured[c*LANES*32 +: LANES*32] = delay[0][LANES*32-1:0];
    assign captured[(c+COLUMNS)*LANES*32 +: LANES*32] = delay[0][COLUMN_BITS-1:LANES*32];
  end

  // assemble the slots
  logic [RESULT_BITS-1:0] forward;
  logic [RESULT_BITS-1:0] transposed;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_slot
    assign forward[c*LANES*32 +: LANES*32] = aligned[c][LANES*32-1:0];
    assign forward[(c+COLUMNS)*LANES*32 +: LANES*32] = aligned[c][COLUMN_BITS-1:LANES*32];
  end

  assign transposed = {{(RESULT_BITS-LANES*32){1'b0}}, reduced};

  // output register at position 24
  logic output_clock;

  twa_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (tag_valid[LAST] | rst),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_kind <= 1'b0;
    end
    else begin
      res_valid <= tag_valid[LAST];
      res_kind <= tag_kind[LAST];
    end
  end

  always_ff @(posedge output_clock) begin
    res_data <= tag_kind[LAST] ? transposed : forward;
  end

endmodule
