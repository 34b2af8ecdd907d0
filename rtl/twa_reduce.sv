// Cross-tile reduction

module twa_reduce
  import twa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [RESULT_BITS-1:0]  captured,
  input  logic [22:12]            enable,
  output logic [LANES*32-1:0]     reduced
);

  // The tile results arrive registered at position c + 12. The second level and the final
  // adder each start at a capture register of their own, because their operands come from
  // adders across the spine.

  // gated clocks of the alignment and capture registers
  logic delay_clock_15;
  logic delay_clock_16;
  logic delay_clock_17;
  logic delay_clock_18;
  logic delay_clock_19;
  logic delay_clock_20;
  logic delay_clock_21;

  twa_clock_gate u_gate_15 (.clk(clk), .enable(enable[14] | rst), .test_enable(scan_en), .gclk(delay_clock_15));
  twa_clock_gate u_gate_16 (.clk(clk), .enable(enable[15] | rst), .test_enable(scan_en), .gclk(delay_clock_16));
  twa_clock_gate u_gate_17 (.clk(clk), .enable(enable[16] | rst), .test_enable(scan_en), .gclk(delay_clock_17));
  twa_clock_gate u_gate_18 (.clk(clk), .enable(enable[17] | rst), .test_enable(scan_en), .gclk(delay_clock_18));
  twa_clock_gate u_gate_19 (.clk(clk), .enable(enable[18] | rst), .test_enable(scan_en), .gclk(delay_clock_19));
  twa_clock_gate u_gate_20 (.clk(clk), .enable(enable[19] | rst), .test_enable(scan_en), .gclk(delay_clock_20));
  twa_clock_gate u_gate_21 (.clk(clk), .enable(enable[20] | rst), .test_enable(scan_en), .gclk(delay_clock_21));

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] value [TILES];
    logic [31:0] pair [COLUMNS];
    logic [31:0] pair_0_delayed;
    logic [31:0] pair_2_delayed;
    logic [31:0] left_a;
    logic [31:0] left_b;
    logic [31:0] right_a;
    logic [31:0] right_b;
    logic [31:0] left;
    logic [31:0] right;
    logic [31:0] left_19;
    logic [31:0] left_20;
    logic [31:0] final_a;
    logic [31:0] final_b;

    for (genvar t = 0; t < TILES; t++) begin : g_value
      assign value[t] = captured[(t*LANES+l)*32 +: 32];
    end

    // pair sums of each column, done at position c + 14
    for (genvar c = 0; c < COLUMNS; c++) begin : g_pair
      twa_fadd u_pair (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .enable_first  (enable[c+12]),
        .enable_second (enable[c+13]),
        .a             (value[c]),
        .b             (value[c+COLUMNS]),
        .sum           (pair[c])
      );
    end

    // align the second level operands
    always_ff @(posedge delay_clock_15) begin
      pair_0_delayed <= pair[0];
    end

    always_ff @(posedge delay_clock_17) begin
      pair_2_delayed <= pair[2];
    end

    // capture the second level operands
    always_ff @(posedge delay_clock_16) begin
      left_a <= pair_0_delayed;
      left_b <= pair[1];
    end

    always_ff @(posedge delay_clock_18) begin
      right_a <= pair_2_delayed;
      right_b <= pair[3];
    end

    // second level, left done at 18 and right at 20
    twa_fadd u_left (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .enable_first  (enable[16]),
      .enable_second (enable[17]),
      .a             (left_a),
      .b             (left_b),
      .sum           (left)
    );

    twa_fadd u_right (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .enable_first  (enable[18]),
      .enable_second (enable[19]),
      .a             (right_a),
      .b             (right_b),
      .sum           (right)
    );

    // carry the left half to position 20
    always_ff @(posedge delay_clock_19) begin
      left_19 <= left;
    end

    always_ff @(posedge delay_clock_20) begin
      left_20 <= left_19;
    end

    // capture the final operands
    always_ff @(posedge delay_clock_21) begin
      final_a <= left_20;
      final_b <= right;
    end

    // final sum, done at position 23
    twa_fadd u_final (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .enable_first  (enable[21]),
      .enable_second (enable[22]),
      .a             (final_a),
      .b             (final_b),
      .sum           (reduced[l*32 +: 32])
    );
  end

endmodule
