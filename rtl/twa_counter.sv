// Wrapping event counter

module twa_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        increment,
  output logic [31:0] count
);

  // The upper half steps on a registered flag of the lower half being all ones,
  // which keeps the carry chain at 16 bits and both halves consistent.
  logic low_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 32'd0;
      low_full <= 1'b0;
    end
    else if (increment) begin
      count[15:0] <= count[15:0] + 16'd1;
      low_full <= count[15:0] == 16'hFFFE;
      if (low_full) begin
        count[31:16] <= count[31:16] + 16'd1;
      end
    end
  end

endmodule
