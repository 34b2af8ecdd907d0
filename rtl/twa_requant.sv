// E4M3 requantizer

module twa_requant (
  input  logic [7:0] element,
  input  logic [7:0] row_scale,
  input  logic [7:0] col_scale,
  output logic [7:0] result
);

  // normalize the significand
  // The base exponent counts subnormals below 1 (0, -1 or -2), so that the output
  // field is base + row scale - column scale in every case.
  logic       normal;
  logic [3:0] significand;
  logic [4:0] base;

  assign normal = element[6:3] != 4'd0;

  always_comb begin
    if (normal) begin
      significand = {1'b1, element[2:0]};
      base = {1'b0, element[6:3]};
    end else if (element[2]) begin
      significand = {element[2:0], 1'b0};
      base = 5'd0;
    end else if (element[1]) begin
      significand = {element[1:0], 2'b00};
      base = 5'h1F;
    end else begin
      significand = {element[0], 3'b000};
      base = 5'h1E;
    end
  end

  // subtract the scales
  logic [9:0] difference;
  logic [5:0] difference_high;

  assign difference = {2'b00, row_scale} - {2'b00, col_scale};
  assign difference_high = difference[9:4];

  // add the low nibble
  logic [4:0] low_sum;
  logic [1:0] adjust;

  assign low_sum = {1'b0, base[3:0]} + {1'b0, difference[3:0]};

  // The high part of the field is difference_high - 1, + 0 or + 1. Its tests are
  // taken on difference_high for all three cases and picked by the adjustment.
  localparam logic [1:0] ADJUST_DOWN = 2'd0;
  localparam logic [1:0] ADJUST_NONE = 2'd1;
  localparam logic [1:0] ADJUST_UP = 2'd2;

  always_comb begin
    if (base[4] && !low_sum[4]) begin
      adjust = ADJUST_DOWN;
    end else if (base[4] == low_sum[4]) begin
      adjust = ADJUST_NONE;
    end else begin
      adjust = ADJUST_UP;
    end
  end

  logic high_positive;
  logic high_zero;
  logic high_minus_one;

  always_comb begin
    case (adjust)
      ADJUST_DOWN: begin
        high_positive = ~difference_high[5] & (difference_high >= 6'd2);
        high_zero = difference_high == 6'd1;
        high_minus_one = difference_high == 6'd0;
      end
      ADJUST_UP: begin
        high_positive = ~difference_high[5];
        high_zero = difference_high == 6'h3F;
        high_minus_one = difference_high == 6'h3E;
      end
      default: begin
        high_positive = ~difference_high[5] & (difference_high != 6'd0);
        high_zero = difference_high == 6'd0;
        high_minus_one = difference_high == 6'h3F;
      end
    endcase
  end

  // classify the field
  logic [3:0] field;
  logic       saturate;
  logic       in_range;
  logic       far_below;

  assign field = low_sum[3:0];
  assign saturate = high_positive | (high_zero & (field == 4'd15) & (significand == 4'd15));
  assign in_range = high_zero & (field != 4'd0);
  assign far_below = ~high_positive & ~high_zero & ~(high_minus_one & field[3] & field[2]);

  // round a subnormal output
  // The significand is shifted right by 1 - field, and every shift past 5 rounds to zero.
  logic [2:0] shift;
  logic [7:0] shifted;
  logic       round_up;
  logic [3:0] subnormal;

  assign shift = far_below ? 3'd5 : 3'd1 - field[2:0];
  assign shifted = {significand, 4'd0} >> shift;
  assign round_up = shifted[3] & ((|shifted[2:0]) | shifted[4]);
  assign subnormal = shifted[7:4] + {3'd0, round_up};

  // select the result
  always_comb begin
    if ((row_scale == 8'hFF) || (col_scale == 8'hFF) || (element[6:0] == 7'h7F)) begin
      result = twa_pkg::E4M3_NAN;
    end else if (element[6:0] == 7'd0) begin
      result = element;
    end else if (saturate) begin
      result = {element[7], 7'h7E};
    end else if (in_range) begin
      result = {element[7], field, significand[2:0]};
    end else begin
      result = {element[7], 3'd0, subnormal};
    end
  end

endmodule
