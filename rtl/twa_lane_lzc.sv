// Leading zero counter

module twa_lane_lzc (
  input  logic [31:0] value,
  output logic [4:0]  count,
  output logic        zero
);

  logic [15:0] any_2;
  logic [0:0]  zeros_2 [16];
  logic [7:0]  any_4;
  logic [1:0]  zeros_4 [8];
  logic [3:0]  any_8;
  logic [2:0]  zeros_8 [4];
  logic [1:0]  any_16;
  logic [3:0]  zeros_16 [2];

  // count within pairs
  for (genvar g = 0; g < 16; g++) begin : g_pair
    assign any_2[g] = value[2*g+1] | value[2*g];
    assign zeros_2[g] = ~value[2*g+1];
  end

  // merge into groups of four
  for (genvar g = 0; g < 8; g++) begin : g_four
    assign any_4[g] = any_2[2*g+1] | any_2[2*g];
    assign zeros_4[g] = any_2[2*g+1] ? {1'b0, zeros_2[2*g+1]} : {1'b1, zeros_2[2*g]};
  end

  // merge into groups of eight
  for (genvar g = 0; g < 4; g++) begin : g_eight
    assign any_8[g] = any_4[2*g+1] | any_4[2*g];
    assign zeros_8[g] = any_4[2*g+1] ? {1'b0, zeros_4[2*g+1]} : {1'b1, zeros_4[2*g]};
  end

  // merge into halves
  for (genvar g = 0; g < 2; g++) begin : g_half
    assign any_16[g] = any_8[2*g+1] | any_8[2*g];
    assign zeros_16[g] = any_8[2*g+1] ? {1'b0, zeros_8[2*g+1]} : {1'b1, zeros_8[2*g]};
  end

  // merge the halves
  assign count = any_16[1] ? {1'b0, zeros_16[1]} : {1'b1, zeros_16[0]};
  assign zero = ~(any_16[1] | any_16[0]);

endmodule
