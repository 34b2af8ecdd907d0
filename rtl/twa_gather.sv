// Load gather and column byte select

module twa_gather #(
  parameter int LANES = twa_pkg::LANES
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic [3:0][127:0]            weight_rdata,
  input  logic [31:0]                  row_scale_rdata,
  input  logic [31:0]                  column_scale_rdata,

  input  logic                         capture_weights,
  input  logic                         capture_column_scales,
  input  logic                         capture_select,
  input  logic [LANES-1:0]             capture_lane_scale,
  input  logic [LANES-1:0][1:0]        lane_sram,
  input  logic [LANES-1:0][3:0]        lane_byte,
  input  logic [LANES-1:0][1:0]        lane_scale_byte,

  output logic [LANES-1:0][127:0]      row_word,
  output logic [LANES-1:0][7:0]        row_scale,
  output logic [LANES-1:0][3:0][7:0]   column_element,
  output logic [3:0][7:0]              column_row_scale,
  output logic [LANES-1:0][3:0][7:0]   column_scale
);

  // SRAM read data registers
  logic [3:0][127:0] weight_word;
  logic [3:0][7:0]   row_scale_word;
  logic [3:0][7:0]   column_scale_word;
  logic              weight_clock;
  logic              column_scale_clock;

  twa_clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (capture_weights | rst),
    .test_enable (scan_en),
    .gclk        (weight_clock)
  );

  twa_clock_gate u_gate_column_scale (
    .clk         (clk),
    .enable      (capture_column_scales | rst),
    .test_enable (scan_en),
    .gclk        (column_scale_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight_word <= weight_rdata;
    row_scale_word <= row_scale_rdata;
  end

  always_ff @(posedge column_scale_clock) begin
    column_scale_word <= column_scale_rdata;
  end

  // Row path words
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_word[lane] = weight_word[lane_sram[lane]];
      row_scale[lane] = row_scale_word[lane_sram[lane]];
    end
  end

  // Column bytes ahead of the requantizers
  logic select_clock;

  twa_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (capture_select | rst),
    .test_enable (scan_en),
    .gclk        (select_clock)
  );

  always_ff @(posedge select_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int sram = 0; sram < 4; sram++) begin
        column_element[lane][sram] <= weight_word[sram][8*lane_byte[lane] +: 8];
      end
    end
    column_row_scale <= row_scale_word;
  end

  // Column scales of the lanes
  // Keep one copy for each requantizer, because the scale difference
  // starts the requantizer's longest path.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (capture_lane_scale[lane]) begin
        for (int row = 0; row < 4; row++) begin
          column_scale[lane][row] <= column_scale_word[lane_scale_byte[lane]];
        end
      end
    end
  end

endmodule
