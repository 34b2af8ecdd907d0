// Two tile copies in a chain
module twa_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire mid;
  twa_tile u_tile_0 (.clk(clk), .d(in), .q(mid));
  twa_tile u_tile_1 (.clk(clk), .d(mid), .q(out));
endmodule
