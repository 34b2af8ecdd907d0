// Reference model of the array

package twa_model_pkg;

  import twa_pkg::*;

  typedef logic [263:0] block_t;
  typedef logic [31:0] fp32_t;
  typedef logic [8*264-1:0] operand_t;
  typedef logic [RESULT_BITS-1:0] result_t;

  localparam fp32_t FP32_POS_INF = 32'h7F80_0000;
  localparam fp32_t FP32_NEG_INF = 32'hFF80_0000;

  // Exact sums of FP32 values need 24 + 253 bits plus carries.
  localparam int WIDE = 320;
  typedef logic [WIDE-1:0] wide_t;

  // element formats
  function automatic void decode_e4m3(input logic [7:0] code, output bit sign, output int significand,
                                      output int exponent, output bit nan);
    sign = code[7];
    nan = (code[6:0] == 7'h7F);
    if (code[6:3] == 4'd0) begin
      significand = int'(code[2:0]);
      exponent = -9;
    end
    else begin
      significand = 8 + int'(code[2:0]);
      exponent = int'(code[6:3]) - 10;
    end
  endfunction

  function automatic void decode_e5m2(input logic [7:0] code, output bit sign, output int significand,
                                      output int exponent, output bit nan, output bit inf);
    sign = code[7];
    nan = (code[6:2] == 5'h1F) && (code[1:0] != 2'd0);
    inf = (code[6:2] == 5'h1F) && (code[1:0] == 2'd0);
    if (code[6:2] == 5'd0) begin
      significand = int'(code[1:0]);
      exponent = -16;
    end
    else begin
      significand = 4 + int'(code[1:0]);
      exponent = int'(code[6:2]) - 17;
    end
  endfunction

  function automatic int floor_log2(input int value);
    int position;
    position = -1;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (value >= (1 << bit_index)) begin
        position = bit_index;
      end
    end
    return position;
  endfunction

  // rounding to FP32
  function automatic fp32_t pack_fp32(input bit sign, input wide_t magnitude, input int lsb_exponent);
    int top;
    int shift;
    int msb_exponent;
    wide_t kept;
    wide_t rest;
    wide_t half;
    logic [7:0] biased;

    if (magnitude == '0) begin
      return 32'h0;
    end
    top = WIDE - 1;
    while (!magnitude[top]) begin
      top--;
    end

    if (top > 23) begin
      shift = top - 23;
      kept = magnitude >> shift;
      rest = magnitude & ((wide_t'(1) << shift) - wide_t'(1));
      half = wide_t'(1) << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + wide_t'(1);
      end
      if (kept[24]) begin
        kept = kept >> 1;
        shift++;
      end
      msb_exponent = lsb_exponent + shift + 23;
    end
    else begin
      kept = magnitude << (23 - top);
      msb_exponent = lsb_exponent + top;
    end

    if (msb_exponent >= 128) begin
      return {sign, 8'hFF, 23'h0};
    end
    if (msb_exponent < -126) begin
      return 32'h0;
    end
    biased = 8'(msb_exponent + 127);
    return {sign, biased, kept[22:0]};
  endfunction

  // lane dot product
  function automatic fp32_t lane_dot(input block_t weights, input block_t operand, input bit transposed);
    int weight_scale;
    int operand_scale;
    bit nan;
    bit pos_inf;
    bit neg_inf;
    bit any_product;
    int top_exponent;
    longint sum;
    longint aligned;
    bit psign [32];
    int product [32];
    int pexp [32];

    weight_scale = int'(weights[263:256]);
    operand_scale = int'(operand[263:256]);
    nan = (weight_scale == 255) || (operand_scale == 255);
    pos_inf = 0;
    neg_inf = 0;

    // decode and multiply
    for (int i = 0; i < 32; i++) begin
      bit ws;
      bit xs;
      bit wnan;
      bit xnan;
      bit xinf;
      int wm;
      int wx;
      int xm;
      int xx;
      decode_e4m3(weights[8*i +: 8], ws, wm, wx, wnan);
      if (transposed) begin
        decode_e5m2(operand[8*i +: 8], xs, xm, xx, xnan, xinf);
      end
      else begin
        decode_e4m3(operand[8*i +: 8], xs, xm, xx, xnan);
        xinf = 0;
      end
      if (wnan || xnan) begin
        nan = 1;
      end
      if (xinf) begin
        if (wm == 0) begin
          nan = 1;
        end
        else if (ws ^ xs) begin
          neg_inf = 1;
        end
        else begin
          pos_inf = 1;
        end
      end
      product[i] = wm * xm;
      pexp[i] = wx + xx;
      psign[i] = ws ^ xs;
    end

    // special results
    if (nan || (pos_inf && neg_inf)) begin
      return FP32_NAN;
    end
    if (pos_inf) begin
      return FP32_POS_INF;
    end
    if (neg_inf) begin
      return FP32_NEG_INF;
    end

    // align to the largest product
    any_product = 0;
    top_exponent = -1000;
    for (int i = 0; i < 32; i++) begin
      if (product[i] != 0) begin
        any_product = 1;
        if (pexp[i] > top_exponent) begin
          top_exponent = pexp[i];
        end
      end
    end
    if (!any_product) begin
      return 32'h0;
    end

    sum = 0;
    for (int i = 0; i < 32; i++) begin
      if (product[i] != 0) begin
        int distance;
        distance = top_exponent - pexp[i];
        aligned = (distance >= 24) ? 64'sd0 : ((longint'(product[i]) << 16) >>> distance);
        sum = psign[i] ? sum - aligned : sum + aligned;
      end
    end
    if (sum == 0) begin
      return 32'h0;
    end
    return pack_fp32(sum < 0, wide_t'(sum < 0 ? -sum : sum),
                     top_exponent - 16 + weight_scale + operand_scale - 254);
  endfunction

  // requantizer
  function automatic logic [7:0] requant(input logic [7:0] element, input logic [7:0] row_scale,
                                         input logic [7:0] col_scale);
    bit sign;
    bit nan;
    int significand;
    int exponent;
    int lead;
    int quantum;
    int rounded;
    int field;

    if (row_scale == 8'hFF || col_scale == 8'hFF) begin
      return E4M3_NAN;
    end
    decode_e4m3(element, sign, significand, exponent, nan);
    if (nan) begin
      return E4M3_NAN;
    end
    if (significand == 0) begin
      return element;
    end

    // value = significand * 2^exponent
    exponent = exponent + int'(row_scale) - int'(col_scale);
    lead = floor_log2(significand) + exponent;
    quantum = (lead < -6) ? -9 : lead - 3;

    // round to a multiple of 2^quantum
    if (exponent >= quantum) begin
      rounded = significand << (exponent - quantum);
    end
    else begin
      int shift;
      int rest;
      int half;
      shift = quantum - exponent;
      if (shift > 8) begin
        rounded = 0;
      end
      else begin
        rounded = significand >> shift;
        rest = significand & ((1 << shift) - 1);
        half = 1 << (shift - 1);
        if (rest > half || (rest == half && (rounded & 1) == 1)) begin
          rounded = rounded + 1;
        end
      end
    end

    // encode
    if (rounded == 0) begin
      return {sign, 7'h00};
    end
    if (quantum == -9 && rounded < 8) begin
      return {sign, 4'h0, 3'(rounded)};
    end
    while (rounded >= 16) begin
      rounded = rounded >> 1;
      quantum++;
    end
    field = quantum + 10;
    if (field > 15 || (field == 15 && rounded == 15)) begin
      return {sign, 7'h7E};
    end
    return {sign, 4'(field), 3'(rounded - 8)};
  endfunction

  // column scale of a full burst (element k and scale k of row k)
  function automatic logic [7:0] column_scale(input logic [255:0] elements, input logic [255:0] scales);
    bit any_nonzero;
    int largest;
    int scale;

    any_nonzero = 0;
    largest = -100000;
    for (int k = 0; k < 32; k++) begin
      bit sign;
      bit nan;
      int significand;
      int exponent;
      if (scales[8*k +: 8] == 8'hFF) begin
        return 8'hFF;
      end
      decode_e4m3(elements[8*k +: 8], sign, significand, exponent, nan);
      if (nan) begin
        return 8'hFF;
      end
      if (significand != 0) begin
        int level;
        level = floor_log2(significand) + exponent + int'(scales[8*k +: 8]) - 127;
        any_nonzero = 1;
        if (level > largest) begin
          largest = level;
        end
      end
    end
    if (!any_nonzero) begin
      return 8'h00;
    end
    scale = largest - 8 + 127;
    if (scale < 0) begin
      scale = 0;
    end
    if (scale > 254) begin
      scale = 254;
    end
    return 8'(scale);
  endfunction

  // FP32 reduction adder
  function automatic bit fp32_is_nan(input fp32_t value);
    return value[30:23] == 8'hFF && value[22:0] != 23'h0;
  endfunction

  function automatic bit fp32_is_inf(input fp32_t value);
    return value[30:23] == 8'hFF && value[22:0] == 23'h0;
  endfunction

  function automatic fp32_t fadd(input fp32_t a, input fp32_t b);
    wide_t a_mag;
    wide_t b_mag;
    wide_t sum_mag;
    int a_exp;
    int b_exp;
    int low;
    bit sum_sign;

    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_NAN;
    end
    if (fp32_is_inf(a) && fp32_is_inf(b)) begin
      return (a[31] == b[31]) ? a : FP32_NAN;
    end
    if (fp32_is_inf(a)) begin
      return a;
    end
    if (fp32_is_inf(b)) begin
      return b;
    end

    // Inputs are never subnormal, so a zero exponent field is taken as zero.
    a_mag = (a[30:23] == 8'h0) ? '0 : wide_t'({1'b1, a[22:0]});
    b_mag = (b[30:23] == 8'h0) ? '0 : wide_t'({1'b1, b[22:0]});
    a_exp = int'(a[30:23]) - 150;
    b_exp = int'(b[30:23]) - 150;
    if (a_mag == '0) begin
      a_exp = b_exp;
    end
    if (b_mag == '0) begin
      b_exp = a_exp;
    end
    low = (a_exp < b_exp) ? a_exp : b_exp;
    a_mag = a_mag << (a_exp - low);
    b_mag = b_mag << (b_exp - low);

    if (a[31] == b[31]) begin
      sum_mag = a_mag + b_mag;
      sum_sign = a[31];
    end
    else if (a_mag >= b_mag) begin
      sum_mag = a_mag - b_mag;
      sum_sign = a[31];
    end
    else begin
      sum_mag = b_mag - a_mag;
      sum_sign = b[31];
    end
    return pack_fp32(sum_sign, sum_mag, low);
  endfunction

  // cross-tile reduction (value of tile t in bits 32t+31:32t)
  function automatic fp32_t reduce_tiles(input logic [255:0] values);
    fp32_t pair [4];
    for (int column = 0; column < 4; column++) begin
      pair[column] = fadd(values[32*column +: 32], values[32*(column+4) +: 32]);
    end
    return fadd(fadd(pair[0], pair[1]), fadd(pair[2], pair[3]));
  endfunction

  // read steps of a load in a tile
  function automatic int load_steps(input bit kind, input logic [8:0] select);
    int first;
    int last;
    if (!kind) begin
      return 2;
    end
    first = int'(select) * LANES;
    last = first + LANES - 1;
    if (last > 511) begin
      last = 511;
    end
    if (first <= 511 && (first / 16) != (last / 16)) begin
      return 16;
    end
    return 8;
  endfunction

  function automatic int fill_time(input bit kind, input logic [8:0] select);
    return kind ? load_steps(kind, select) + T_FILL_COLS_OFFSET : T_FILL_ROWS;
  endfunction

  // stationary contents of one load
  class twa_load;
    bit kind;
    logic [8:0] select;
    bit filled;
    bit unknown;
    bit empty [TILES][LANES];
    block_t data [TILES][LANES];

    function new(bit kind, logic [8:0] select);
      this.kind = kind;
      this.select = select;
      filled = 0;
      unknown = 0;
    endfunction
  endclass

  // one accepted stream transfer
  class twa_stream;
    bit valid;
    twa_load source;
    operand_t operands;
    longint accept_edge;
    int extra;
    bit held;
    bit lossy;
    int number;
  endclass

  // memories, write tracking and buffers
  class twa_model;
    logic [7:0] weight [TILES][32][512];
    logic [7:0] row_scale [TILES][32][16];
    logic [7:0] col_scale [TILES][512];
    bit weight_known [TILES][32][512];
    bit row_scale_known [TILES][32][16];
    bit col_scale_known [TILES][512];

    // write tracking of the top
    bit burst_open [TILES];
    int burst_block [TILES];
    int burst_next [TILES];
    bit burst_full [TILES];
    bit burst_rows [TILES][32];

    // A burst that an order break starts at row 0 is taken as full, since it
    // begins at row 0 and runs in order.
    bit break_row0_full = 1;

    // buffers
    bit select;
    bit buffer_valid [2];
    twa_load buffer_load [2];
    bit loaded;
    twa_load waiting [$];
    bit tile_mode;

    bit [3:0] errors;
    int unsigned stream_count;
    int unsigned write_count;

    function new(bit tile_mode = 0);
      this.tile_mode = tile_mode;
      for (int t = 0; t < TILES; t++) begin
        burst_open[t] = 0;
        for (int r = 0; r < 32; r++) begin
          burst_rows[t][r] = 0;
          for (int j = 0; j < 512; j++) begin
            weight_known[t][r][j] = 0;
          end
          for (int b = 0; b < 16; b++) begin
            row_scale_known[t][r][b] = 0;
          end
        end
        for (int j = 0; j < 512; j++) begin
          col_scale_known[t][j] = 0;
        end
      end
      core_reset();
    endfunction

    // core reset: buffers, loads, tracking, errors, counters
    function void core_reset();
      select = 0;
      buffer_valid[0] = 0;
      buffer_valid[1] = 0;
      buffer_load[0] = null;
      buffer_load[1] = null;
      loaded = 0;
      waiting.delete();
      for (int t = 0; t < TILES; t++) begin
        burst_open[t] = 0;
      end
      errors = 4'h0;
      stream_count = 0;
      write_count = 0;
    endfunction

    // tile write engine
    function void tile_write(int tile, int row, int blk, block_t data, bit first, bit close);
      int base;
      if (first) begin
        for (int j = 32 * blk; j < 32 * blk + 32; j++) begin
          col_scale[tile][j] = 8'hFF;
          col_scale_known[tile][j] = 1;
        end
        for (int r = 0; r < 32; r++) begin
          burst_rows[tile][r] = 0;
        end
      end

      for (int k = 0; k < 32; k++) begin
        weight[tile][row][32 * blk + k] = data[8*k +: 8];
        weight_known[tile][row][32 * blk + k] = 1;
      end

      // row-scale word of four rows
      base = row & ~3;
      for (int r = base; r < base + 4; r++) begin
        if (r == row) begin
          row_scale[tile][r][blk] = data[263:256];
          row_scale_known[tile][r][blk] = 1;
        end
        else if (!burst_rows[tile][r]) begin
          row_scale[tile][r][blk] = 8'hFF;
          row_scale_known[tile][r][blk] = 1;
        end
      end
      burst_rows[tile][row] = 1;

      if (close) begin
        for (int j = 32 * blk; j < 32 * blk + 32; j++) begin
          logic [255:0] elements;
          logic [255:0] scales;
          for (int r = 0; r < 32; r++) begin
            elements[8*r +: 8] = weight[tile][r][j];
            scales[8*r +: 8] = row_scale[tile][r][blk];
          end
          col_scale[tile][j] = column_scale(elements, scales);
        end
      end
    endfunction

    // top write: burst tracking, returns 1 for an order break
    function bit write(int tile, int row, int blk, block_t data);
      bit first;
      bit close;
      bit order_break;

      write_count++;
      track(tile, row, blk, first, close, order_break);
      tile_write(tile, row, blk, data, first, close);

      if (!any_burst_open()) begin
        while (waiting.size() > 0) begin
          fill(waiting.pop_front());
        end
      end
      return order_break;
    endfunction

    // burst marks of the top for one write
    function void track(int tile, int row, int blk, output bit first, output bit close,
                        output bit order_break);
      order_break = 0;
      if (burst_open[tile] && blk == burst_block[tile] && row == burst_next[tile]) begin
        first = 0;
      end
      else if (!burst_open[tile] && row == 0) begin
        first = 1;
        burst_full[tile] = 1;
      end
      else begin
        order_break = 1;
        errors[ERR_ORDER] = 1;
        first = 1;
        burst_full[tile] = (row == 0) && break_row0_full;
      end
      burst_open[tile] = (row != 31);
      burst_block[tile] = blk;
      burst_next[tile] = row + 1;
      close = (row == 31) && burst_full[tile];
    endfunction

    // order break of a write offered now, with the state left as it is
    function bit breaks_order(int tile, int row, int blk);
      if (burst_open[tile]) begin
        return !(blk == burst_block[tile] && row == burst_next[tile]);
      end
      return row != 0;
    endfunction

    function bit any_burst_open();
      for (int t = 0; t < TILES; t++) begin
        if (burst_open[t]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // read the stationary blocks of a load from the memories
    function void fill(twa_load load);
      for (int t = 0; t < (tile_mode ? 1 : TILES); t++) begin
        for (int l = 0; l < LANES; l++) begin
          block_t block;
          bit empty;
          block = '0;
          if (!load.kind) begin
            int row;
            int blk;
            row = int'(load.select[8:4]) * LANES + l;
            blk = int'(load.select[3:0]);
            empty = (row >= 32);
            if (!empty) begin
              for (int k = 0; k < 32; k++) begin
                block[8*k +: 8] = weight[t][row][32 * blk + k];
                if (!weight_known[t][row][32 * blk + k]) begin
                  load.unknown = 1;
                end
              end
              block[263:256] = row_scale[t][row][blk];
              if (!row_scale_known[t][row][blk]) begin
                load.unknown = 1;
              end
            end
          end
          else begin
            int column;
            column = int'(load.select) * LANES + l;
            empty = (column >= 512);
            if (!empty) begin
              for (int k = 0; k < 32; k++) begin
                block[8*k +: 8] = requant(weight[t][k][column], row_scale[t][k][column / 32],
                                          col_scale[t][column]);
                if (!weight_known[t][k][column] || !row_scale_known[t][k][column / 32]) begin
                  load.unknown = 1;
                end
              end
              block[263:256] = col_scale[t][column];
              if (!col_scale_known[t][column]) begin
                load.unknown = 1;
              end
            end
          end
          load.empty[t][l] = empty;
          load.data[t][l] = block;
        end
      end
      load.filled = 1;
    endfunction

    // load into the shadow buffers; code 3 is ignored
    function twa_load load(logic [1:0] code, logic [8:0] group);
      twa_load item;
      if (code == LOAD_NONE) begin
        return null;
      end
      if (code == 2'd3) begin
        errors[ERR_LOAD_CODE] = 1;
        return null;
      end
      item = new(code == LOAD_COLUMNS, group);
      if (tile_mode || !any_burst_open()) begin
        fill(item);
      end
      else begin
        waiting.push_back(item);
      end
      buffer_load[!select] = item;
      buffer_valid[!select] = 1;
      loaded = 1;
      return item;
    endfunction

    function void swap();
      select = !select;
      buffer_valid[!select] = 0;
      loaded = 0;
    endfunction

    function twa_stream stream(operand_t operands);
      twa_stream item;
      item = new();
      item.valid = buffer_valid[select];
      item.source = buffer_load[select];
      item.operands = operands;
      stream_count++;
      return item;
    endfunction

    // one lane of one tile
    function fp32_t lane_result(twa_stream item, int tile, int lane, block_t operand);
      if (!item.valid) begin
        return FP32_NAN;
      end
      if (item.source != null && item.source.empty[tile][lane]) begin
        return 32'h0;
      end
      return lane_dot(item.source.data[tile][lane], operand, item.source.kind);
    endfunction

    // tile output for the tile bench
    function logic [LANES*32-1:0] tile_result(twa_stream item, int tile);
      logic [LANES*32-1:0] value;
      for (int l = 0; l < LANES; l++) begin
        value[32*l +: 32] = lane_result(item, tile, l, item.operands[263:0]);
      end
      return value;
    endfunction

    // top output
    function void top_result(twa_stream item, output bit kind, output result_t value);
      value = '0;
      kind = item.valid ? item.source.kind : 1'b0;
      for (int l = 0; l < LANES; l++) begin
        logic [255:0] sums;
        for (int t = 0; t < TILES; t++) begin
          if (!kind) begin
            value[32*(t*LANES + l) +: 32] = lane_result(item, t, l, item.operands[263:0]);
          end
          else begin
            sums[32*t +: 32] = lane_result(item, t, l, item.operands[264*t +: 264]);
          end
        end
        if (kind) begin
          value[32*l +: 32] = reduce_tiles(sums);
        end
      end
    endfunction
  endclass

endpackage
