// Stimulus for the array testbenches

package twa_bench_pkg;

  import twa_pkg::*;
  import twa_model_pkg::*;

  // The generator is an xorshift so that every simulator draws the same values.
  class twa_random;
    longint unsigned state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // uniform in lo..hi
    function int range(int lo, int hi);
      longint unsigned value;
      value = next() >> 16;
      return lo + int'(value % longint'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit coin();
      longint unsigned value;
      value = next();
      return value[40];
    endfunction

    function logic [7:0] byte_value();
      return 8'(next() >> 24);
    endfunction

    // finite E4M3 element
    function logic [7:0] e4m3();
      logic [7:0] code;
      code = byte_value();
      if (code[6:0] == 7'h7F) begin
        code[0] = 1'b0;
      end
      return code;
    endfunction

    // finite E5M2 element
    function logic [7:0] e5m2();
      logic [7:0] code;
      code = byte_value();
      if (code[6:2] == 5'h1F) begin
        code[6] = 1'b0;
      end
      return code;
    endfunction

    // E4M3 element of magnitude near 2^-9..2^1
    function logic [7:0] e4m3_small();
      return {coin(), 4'(range(0, 10)), 3'(range(0, 7))};
    endfunction

    // block of finite elements with a scale in lo..hi
    function block_t weight_block(int lo, int hi);
      block_t block;
      for (int k = 0; k < 32; k++) begin
        block[8*k +: 8] = e4m3();
      end
      block[263:256] = 8'(range(lo, hi));
      return block;
    endfunction

    function block_t operand_block(bit transposed, int lo, int hi);
      block_t block;
      for (int k = 0; k < 32; k++) begin
        block[8*k +: 8] = transposed ? e5m2() : e4m3();
      end
      block[263:256] = 8'(range(lo, hi));
      return block;
    endfunction

    function operand_t operands(bit transposed, int lo, int hi);
      operand_t value;
      for (int t = 0; t < TILES; t++) begin
        value[264*t +: 264] = operand_block(transposed, lo, hi);
      end
      return value;
    endfunction

    // operand block with special values (variant picks the case)
    function block_t special_block(bit transposed, int variant);
      block_t block;
      int position;
      block = operand_block(transposed, 120, 134);
      position = range(0, 31);
      case (variant)
        1: begin
          block[255:0] = '0;
        end
        2: begin
          for (int k = 0; k < 32; k++) begin
            block[8*k +: 8] = transposed ? {coin(), 5'h00, 2'(range(0, 3))}
                                         : {coin(), 4'h0, 3'(range(0, 7))};
          end
        end
        3: begin
          block[8*position +: 8] = transposed ? {coin(), 5'h1F, 2'(range(1, 3))}
                                              : {coin(), 7'h7F};
        end
        4: begin
          block[263:256] = 8'hFF;
        end
        5: begin
          block[263:256] = 8'h00;
        end
        6: begin
          for (int k = 0; k < 32; k++) begin
            block[8*k +: 8] = transposed ? {coin(), 5'h1E, 2'(range(0, 3))}
                                         : {coin(), 4'hF, 3'(range(0, 6))};
          end
          block[263:256] = 8'hFE;
        end
        7: begin
          if (transposed) begin
            block[8*position +: 8] = 8'h7C;
          end
        end
        8: begin
          if (transposed) begin
            block[8*position +: 8] = 8'hFC;
          end
        end
        9: begin
          if (transposed) begin
            block[8*position +: 8] = 8'h7C;
            block[8*((position + 7) % 32) +: 8] = 8'hFC;
          end
        end
        10: begin
          if (transposed) begin
            block[8*position +: 8] = {coin(), 7'h7C};
            block[8*((position + 11) % 32) +: 8] = block[8*position +: 8];
          end
        end
        11: begin
          block[263:256] = 8'(range(100, 160));
        end
        12: begin
          block[263:256] = 8'(range(0, 20));
        end
        13: begin
          block[263:256] = 8'(range(235, 254));
        end
        default: begin
        end
      endcase
      return block;
    endfunction
    // weight row with special values (case by block)
    function block_t special_row(int blk, int row);
      block_t block;
      twa_random shared;
      block = weight_block(124, 130);
      case (blk)
        0: begin
          if (row % 13 == 3) begin
            block[8*row +: 8] = {coin(), 7'h7F};
          end
        end
        1: begin
          block[263:256] = 8'(range(0, 254));
          if (row == 0) begin
            block[263:256] = 8'h00;
          end
          if (row == 1) begin
            block[263:256] = 8'hFE;
          end
        end
        2: begin
          for (int k = 0; k < 32; k++) begin
            if (k < 8 || row % 4 == 1 || chance(40)) begin
              block[8*k +: 8] = {coin(), 7'h00};
            end
            else begin
              block[8*k +: 8] = {coin(), 4'h0, 3'(range(1, 7))};
            end
          end
          block[263:256] = 8'(range(100, 150));
        end
        3: begin
          for (int k = 0; k < 32; k++) begin
            block[8*k +: 8] = {coin(), 4'(range(1, 15)), 3'(range(5, 7))};
            if (block[8*k +: 7] == 7'h7F) begin
              block[8*k +: 8] = {block[8*k + 7], 7'h7E};
            end
          end
          block[263:256] = 8'(range(120, 135));
        end
        4: begin
          for (int k = 0; k < 32; k++) begin
            if ((row < 16) == (k < 16)) begin
              block[8*k +: 8] = (row < 16) ? e4m3_small() : {coin(), 4'hF, 3'(range(0, 6))};
            end
            else begin
              block[8*k +: 8] = 8'h00;
            end
          end
          block[263:256] = (row < 16) ? 8'h00 : 8'hFE;
        end
        5: begin
          if (row == 9) begin
            block[263:256] = 8'hFF;
          end
        end
        6: begin
          shared = new(1000 + row);
          block = shared.weight_block(110, 140);
        end
        // Every tile holds the same rows, the sign follows the row parity and rows
        // 3, 7, 11 ... have a zero mantissa, so that the cancellation cases can
        // build tile values that differ in a few low bits only.
        8: begin
          shared = new(2000 + row);
          for (int k = 0; k < 32; k++) begin
            block[8*k +: 8] = {row[0], 4'(shared.range(6, 9)), (row % 4 == 3) ? 3'd0 : 3'(shared.range(0, 7))};
          end
          block[263:256] = 8'd127;
        end
        default: begin
        end
      endcase
      return block;
    endfunction

    // gradient block of moderate spread, a quarter of the elements zero
    function block_t gradient_block(int lo, int hi);
      block_t block;
      for (int k = 0; k < 32; k++) begin
        block[8*k +: 8] = chance(25) ? 8'h00 : {coin(), 5'(range(lo, hi)), 2'(range(0, 3))};
      end
      block[263:256] = 8'd127;
      return block;
    endfunction

    // negated gradient block with one or two elements changed, or none
    function block_t near_negation(block_t block);
      block_t result;
      int changes;
      result = block;
      for (int k = 0; k < 32; k++) begin
        result[8*k + 7] = ~block[8*k + 7];
      end
      changes = chance(10) ? 0 : (chance(80) ? 1 : 2);
      for (int n = 0; n < changes; n++) begin
        int position;
        position = range(0, 31);
        case (range(0, 2))
          0: result[8*position +: 8] = {coin(), 5'(range(0, 16)), 2'(range(0, 3))};
          1: result[8*position +: 2] = 2'(range(0, 3));
          default: result[8*position +: 8] = {~block[8*position + 7], 5'(range(0, 4)), 2'(range(0, 3))};
        endcase
      end
      return result;
    endfunction

    // finite gradient block with infinities of the given signs at the given rows
    function block_t infinite_block(int rows [$], bit signs [$]);
      block_t block;
      block = gradient_block(10, 20);
      foreach (rows[i]) begin
        block[8*rows[i] +: 8] = {signs[i], 7'h7C};
      end
      return block;
    endfunction
  endclass

  // Normalization case of the reduction adder's near path for a + b: the lead
  // position of the 25-bit difference (0..23) times 2, plus 1 when the seven bits
  // below the lead are zero; 48 for exact cancellation, -1 for the far path.
  function automatic int near_case(logic [31:0] a, logic [31:0] b);
    logic [24:0] a_significand;
    logic [24:0] b_significand;
    logic [24:0] difference;
    logic [24:0] below;
    int lead;
    if (a[31] == b[31] || a[30:23] == 8'hFF || b[30:23] == 8'hFF) begin
      return -1;
    end
    a_significand = {1'b0, a[30:23] != 8'd0, a[22:0]};
    b_significand = {1'b0, b[30:23] != 8'd0, b[22:0]};
    if (a[30:23] == b[30:23]) begin
      difference = (a_significand > b_significand) ? (a_significand - b_significand) << 1
                                                   : (b_significand - a_significand) << 1;
    end
    else if (a[30:23] == b[30:23] + 8'd1) begin
      difference = (a_significand << 1) - b_significand;
    end
    else if (b[30:23] == a[30:23] + 8'd1) begin
      difference = (b_significand << 1) - a_significand;
    end
    else begin
      return -1;
    end
    if (difference[24]) begin
      return -1;
    end
    if (difference == 25'd0) begin
      return 48;
    end
    lead = 23;
    while (!difference[lead]) begin
      lead--;
    end
    below = (difference & ((25'd1 << lead) - 25'd1)) >> ((lead > 7) ? lead - 7 : 0);
    return 2 * lead + ((below == 25'd0) ? 1 : 0);
  endfunction

endpackage
