// Maximum of a group

module twa_lane_max #(
  parameter int COUNT = 4,
  parameter int WIDTH = 6
) (
  input  logic [COUNT*WIDTH-1:0] values,
  output logic [WIDTH-1:0]       maximum
);

  // Comparison from a prefix tree over the bits
  // The operator alone gave a ripple of majority gates, one a bit.
  function automatic logic not_less(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y);
    logic [WIDTH-1:0] greater;
    logic [WIDTH-1:0] equal;
    int               pair;

    greater = x & ~y;
    equal = ~(x ^ y);
    for (int level = 0; level < $clog2(WIDTH); level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i[level]) begin
          pair = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
          greater[i] = greater[i] | (equal[i] & greater[pair]);
          equal[i] = equal[i] & equal[pair];
        end
      end
    end
    // The result is assigned to the function's name because Yosys's Verilog
    // reader rejects return, and the register check would then fall back on a
    // reader that names array registers unlike synthesis.
    not_less = greater[WIDTH-1] | equal[WIDTH-1];
  endfunction

  // compare every pair at once
  // The lowest index wins a tie, so exactly one value is selected.
  logic [COUNT-1:0] not_below [COUNT];
  logic [COUNT-1:0] winner;

  for (genvar i = 0; i < COUNT; i++) begin : g_row
    for (genvar j = 0; j < COUNT; j++) begin : g_column
      if (i == j) begin : g_self
        assign not_below[i][j] = 1'b1;
      end else if (i < j) begin : g_upper
        assign not_below[i][j] = not_less(values[i*WIDTH +: WIDTH], values[j*WIDTH +: WIDTH]);
      end else begin : g_lower
        assign not_below[i][j] = ~not_below[j][i];
      end
    end

    assign winner[i] = &not_below[i];
  end

  // select the winner
  always_comb begin
    maximum = '0;
    for (int i = 0; i < COUNT; i++) begin
      maximum = maximum | (values[i*WIDTH +: WIDTH] & {WIDTH{winner[i]}});
    end
  end

endmodule
