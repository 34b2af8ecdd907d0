// Lane fill data registers

module twa_fill #(
  parameter int LANES = twa_pkg::LANES
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        column,
  input  logic                        load_row_word,
  input  logic                        load_column_word,
  input  logic [LANES-1:0]            load_scale,
  input  logic [LANES-1:0][127:0]     row_word,
  input  logic [LANES-1:0][7:0]       row_scale,
  input  logic [LANES-1:0][31:0]      column_bytes,
  input  logic [LANES-1:0][3:0][7:0]  column_scale,

  output logic [LANES-1:0][255:0]     fill_data,
  output logic [LANES-1:0][7:0]       fill_scale
);

  logic [LANES-1:0][127:0] row_data;
  logic [LANES-1:0][31:0]  column_data;
  logic                    row_clock;
  logic                    column_clock;

  twa_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (load_row_word | rst),
    .test_enable (scan_en),
    .gclk        (row_clock)
  );

  twa_clock_gate u_gate_column (
    .clk         (clk),
    .enable      (load_column_word | rst),
    .test_enable (scan_en),
    .gclk        (column_clock)
  );

  always_ff @(posedge row_clock) begin
    row_data <= row_word;
  end

  // Register the requantizer outputs without a multiplexer in front, because
  // the requantizer takes most of the cycle.
  always_ff @(posedge column_clock) begin
    column_data <= column_bytes;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (load_scale[lane]) begin
        fill_scale[lane] <= load_column_word ? column_scale[lane][0] : row_scale[lane];
      end
    end
  end

  // Select by load kind, which holds for the whole load
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (column) begin
        fill_data[lane] = {8{column_data[lane]}};
      end
      else begin
        fill_data[lane] = {row_data[lane], row_data[lane]};
      end
    end
  end

endmodule
