// Population count of 32 bits

module twa_lane_count (
  input  logic [31:0] bits,
  output logic [5:0]  count
);

  logic [1:0] count_2 [16];
  logic [2:0] count_4 [8];
  logic [3:0] count_8 [4];
  logic [4:0] count_16 [2];

  // add pairs
  for (genvar g = 0; g < 16; g++) begin : g_pair
    assign count_2[g] = {1'b0, bits[2*g+1]} + {1'b0, bits[2*g]};
  end

  // add groups of four
  for (genvar g = 0; g < 8; g++) begin : g_four
    assign count_4[g] = {1'b0, count_2[2*g+1]} + {1'b0, count_2[2*g]};
  end

  // add groups of eight
  for (genvar g = 0; g < 4; g++) begin : g_eight
    assign count_8[g] = {1'b0, count_4[2*g+1]} + {1'b0, count_4[2*g]};
  end

  // add halves
  for (genvar g = 0; g < 2; g++) begin : g_half
    assign count_16[g] = {1'b0, count_8[2*g+1]} + {1'b0, count_8[2*g]};
  end

  assign count = {1'b0, count_16[1]} + {1'b0, count_16[0]};

endmodule
