// Carry-save adder level

module twa_lane_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 30,
  parameter int OUT_ROWS = 2 * (ROWS / 3) + ROWS % 3
) (
  input  logic [ROWS*WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS*WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS / 3;

  // compress each group of three rows
  for (genvar g = 0; g < GROUPS; g++) begin : g_compress
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    logic [WIDTH-2:0] majority;

    assign first = rows_in[(3*g)*WIDTH +: WIDTH];
    assign second = rows_in[(3*g+1)*WIDTH +: WIDTH];
    assign third = rows_in[(3*g+2)*WIDTH +: WIDTH];
    assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);

    assign rows_out[(2*g)*WIDTH +: WIDTH] = first ^ second ^ third;
    assign rows_out[(2*g+1)*WIDTH +: WIDTH] = {majority, 1'b0};
  end

  // pass the remaining rows
  for (genvar r = 0; r < ROWS % 3; r++) begin : g_pass
    assign rows_out[(2*GROUPS+r)*WIDTH +: WIDTH] = rows_in[(3*GROUPS+r)*WIDTH +: WIDTH];
  end

endmodule
