// Cross-tile reduction

module twa_reduce
  import twa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [RESULT_BITS-1:0]  captured,
  input  logic [20:12]            enable,
  output logic [LANES*32-1:0]     reduced
);

  // The tile results arrive registered at position c + 12. The transport stage of the
  // second level is spent inside the right adder, so every adder starts at a register.

  // gated clocks of the alignment registers
  logic delay_clock_15;
  logic delay_clock_17;
  logic delay_clock_18;
  logic delay_clock_19;

  twa_clock_gate u_gate_15 (.clk(clk), .enable(enable[14] | rst), .test_enable(scan_en), .gclk(delay_clock_15));
  twa_clock_gate u_gate_17 (.clk(clk), .enable(enable[16] | rst), .test_enable(scan_en), .gclk(delay_clock_17));
  twa_clock_gate u_gate_18 (.clk(clk), .enable(enable[17] | rst), .test_enable(scan_en), .gclk(delay_clock_18));
  twa_clock_gate u_gate_19 (.clk(clk), .enable(enable[18] | rst), .test_enable(scan_en), .gclk(delay_clock_19));

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] value [TILES];
    logic [31:0] pair [COLUMNS];
    logic [31:0] pair_0_delayed;
    logic [31:0] pair_2_delayed;
    logic [31:0] left;
    logic [31:0] right;
    logic [31:0] left_18;
    logic [31:0] left_19;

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

    // second level, left done at 17 and right at 19
    twa_fadd u_left (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .enable_first  (enable[15]),
      .enable_second (enable[16]),
      .a             (pair_0_delayed),
      .b             (pair[1]),
      .sum           (left)
    );

    twa_fadd u_right (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .enable_first  (enable[17]),
      .enable_second (enable[18]),
      .a             (pair_2_delayed),
      .b             (pair[3]),
      .sum           (right)
    );

    // carry the left half to position 19
    always_ff @(posedge delay_clock_18) begin
      left_18 <= left;
    end

    always_ff @(posedge delay_clock_19) begin
      left_19 <= left_18;
    end

    // final sum, done at position 21
    twa_fadd u_final (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .enable_first  (enable[19]),
      .enable_second (enable[20]),
      .a             (left_19),
      .b             (right),
      .sum           (reduced[l*32 +: 32])
    );
  end

endmodule
