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

  // Sum and sum + 1 from one parallel prefix tree
  // The tree is written out so that synthesis keeps both sums in parallel
  // instead of sharing one adder behind a multiplexer.
  function automatic logic [51:0] add_compound(input logic [24:0] x, input logic [24:0] y);
    logic [24:0] propagate_bit;
    logic [24:0] group_generate;
    logic [24:0] group_propagate;
    logic [25:0] carry_plain;
    logic [25:0] carry_plus;
    int          pair;

    propagate_bit = x ^ y;
    group_generate = x & y;
    group_propagate = propagate_bit;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 25; i++) begin
        if (i[level]) begin
          pair = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[pair]);
          group_propagate[i] = group_propagate[i] & group_propagate[pair];
        end
      end
    end
    carry_plain = {group_generate, 1'b0};
    carry_plus = {group_generate | group_propagate, 1'b1};
    return {carry_plain[25], propagate_bit ^ carry_plain[24:0], carry_plus[25], propagate_bit ^ carry_plus[24:0]};
  endfunction

  // Leading zeros as a tree over pairs, 31 at most
  function automatic logic [4:0] count_leading(input logic [31:0] value);
    logic [15:0]     zero_2;
    logic [15:0]     count_2;
    logic [7:0]      zero_4;
    logic [7:0][1:0] count_4;
    logic [3:0]      zero_8;
    logic [3:0][2:0] count_8;
    logic [1:0]      zero_16;
    logic [1:0][3:0] count_16;

    for (int i = 0; i < 16; i++) begin
      zero_2[i] = !(value[2*i+1] | value[2*i]);
      count_2[i] = !value[2*i+1];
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
    return zero_16[1] ? {1'b1, count_16[0]} : {1'b0, count_16[1]};
  endfunction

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

  // compare exponents
  // A zero exponent means zero here, because no input is subnormal.
  logic [8:0]  a_difference;
  logic [8:0]  b_difference;
  logic        a_major;
  logic [7:0]  a_ahead;
  logic [7:0]  b_ahead;
  logic        subtract;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] major_significand;
  logic [7:0]  major_exponent;
  logic        major_sign;

  assign a_difference = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_difference = {1'b0, b[30:23]} - {1'b0, a[30:23]};
  assign a_major = !a_difference[8];
  assign a_ahead = a_difference[7:0];
  assign b_ahead = b_difference[7:0];
  assign subtract = a[31] != b[31];
  assign a_significand = {a[30:23] != 8'd0, a[22:0]};
  assign b_significand = {b[30:23] != 8'd0, b[22:0]};
  assign major_significand = a_major ? a_significand : b_significand;
  assign major_exponent = a_major ? a[30:23] : b[30:23];
  assign major_sign = a_major ? a[31] : b[31];

  // align both operands, then keep the minor one
  // Each operand is shifted by its own distance, so the exponent compare only
  // picks the result and does not wait in front of the shifter.
  logic [26:0] a_extended;
  logic [26:0] b_extended;
  logic [26:0] a_shifted;
  logic [26:0] b_shifted;
  logic [4:0]  a_trailing;
  logic [4:0]  b_trailing;
  logic        a_sticky;
  logic        b_sticky;
  logic [26:0] aligned;

  assign a_extended = {a_significand, 3'b000};
  assign b_extended = {b_significand, 3'b000};

  always_comb begin
    a_shifted = a_extended;
    b_shifted = b_extended;
    for (int level = 0; level < 5; level++) begin
      if (b_ahead[level]) begin
        a_shifted = a_shifted >> (1 << level);
      end
      if (a_ahead[level]) begin
        b_shifted = b_shifted >> (1 << level);
      end
    end
    if (b_ahead[7:5] != 3'd0) begin
      a_shifted = 27'd0;
    end
    if (a_ahead[7:5] != 3'd0) begin
      b_shifted = 27'd0;
    end
  end

  // sticky: a set bit below the shift distance
  // The count takes the hidden bit as set, because a zero operand has no sticky bit anyway.
  assign a_trailing = count_leading({<<{6'b111111, a[22:0], 3'b000}});
  assign b_trailing = count_leading({<<{6'b111111, b[22:0], 3'b000}});
  assign a_sticky = a[30:23] != 8'd0 && b_ahead > {3'd0, a_trailing};
  assign b_sticky = b[30:23] != 8'd0 && a_ahead > {3'd0, b_trailing};
  assign aligned = a_major ? {b_shifted[26:1], b_shifted[0] | b_sticky} : {a_shifted[26:1], a_shifted[0] | a_sticky};

  // near path: exponents equal or one apart, no shift before the subtraction
  // Equal exponents make a the major operand, so a larger b flips the sign.
  logic        near_case;
  logic [51:0] equal_sums;
  logic        a_not_less;
  logic [23:0] equal_difference;
  logic [24:0] near_a_ahead;
  logic [24:0] near_b_ahead;
  logic        near_flip;
  logic [24:0] near_difference;
  logic        equal_exponent;
  logic        a_one_ahead;
  logic        b_one_ahead;

  // Exponents one apart are found without a carry chain: x - y == 1 exactly when
  // x + ~y is zero, and a zero sum needs bit i of x ^ ~y to equal x | ~y of bit i - 1.
  always_comb begin
    a_one_ahead = 1'b1;
    b_one_ahead = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (i == 0) begin
        a_one_ahead = a_one_ahead & (a[23] ^ !b[23]) == 1'b0;
        b_one_ahead = b_one_ahead & (b[23] ^ !a[23]) == 1'b0;
      end
      else begin
        a_one_ahead = a_one_ahead & ((a[23+i] ^ !b[23+i]) == (a[22+i] | !b[22+i]));
        b_one_ahead = b_one_ahead & ((b[23+i] ^ !a[23+i]) == (b[22+i] | !a[22+i]));
      end
    end
  end

  assign equal_exponent = a[30:23] == b[30:23];
  assign near_case = subtract & (equal_exponent | a_one_ahead | b_one_ahead);
  assign equal_sums = add_compound({1'b0, a_significand}, {1'b0, ~b_significand});
  assign a_not_less = equal_sums[24];
  assign equal_difference = a_not_less ? equal_sums[23:0] : ~equal_sums[49:26];
  // Both differences are built from the inputs, and the exponent check only picks one.
  // Written as compound sums, so that synthesis cannot share one adder behind the choice.
  logic [51:0] a_ahead_sums;
  logic [51:0] b_ahead_sums;

  assign a_ahead_sums = add_compound({a_significand, 1'b0}, {1'b1, ~b_significand});
  assign b_ahead_sums = add_compound({b_significand, 1'b0}, {1'b1, ~a_significand});
  assign near_a_ahead = a_ahead_sums[24:0];
  assign near_b_ahead = b_ahead_sums[24:0];

  always_comb begin
    near_flip = 1'b0;
    if (!equal_exponent) begin
      near_difference = a_one_ahead ? near_a_ahead : near_b_ahead;
    end
    else begin
      near_flip = !a_not_less;
      near_difference = {equal_difference, 1'b0};
    end
  end

  // first stage registers
  logic        first_clock;
  logic [23:0] first_major;
  logic [26:0] first_minor;
  logic        first_subtract;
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

  // Store the minor operand inverted for a subtraction, so the second stage only adds.
  always_ff @(posedge first_clock) begin
    first_major <= major_significand;
    first_minor <= aligned ^ {27{subtract}};
    first_subtract <= subtract;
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

  // far path: both sums of the upper bits
  // For a subtraction the upper sum is one short, and the borrow of the three low
  // bits is taken by choosing the sum + 1 when the low bits are zero.
  logic [51:0] far_sums;
  logic [24:0] plain;
  logic [24:0] plus;
  logic [2:0]  low;
  logic        low_borrow;

  assign far_sums = add_compound({1'b0, first_major}, {first_subtract, first_minor[26:3]});
  assign plain = far_sums[50:26];
  assign plus = far_sums[24:0];
  assign low = first_subtract ? (first_minor[2:0] + 3'd1) : first_minor[2:0];
  assign low_borrow = first_subtract & (first_minor[2:0] == 3'b111);

  // round each alignment with its own early decision
  logic        carry_case;
  logic        normal_case;
  logic        round_carry;
  logic        round_normal;
  logic        round_low;
  logic        low_from_plus;
  logic [22:0] carry_fraction;
  logic [22:0] normal_fraction;
  logic [22:0] low_fraction;

  assign round_carry = plain[0] & (plain[1] | (|low));
  assign round_normal = low[2] & (plain[0] | low[1] | low[0]);
  assign round_low = low[1] & (low[2] | low[0]);
  assign low_from_plus = low_borrow | (round_low & low[2]);
  assign carry_fraction = round_carry ? plus[23:1] : plain[23:1];
  assign normal_fraction = (low_borrow | round_normal) ? plus[22:0] : plain[22:0];
  assign low_fraction = low_from_plus ? {plus[21:0], 1'b0} : {plain[21:0], low[2] | round_low};

  // pick the alignment by the carry out and the leading bit
  logic [22:0] far_fraction;
  logic [1:0]  exponent_step;

  assign carry_case = !first_subtract & plain[24];
  assign normal_case = low_borrow ? plus[23] : plain[23];

  always_comb begin
    if (carry_case) begin
      far_fraction = carry_fraction;
      exponent_step = 2'd2;
    end
    else if (normal_case) begin
      far_fraction = normal_fraction;
      exponent_step = (!low_borrow & round_normal & plus[24]) ? 2'd2 : 2'd1;
    end
    else begin
      far_fraction = low_fraction;
      exponent_step = (!low_borrow & round_low & low[2] & plus[23]) ? 2'd1 : 2'd0;
    end
  end

  // far exponent: the major exponent moved by -1 to +1
  // A zero major exponent means two zero operands.
  logic [7:0] far_exponent;
  logic       far_overflow;
  logic       far_underflow;

  always_comb begin
    case (exponent_step)
      2'd0: far_exponent = first_exponent - 8'd1;
      2'd1: far_exponent = first_exponent;
      default: far_exponent = first_exponent + 8'd1;
    endcase
  end

  assign far_overflow = (first_exponent == 8'd254) & (exponent_step == 2'd2);
  assign far_underflow = (first_exponent == 8'd0) | ((first_exponent == 8'd1) & (exponent_step == 2'd0));

  // near path: normalize by the leading zeros
  logic [4:0] leading;

  assign leading = count_leading({first_difference, 7'h7F});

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
    else if (far_underflow) begin
      result = 32'd0;
    end
    else if (far_overflow) begin
      result = {first_sign, 8'hFF, 23'd0};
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
