// FP32 adder

module twa_fadd (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable_first,
  input  logic        enable_second,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // classify operands
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic special_nan;
  logic special_inf;
  logic special_sign;

  assign a_nan = (a[30:23] == 8'hFF) & (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) & (b[22:0] != 23'd0);
  assign a_inf = (a[30:23] == 8'hFF) & (a[22:0] == 23'd0);
  assign b_inf = (b[30:23] == 8'hFF) & (b[22:0] == 23'd0);
  assign special_nan = a_nan | b_nan | (a_inf & b_inf & (a[31] != b[31]));
  assign special_inf = a_inf | b_inf;
  assign special_sign = a_inf ? a[31] : b[31];

  // order by exponent, both distances at once
  // A zero exponent means zero here, because no input is subnormal.
  logic [8:0]  a_ahead;
  logic [8:0]  b_ahead;
  logic        a_major;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] major_significand;
  logic [7:0]  major_exponent;
  logic        major_sign;
  logic        subtract;

  assign a_ahead = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_ahead = {1'b0, b[30:23]} - {1'b0, a[30:23]};
  assign a_major = !a_ahead[8];
  assign a_significand = {a[30:23] != 8'd0, a[22:0]};
  assign b_significand = {b[30:23] != 8'd0, b[22:0]};
  assign major_significand = a_major ? a_significand : b_significand;
  assign major_exponent = a_major ? a[30:23] : b[30:23];
  assign major_sign = a_major ? a[31] : b[31];
  assign subtract = a[31] != b[31];

  // far path: align both operands at once, then keep the minor one
  logic [26:0] a_extended;
  logic [26:0] b_extended;
  logic [26:0] a_shifted;
  logic [26:0] b_shifted;
  logic        a_sticky;
  logic        b_sticky;
  logic [26:0] aligned;
  logic [27:0] far_sum;

  assign a_extended = {a_significand, 3'b000};
  assign b_extended = {b_significand, 3'b000};
  assign b_shifted = (a_ahead[7:0] > 8'd26) ? 27'd0 : (b_extended >> a_ahead[7:0]);
  assign a_shifted = (b_ahead[7:0] > 8'd26) ? 27'd0 : (a_extended >> b_ahead[7:0]);
  assign b_sticky = (a_ahead[7:0] > 8'd26) ? (|b_extended) : (|(b_extended & ~({27{1'b1}} << a_ahead[7:0])));
  assign a_sticky = (b_ahead[7:0] > 8'd26) ? (|a_extended) : (|(a_extended & ~({27{1'b1}} << b_ahead[7:0])));
  assign aligned = a_major ? {b_shifted[26:1], b_shifted[0] | b_sticky} : {a_shifted[26:1], a_shifted[0] | a_sticky};
  assign far_sum = subtract ? ({1'b0, major_significand, 3'b000} - {1'b0, aligned})
                            : ({1'b0, major_significand, 3'b000} + {1'b0, aligned});

  // near path: every exponent relation at once, picked when the exponents are known
  // Equal exponents make a the major operand, so a negative difference flips the sign.
  logic        near_case;
  logic [25:0] near_equal;
  logic [25:0] near_equal_reverse;
  logic [25:0] near_a_ahead;
  logic [25:0] near_b_ahead;
  logic        near_flip;
  logic [24:0] near_difference;

  assign near_case = subtract & ((a_ahead == 9'd0) | (a_ahead == 9'd1) | (b_ahead == 9'd1));
  assign near_equal = {1'b0, a_significand, 1'b0} - {1'b0, b_significand, 1'b0};
  assign near_equal_reverse = {1'b0, b_significand, 1'b0} - {1'b0, a_significand, 1'b0};
  assign near_a_ahead = {1'b0, a_significand, 1'b0} - {2'b00, b_significand};
  assign near_b_ahead = {1'b0, b_significand, 1'b0} - {2'b00, a_significand};

  always_comb begin
    near_flip = 1'b0;
    if (a_ahead != 9'd0) begin
      near_difference = a_major ? near_a_ahead[24:0] : near_b_ahead[24:0];
    end
    else if (near_equal[25]) begin
      near_flip = 1'b1;
      near_difference = near_equal_reverse[24:0];
    end
    else begin
      near_difference = near_equal[24:0];
    end
  end

  // first stage registers
  logic        first_clock;
  logic [27:0] first_sum;
  logic [24:0] first_difference;
  logic        first_near;
  logic        first_near_sign;
  logic [7:0]  first_exponent;
  logic        first_sign;
  logic        first_nan;
  logic        first_inf;
  logic        first_inf_sign;

  twa_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (enable_first | rst),
    .test_enable (scan_en),
    .gclk        (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_sum <= far_sum;
    first_difference <= near_difference;
    first_near <= near_case;
    first_near_sign <= major_sign ^ near_flip;
    first_exponent <= major_exponent;
    first_sign <= major_sign;
    first_nan <= special_nan;
    first_inf <= special_inf;
    first_inf_sign <= special_sign;
  end

  // A near result below 1.0 has no bits to round; any other result takes the far path.
  logic use_near;

  assign use_near = first_near & !first_difference[24];

  // far path: round each normalization at once, then pick one
  logic        carry_case;
  logic        normal_case;
  logic        round_carry;
  logic        round_normal;
  logic        round_low;
  logic [24:0] carry_next;
  logic [24:0] normal_next;
  logic [24:0] low_next;
  logic        far_over;
  logic [22:0] far_fraction;

  assign carry_case = first_sum[27];
  assign normal_case = !first_sum[27] & first_sum[26];
  assign round_carry = first_sum[3] & (first_sum[4] | first_sum[2] | first_sum[1] | first_sum[0]);
  assign round_normal = first_sum[2] & (first_sum[3] | first_sum[1] | first_sum[0]);
  assign round_low = first_sum[1] & (first_sum[2] | first_sum[0]);
  assign carry_next = {1'b0, first_sum[27:4]} + 25'd1;
  assign normal_next = {1'b0, first_sum[26:3]} + 25'd1;
  assign low_next = {1'b0, first_sum[25:2]} + 25'd1;

  // a carry out of the rounding leaves an all-zero fraction
  always_comb begin
    if (carry_case) begin
      far_over = round_carry & carry_next[24];
      far_fraction = round_carry ? carry_next[22:0] : first_sum[26:4];
    end
    else if (normal_case) begin
      far_over = round_normal & normal_next[24];
      far_fraction = round_normal ? normal_next[22:0] : first_sum[25:3];
    end
    else begin
      far_over = round_low & low_next[24];
      far_fraction = round_low ? low_next[22:0] : first_sum[24:2];
    end
  end

  // far exponent: the major exponent moved by -1 to +2, with its range checked against constants
  logic [7:0] far_exponent;
  logic       far_overflow;
  logic       far_underflow;
  logic [1:0] exponent_step;

  always_comb begin
    if (carry_case) begin
      exponent_step = far_over ? 2'd3 : 2'd2;
    end
    else if (normal_case) begin
      exponent_step = far_over ? 2'd2 : 2'd1;
    end
    else begin
      exponent_step = far_over ? 2'd1 : 2'd0;
    end
    case (exponent_step)
      2'd0: begin
        far_exponent = first_exponent - 8'd1;
        far_overflow = 1'b0;
        far_underflow = first_exponent <= 8'd1;
      end
      2'd1: begin
        far_exponent = first_exponent;
        far_overflow = first_exponent == 8'd255;
        far_underflow = first_exponent == 8'd0;
      end
      2'd2: begin
        far_exponent = first_exponent + 8'd1;
        far_overflow = first_exponent >= 8'd254;
        far_underflow = 1'b0;
      end
      default: begin
        far_exponent = first_exponent + 8'd2;
        far_overflow = first_exponent >= 8'd253;
        far_underflow = 1'b0;
      end
    endcase
  end

  // near path: count leading zeros as a tree over pairs
  logic [31:0] padded;
  logic [15:0] zero_2;
  logic [15:0] count_2;
  logic [7:0]  zero_4;
  logic [7:0][1:0] count_4;
  logic [3:0]  zero_8;
  logic [3:0][2:0] count_8;
  logic [1:0]  zero_16;
  logic [1:0][3:0] count_16;
  logic [4:0]  leading;

  assign padded = {first_difference, 7'h7F};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      zero_2[i] = !(padded[2*i+1] | padded[2*i]);
      count_2[i] = !padded[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      zero_4[i] = zero_2[2*i+1] & zero_2[2*i];
      count_4[i] = zero_2[2*i+1] ? {1'b1, count_2[2*i]} : {1'b0, count_2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      zero_8[i] = zero_4[2*i+1] & zero_4[2*i];
      count_8[i] = zero_4[2*i+1] ? {1'b1, count_4[2*i]} : {1'b0, count_4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      zero_16[i] = zero_8[2*i+1] & zero_8[2*i];
      count_16[i] = zero_8[2*i+1] ? {1'b1, count_8[2*i]} : {1'b0, count_8[2*i+1]};
    end
    leading = zero_16[1] ? {1'b1, count_16[0]} : {1'b0, count_16[1]};
  end

  // shift by the count, its early high bits first
  logic [24:0] shift_16;
  logic [24:0] shift_8;
  logic [24:0] shift_4;
  logic [24:0] shift_2;
  logic [24:0] near_normal;
  logic        near_underflow;
  logic [7:0]  near_exponent;

  assign shift_16 = leading[4] ? {first_difference[8:0], 16'd0} : first_difference;
  assign shift_8 = leading[3] ? {shift_16[16:0], 8'd0} : shift_16;
  assign shift_4 = leading[2] ? {shift_8[20:0], 4'd0} : shift_8;
  assign shift_2 = leading[1] ? {shift_4[22:0], 2'd0} : shift_4;
  assign near_normal = leading[0] ? {shift_2[23:0], 1'b0} : shift_2;
  assign near_underflow = {3'd0, leading} >= first_exponent;
  assign near_exponent = first_exponent - {3'd0, leading};

  // select the result
  logic [31:0] result;

  always_comb begin
    if (first_nan) begin
      result = twa_pkg::FP32_NAN;
    end
    else if (first_inf) begin
      result = {first_inf_sign, 8'hFF, 23'd0};
    end
    else if (use_near) begin
      if (near_underflow || (first_difference == 25'd0)) begin
        result = 32'd0;
      end
      else begin
        result = {first_near_sign, near_exponent, near_normal[23:1]};
      end
    end
    else if (first_sum[27:25] == 3'd0) begin
      result = 32'd0;
    end
    else if (far_overflow) begin
      result = {first_sign, 8'hFF, 23'd0};
    end
    else if (far_underflow) begin
      result = 32'd0;
    end
    else begin
      result = {first_sign, far_exponent, far_fraction};
    end
  end

  // second stage register
  logic second_clock;

  twa_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (enable_second | rst),
    .test_enable (scan_en),
    .gclk        (second_clock)
  );

  always_ff @(posedge second_clock) begin
    sum <= result;
  end

endmodule
