// Dot product lane

module twa_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stream,
  input  logic         swap,
  input  logic [263:0] operand,
  input  logic         fill_start,
  input  logic         fill_kind,
  input  logic         fill_null,
  input  logic [31:0]  fill_byte_en,
  input  logic [255:0] fill_data,
  input  logic         fill_scale_en,
  input  logic [7:0]   fill_scale,
  input  logic         fill_done,
  output logic         result_valid,
  output logic [31:0]  result
);

  localparam int ELEMENTS = 32;
  localparam int GROUPS = 8;
  localparam int ROW_BITS = 30;

  localparam logic [1:0] SPECIAL_NONE = 2'd0;
  localparam logic [1:0] SPECIAL_ZERO = 2'd1;
  localparam logic [1:0] SPECIAL_NAN = 2'd2;
  localparam logic [1:0] SPECIAL_INF = 2'd3;

  // Exponent difference from a parallel prefix tree
  // The maximum exponent arrives late, and the operator alone gave a ripple of
  // full adders behind it.
  function automatic logic [5:0] subtract_prefix(input logic [5:0] x, input logic [5:0] y);
    logic [5:0] propagate_bit;
    logic [5:0] group_generate;
    logic [5:0] group_propagate;
    int         pair;

    propagate_bit = x ^ ~y;
    group_generate = x & ~y;
    group_propagate = propagate_bit;

    // fold the carry-in of one into bit 0
    group_generate[0] = x[0] | ~y[0];

    for (int level = 0; level < 3; level++) begin
      for (int i = 0; i < 6; i++) begin
        if (i[level]) begin
          pair = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[pair]);
          group_propagate[i] = group_propagate[i] & group_propagate[pair];
        end
      end
    end
    // The result is assigned to the function's name because Yosys's Verilog
    // reader rejects return, and the register check would then fall back on a
    // reader that names array registers unlike synthesis.
    subtract_prefix = propagate_bit ^ {group_generate[4:0], 1'b1};
  endfunction

  // track buffer roles
  // Kind, null and valid flags belong to the roles rather than to the buffers, so
  // that the transfer's swap alone selects them.
  logic select;
  logic active_kind;
  logic shadow_kind;
  logic active_null;
  logic shadow_null;
  logic active_valid;
  logic shadow_valid;
  logic fill_write;

  assign fill_write = fill_scale_en | (|fill_byte_en);

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= 1'b0;
      active_kind <= 1'b0;
      shadow_kind <= 1'b0;
      active_null <= 1'b0;
      shadow_null <= 1'b0;
      active_valid <= 1'b0;
      shadow_valid <= 1'b0;
    end else if (swap) begin
      select <= ~select;
      active_kind <= shadow_kind;
      shadow_kind <= active_kind;
      active_null <= shadow_null;
      shadow_null <= active_null;
      active_valid <= shadow_valid;
      shadow_valid <= 1'b0;
    end else begin
      if (fill_start) begin
        shadow_kind <= fill_kind;
        shadow_null <= fill_null;
        shadow_valid <= 1'b0;
      end
      if (fill_done) begin
        shadow_valid <= 1'b1;
      end
    end
  end

  // hold the stationary buffers
  logic [255:0] buffer_elements [2];
  logic [7:0]   buffer_scale [2];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic         target;
    logic         gated_clock;
    logic [255:0] elements;
    logic [7:0]   scale;

    assign target = select != 1'(b);

    twa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst | (fill_write & target)),
      .test_enable (scan_en),
      .gclk        (gated_clock)
    );

    // write element bytes and scale
    always_ff @(posedge gated_clock) begin
      for (int k = 0; k < ELEMENTS; k++) begin
        if (target && fill_byte_en[k]) begin
          elements[8*k +: 8] <= fill_data[8*k +: 8];
        end
      end
      if (target && fill_scale_en) begin
        scale <= fill_scale;
      end
    end

    assign buffer_elements[b] = elements;
    assign buffer_scale[b] = scale;
  end

  // gate the stage clocks
  // Each stage loads only behind a valid transfer, and always during reset.
  logic [7:0] stage_valid;
  logic [7:0] stage_clock;
  logic [7:0] stage_enable;

  assign stage_enable = {stage_valid[6:0], stream} | {8{rst}};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], stream};
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_stage_gate
    twa_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gclk        (stage_clock[s])
    );
  end

  assign result_valid = stage_valid[7];

  // select the active buffer
  logic         active;
  logic [255:0] weights;
  logic [7:0]   weight_scale;
  logic [7:0]   operand_scale;
  logic         kind;
  logic         null_block;
  logic         invalid;

  assign active = select ^ swap;
  assign weights = active ? buffer_elements[1] : buffer_elements[0];
  assign weight_scale = active ? buffer_scale[1] : buffer_scale[0];
  assign kind = swap ? shadow_kind : active_kind;
  assign null_block = swap ? shadow_null : active_null;
  assign invalid = swap ? ~shadow_valid : ~active_valid;
  assign operand_scale = operand[263:256];

  // decode the elements
  logic [3:0]          weight_significand [ELEMENTS];
  logic [3:0]          operand_significand [ELEMENTS];
  logic [5:0]          exponent [ELEMENTS];
  logic [ELEMENTS-1:0] sign;
  logic [ELEMENTS-1:0] weight_nan;
  logic [ELEMENTS-1:0] operand_nan;
  logic [ELEMENTS-1:0] zero_times_inf;
  logic [ELEMENTS-1:0] positive_inf;
  logic [ELEMENTS-1:0] negative_inf;

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    logic [7:0] weight;
    logic [7:0] value;
    logic [3:0] weight_field;
    logic [4:0] operand_field;
    logic       weight_zero;
    logic       operand_normal;
    logic       operand_zero;
    logic       operand_inf;
    logic [3:0] buffer_exponent [2];
    logic [1:0] buffer_zero;
    logic [3:0] weight_exponent;
    logic [4:0] row_exponent;
    logic [4:0] column_exponent;
    logic [4:0] operand_exponent;
    logic [5:0] exponent_sum;

    assign weight = weights[8*i +: 8];
    assign value = operand[8*i +: 8];

    // decode the weight (E4M3)
    // The exponent and zero flag are decoded in both buffers, so that swap,
    // which arrives late, selects finished values in front of the maximum.
    for (genvar b = 0; b < 2; b++) begin : g_buffer_exponent
      logic [3:0] field;

      assign field = buffer_elements[b][8*i+3 +: 4];
      assign buffer_exponent[b] = {field[3:1], field[0] | (field == 4'd0)};
      assign buffer_zero[b] = buffer_elements[b][8*i +: 7] == 7'd0;
    end

    assign weight_field = weight[6:3];
    assign weight_zero = active ? buffer_zero[1] : buffer_zero[0];
    assign weight_significand[i] = {weight_field != 4'd0, weight[2:0]};
    assign weight_exponent = active ? buffer_exponent[1] : buffer_exponent[0];

    // decode the operand (E4M3 rows, E5M2 columns)
    // Both exponent formats are decoded, and kind, which also follows swap, picks one.
    assign operand_field = kind ? value[6:2] : {1'b0, value[6:3]};
    assign operand_normal = operand_field != 5'd0;
    assign operand_significand[i] = kind ? {1'b0, operand_normal, value[1:0]} : {operand_normal, value[2:0]};
    assign row_exponent = {1'b0, value[6:4], value[3] | (value[6:3] == 4'd0)};
    assign column_exponent = {value[6:3], value[2] | (value[6:2] == 5'd0)};
    assign operand_exponent = kind ? column_exponent : row_exponent;
    assign operand_zero = value[6:0] == 7'd0;

    // add product exponents
    // Zero products take exponent 0, below every real sum, so they never set the maximum.
    assign exponent_sum = {2'b00, weight_exponent} + {1'b0, operand_exponent};
    assign exponent[i] = (weight_zero | operand_zero) ? 6'd0 : exponent_sum;
    assign sign[i] = weight[7] ^ value[7];

    // flag special operands
    assign operand_inf = kind & (value[6:0] == 7'h7C);
    assign weight_nan[i] = weight[6:0] == 7'h7F;
    assign operand_nan[i] = kind ? ((value[6:2] == 5'h1F) & (value[1:0] != 2'd0)) : (value[6:0] == 7'h7F);
    assign zero_times_inf[i] = operand_inf & weight_zero;
    assign positive_inf[i] = operand_inf & ~weight_zero & ~sign[i];
    assign negative_inf[i] = operand_inf & ~weight_zero & sign[i];
  end

  // find group maxima of four
  logic [5:0] group_maximum [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    twa_lane_max #(
      .COUNT (4),
      .WIDTH (6)
    ) u_max (
      .values  ({exponent[4*g+3], exponent[4*g+2], exponent[4*g+1], exponent[4*g]}),
      .maximum (group_maximum[g])
    );
  end

  // classify special results
  logic       nan_found;
  logic [1:0] special;

  assign nan_found = (weight_scale == 8'hFF) | (operand_scale == 8'hFF) | (|weight_nan) | (|operand_nan) | (|zero_times_inf) | ((|positive_inf) & (|negative_inf));

  // An invalid buffer gives NaN even when it last held a null block, because a
  // swap with no completed load must turn every lane to NaN.
  always_comb begin
    if (invalid) begin
      special = SPECIAL_NAN;
    end else if (null_block) begin
      special = SPECIAL_ZERO;
    end else if (nan_found) begin
      special = SPECIAL_NAN;
    end else if ((|positive_inf) || (|negative_inf)) begin
      special = SPECIAL_INF;
    end else begin
      special = SPECIAL_NONE;
    end
  end

  // register stage 1
  logic [3:0]          weight_significand_1 [ELEMENTS];
  logic [3:0]          operand_significand_1 [ELEMENTS];
  logic [5:0]          exponent_1 [ELEMENTS];
  logic [ELEMENTS-1:0] sign_1;
  logic [5:0]          group_maximum_1 [GROUPS];
  logic [7:0]          weight_scale_1;
  logic [7:0]          operand_scale_1;
  logic                kind_1;
  logic [1:0]          special_1;
  logic                inf_sign_1;

  always_ff @(posedge stage_clock[0]) begin
    weight_significand_1 <= weight_significand;
    operand_significand_1 <= operand_significand;
    exponent_1 <= exponent;
    sign_1 <= sign;
    group_maximum_1 <= group_maximum;
    weight_scale_1 <= weight_scale;
    operand_scale_1 <= operand_scale;
    kind_1 <= kind;
    special_1 <= special;
    inf_sign_1 <= |negative_inf;
  end

  // multiply significands
  logic [7:0] product [ELEMENTS];

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_product
    assign product[i] = weight_significand_1[i] * operand_significand_1[i];
  end

  // find the maximum exponent
  logic [5:0] maximum_exponent;

  twa_lane_max #(
    .COUNT (GROUPS),
    .WIDTH (6)
  ) u_max (
    .values  ({group_maximum_1[7], group_maximum_1[6], group_maximum_1[5], group_maximum_1[4], group_maximum_1[3], group_maximum_1[2], group_maximum_1[1], group_maximum_1[0]}),
    .maximum (maximum_exponent)
  );

  // compute alignment distances
  // A distance of 24 or more clears the term, so distances past 31 are held at 31.
  logic [4:0] distance [ELEMENTS];

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_distance
    logic [5:0] difference;

    assign difference = subtract_prefix(maximum_exponent, exponent_1[i]);
    assign distance[i] = difference[5] ? 5'd31 : difference[4:0];
  end

  // count the negative terms
  logic [5:0] negative_count;

  twa_lane_count u_count (
    .bits  (sign_1),
    .count (negative_count)
  );

  // combine scales and biases
  // The offsets 135 and 142 fold the FP32 bias, both element biases and the window
  // into one constant: result exponent = maximum sum + offset - leading zeros.
  logic [9:0] scale_offset;

  assign scale_offset = {2'b00, weight_scale_1} + {2'b00, operand_scale_1} - (kind_1 ? 10'd142 : 10'd135);

  // register stage 2
  logic [7:0]          product_2 [ELEMENTS];
  logic [4:0]          distance_2 [ELEMENTS];
  logic [ELEMENTS-1:0] sign_2;
  logic [5:0]          negative_count_2;
  logic [5:0]          maximum_2;
  logic [9:0]          offset_2;
  logic [1:0]          special_2;
  logic                inf_sign_2;

  always_ff @(posedge stage_clock[1]) begin
    product_2 <= product;
    distance_2 <= distance;
    sign_2 <= sign_1;
    negative_count_2 <= negative_count;
    maximum_2 <= maximum_exponent;
    offset_2 <= scale_offset;
    special_2 <= special_1;
    inf_sign_2 <= inf_sign_1;
  end

  // align the terms
  // A negative term enters as its ones' complement with the top bit flipped. The
  // missing ones and the flipped top bits are added back in stage 4.
  logic [32*ROW_BITS-1:0] term_rows;

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_align
    logic [23:0] aligned;

    assign aligned = {product_2[i], 16'd0} >> distance_2[i];
    assign term_rows[i*ROW_BITS +: ROW_BITS] = {5'd0, ~sign_2[i], aligned ^ {24{sign_2[i]}}};
  end

  // reduce 32 terms to 10 rows
  logic [22*ROW_BITS-1:0] rows_22;
  logic [15*ROW_BITS-1:0] rows_15;
  logic [10*ROW_BITS-1:0] rows_10;

  twa_lane_csa #(.ROWS(32), .WIDTH(ROW_BITS)) u_csa_32 (.rows_in(term_rows), .rows_out(rows_22));
  twa_lane_csa #(.ROWS(22), .WIDTH(ROW_BITS)) u_csa_22 (.rows_in(rows_22), .rows_out(rows_15));
  twa_lane_csa #(.ROWS(15), .WIDTH(ROW_BITS)) u_csa_15 (.rows_in(rows_15), .rows_out(rows_10));

  // add the scale offset
  logic [9:0] exponent_3_next;

  assign exponent_3_next = {4'd0, maximum_2} + offset_2;

  // register stage 3
  logic [10*ROW_BITS-1:0] rows_3;
  logic [5:0]             negative_count_3;
  logic [9:0]             exponent_3;
  logic [1:0]             special_3;
  logic                   inf_sign_3;

  always_ff @(posedge stage_clock[2]) begin
    rows_3 <= rows_10;
    negative_count_3 <= negative_count_2;
    exponent_3 <= exponent_3_next;
    special_3 <= special_2;
    inf_sign_3 <= inf_sign_2;
  end

  // add the correction row and reduce to two rows
  // The 32 flipped top bits weigh -2^29, which is +2^29 modulo 2^30.
  logic [11*ROW_BITS-1:0] rows_11;
  logic [8*ROW_BITS-1:0]  rows_8;
  logic [6*ROW_BITS-1:0]  rows_6;
  logic [4*ROW_BITS-1:0]  rows_4;
  logic [3*ROW_BITS-1:0]  rows_3_left;
  logic [2*ROW_BITS-1:0]  rows_2;

  assign rows_11 = {1'b1, 23'd0, negative_count_3, rows_3};

  twa_lane_csa #(.ROWS(11), .WIDTH(ROW_BITS)) u_csa_11 (.rows_in(rows_11), .rows_out(rows_8));
  twa_lane_csa #(.ROWS(8), .WIDTH(ROW_BITS)) u_csa_8 (.rows_in(rows_8), .rows_out(rows_6));
  twa_lane_csa #(.ROWS(6), .WIDTH(ROW_BITS)) u_csa_6 (.rows_in(rows_6), .rows_out(rows_4));
  twa_lane_csa #(.ROWS(4), .WIDTH(ROW_BITS)) u_csa_4 (.rows_in(rows_4), .rows_out(rows_3_left));
  twa_lane_csa #(.ROWS(3), .WIDTH(ROW_BITS)) u_csa_3 (.rows_in(rows_3_left), .rows_out(rows_2));

  // register stage 4
  logic [2*ROW_BITS-1:0] carry_save_4;
  logic [9:0]            exponent_4;
  logic [1:0]            special_4;
  logic                  inf_sign_4;

  always_ff @(posedge stage_clock[3]) begin
    carry_save_4 <= rows_2;
    exponent_4 <= exponent_3;
    special_4 <= special_3;
    inf_sign_4 <= inf_sign_3;
  end

  // add the two rows and take the magnitude
  // The negated sum is formed beside the sum as the complement of sum - 1, so the
  // sign only selects between two finished adders.
  logic [ROW_BITS-1:0] first_row;
  logic [ROW_BITS-1:0] second_row;
  logic [ROW_BITS-1:0] total;
  logic [28:0]         total_less_one;
  logic [28:0]         magnitude;
  logic                negative;

  assign first_row = carry_save_4[ROW_BITS +: ROW_BITS];
  assign second_row = carry_save_4[0 +: ROW_BITS];
  assign total = first_row + second_row;
  assign total_less_one = ~(first_row[28:0] ^ second_row[28:0]) + {(first_row[27:0] | second_row[27:0]), 1'b0};
  assign magnitude = total[29] ? ~total_less_one : total[28:0];
  assign negative = (special_4 == SPECIAL_INF) ? inf_sign_4 : total[29];

  // register stage 5
  logic [28:0] magnitude_5;
  logic        negative_5;
  logic [9:0]  exponent_5;
  logic [1:0]  special_5;

  always_ff @(posedge stage_clock[4]) begin
    magnitude_5 <= magnitude;
    negative_5 <= negative;
    exponent_5 <= exponent_4;
    special_5 <= special_4;
  end

  // normalize
  logic [4:0]  leading_zeros;
  logic [28:0] normalized;
  logic        magnitude_zero;
  logic [1:0]  special_6_next;

  twa_lane_lzc u_lzc (
    .value ({magnitude_5, 3'b000}),
    .count (leading_zeros),
    .zero  (magnitude_zero)
  );

  assign normalized = magnitude_5 << leading_zeros;
  assign special_6_next = ((special_5 == SPECIAL_NONE) && magnitude_zero) ? SPECIAL_ZERO : special_5;

  // register stage 6
  logic [23:0] significand_6;
  logic        round_6;
  logic        sticky_6;
  logic        negative_6;
  logic [9:0]  exponent_6;
  logic [1:0]  special_6;

  always_ff @(posedge stage_clock[5]) begin
    significand_6 <= normalized[28:5];
    round_6 <= normalized[4];
    sticky_6 <= |normalized[3:0];
    negative_6 <= negative_5;
    exponent_6 <= exponent_5 - {5'd0, leading_zeros};
    special_6 <= special_6_next;
  end

  // round to nearest even
  logic        increment;
  logic        carry_out;
  logic [22:0] rounded;

  assign increment = round_6 & (sticky_6 | significand_6[0]);
  assign carry_out = increment & (&significand_6);
  assign rounded = significand_6[22:0] + {22'd0, increment};

  // register stage 7
  logic [22:0] mantissa_7;
  logic        negative_7;
  logic [9:0]  exponent_7;
  logic [1:0]  special_7;

  always_ff @(posedge stage_clock[6]) begin
    mantissa_7 <= rounded;
    negative_7 <= negative_6;
    exponent_7 <= carry_out ? exponent_6 + 10'd1 : exponent_6;
    special_7 <= special_6;
  end

  // apply range and special values
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  assign overflow = ~exponent_7[9] & (exponent_7[8:0] >= 9'd255);
  assign underflow = exponent_7[9] | (exponent_7 == 10'd0);

  always_comb begin
    if (special_7 == SPECIAL_ZERO) begin
      packed_result = 32'h0000_0000;
    end else if (special_7 == SPECIAL_NAN) begin
      packed_result = twa_pkg::FP32_NAN;
    end else if (special_7 == SPECIAL_INF || overflow) begin
      packed_result = {negative_7, 8'hFF, 23'd0};
    end else if (underflow) begin
      packed_result = 32'h0000_0000;
    end else begin
      packed_result = {negative_7, exponent_7[7:0], mantissa_7};
    end
  end

  // register stage 8
  always_ff @(posedge stage_clock[7]) begin
    result <= packed_result;
  end

endmodule
