// Testbench of twa_tile

`timescale 1ns/1ps

module twa_tile_tb;

  import twa_pkg::*;
  import twa_model_pkg::*;
  import twa_bench_pkg::*;

  localparam int TILE_RESULT_LATENCY = TILE_LAT + 1;

  real period_ns;
  logic clk;
  logic rst;
  logic rst_wr;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic op_stream;
  logic op_swap;
  block_t op_data;
  logic ld_valid;
  logic ld_kind;
  logic [8:0] ld_sel;
  logic wr_valid;
  logic wr_first;
  logic wr_close;
  logic [4:0] wr_row;
  logic [3:0] wr_blk;
  block_t wr_data;
  wire res_valid;
  wire [LANES*32-1:0] res_data;

  twa_tile dut (
    .clk(clk),
    .rst(rst),
    .rst_wr(rst_wr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .op_stream(op_stream),
    .op_swap(op_swap),
    .op_data(op_data),
    .ld_valid(ld_valid),
    .ld_kind(ld_kind),
    .ld_sel(ld_sel),
    .wr_valid(wr_valid),
    .wr_first(wr_first),
    .wr_close(wr_close),
    .wr_row(wr_row),
    .wr_blk(wr_blk),
    .wr_data(wr_data),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  // bench state
  twa_model model;
  twa_random rng;
  twa_stream owed [$];
  string test_name;
  int seed;
  int failures;
  longint edge_count;
  longint max_cycles;
  bit checking;
  bit special_content;
  bit trace;
  int results_checked;
  int streams_accepted;

  // protocol bookkeeping in tile input edges
  longint last_write_edge;
  longint load_edge;
  int load_length;
  int load_fill;
  bit load_pending;

  // reset pins in the previous cycle
  bit rst_before;
  bit rst_wr_before;

  initial begin
    clk = 0;
    rst = 1;
    rst_wr = 1;
    scan_en = 0;
    scan_in = '0;
    op_stream = 0;
    op_swap = 0;
    op_data = '0;
    ld_valid = 0;
    ld_kind = 0;
    ld_sel = 0;
    wr_valid = 0;
    wr_first = 0;
    wr_close = 0;
    wr_row = 0;
    wr_blk = 0;
    wr_data = '0;
    edge_count = 0;
    failures = 0;
    checking = 0;
    special_content = 0;
    results_checked = 0;
    streams_accepted = 0;
    last_write_edge = -1000;
    load_edge = -1000;
    load_length = 0;
    load_fill = 0;
    load_pending = 0;
  end

  // clock
  initial begin
    period_ns = 0.741;
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns);
    forever begin
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // watchdog
  initial begin
    max_cycles = 200000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    #1;
    #(period_ns * max_cycles);
    fail($sformatf("watchdog after %0d cycles", max_cycles));
    finish_run();
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL at edge %0d: %s", edge_count, message);
    end
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("results checked %0d", results_checked);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $error("bench failed");
    end
    $finish;
  endtask

  // Sample a quarter cycle before the rising edge, where every signal is stable.
  initial begin
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      sample();
    end
  end

  task automatic sample();
    longint next_edge;
    bit stream_ignored;
    bit write_ignored;
    next_edge = edge_count + 1;

    // The tile ignores a stream or a write in the first cycle after its reset falls at the
    // pin, because it registers both resets.
    stream_ignored = rst_before;
    write_ignored = rst_wr_before;
    rst_before = (rst === 1'b1);
    rst_wr_before = (rst_wr === 1'b1);
    if (!checking) begin
      return;
    end
    if ($isunknown(res_valid)) begin
      fail("res_valid unknown");
    end

    // results
    if (res_valid === 1'b1) begin
      check_result(next_edge);
    end
    if (owed.size() > 0 && next_edge > owed[0].accept_edge + TILE_RESULT_LATENCY) begin
      if (!owed[0].lossy) begin
        fail($sformatf("result of transfer %0d missing", owed[0].number));
      end
      void'(owed.pop_front());
    end

    // inputs taken at the next edge: write, swap, operands, load
    if (wr_valid === 1'b1 && !write_ignored) begin
      model.tile_write(0, int'(wr_row), int'(wr_blk), wr_data, wr_first, wr_close);
    end
    if (rst === 1'b1) begin
      model.core_reset();
      foreach (owed[i]) begin
        owed[i].lossy = 1;
      end
      return;
    end
    if (stream_ignored) begin
      return;
    end
    if (op_swap === 1'b1) begin
      model.swap();
    end
    if (op_stream === 1'b1) begin
      twa_stream item;
      operand_t operands;
      operands = '0;
      operands[263:0] = op_data;
      item = model.stream(operands);
      item.accept_edge = next_edge;
      item.number = streams_accepted;
      item.lossy = 0;
      owed.push_back(item);
      streams_accepted++;
    end
    if (ld_valid === 1'b1) begin
      void'(model.load(ld_kind ? LOAD_COLUMNS : LOAD_ROWS, ld_sel));
    end
    if (trace) begin
      $display("edge %0d: write %b row %0d blk %0d first %b close %b, swap %b stream %b, load %b kind %b sel %0d",
               next_edge, wr_valid, wr_row, wr_blk, wr_first, wr_close, op_swap, op_stream, ld_valid, ld_kind, ld_sel);
    end
  endtask

  task automatic check_result(longint result_edge);
    twa_stream item;
    logic [LANES*32-1:0] value;
    int latency;
    while (owed.size() > 0 && owed[0].lossy && result_edge > owed[0].accept_edge + TILE_RESULT_LATENCY) begin
      void'(owed.pop_front());
    end
    if (owed.size() == 0) begin
      fail("result with none owed");
      return;
    end
    item = owed.pop_front();
    if (item.source != null && item.source.unknown) begin
      fail($sformatf("transfer %0d uses memory the bench never wrote", item.number));
    end
    value = model.tile_result(item, 0);
    latency = int'(result_edge - item.accept_edge);
    results_checked++;
    if (latency != TILE_RESULT_LATENCY) begin
      fail($sformatf("transfer %0d latency %0d, expected %0d", item.number, latency, TILE_RESULT_LATENCY));
    end
    if (res_data !== value) begin
      string text;
      text = $sformatf("transfer %0d %s sel %0d mismatch:", item.number,
                       (item.valid && item.source.kind) ? "columns" : "rows",
                       item.source == null ? -1 : int'(item.source.select));
      for (int l = 0; l < LANES; l++) begin
        if (res_data[32*l +: 32] !== value[32*l +: 32]) begin
          text = {text, $sformatf(" lane %0d got %h exp %h", l, res_data[32*l +: 32], value[32*l +: 32])};
        end
      end
      fail(text);
    end
  endtask

  // one cycle of inputs, from a falling edge to the next
  task automatic next_cycle();
    @(negedge clk);
    op_stream = 0;
    op_swap = 0;
    ld_valid = 0;
    wr_valid = 0;
    wr_first = 0;
    wr_close = 0;
  endtask

  function automatic longint input_edge();
    return edge_count + 1;
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  // stream, optionally with a swap (waits until the shadow is complete)
  task automatic stream(bit swap, block_t data, bit with_operands = 1);
    if (swap && load_pending) begin
      while (input_edge() < load_edge + load_fill) begin
        next_cycle();
      end
      load_pending = 0;
    end
    op_stream = with_operands;
    op_swap = swap;
    op_data = data;
    next_cycle();
  endtask

  // load: waits for the write engine and any earlier load, which a swap then makes active
  task automatic load(bit kind, logic [8:0] select, bit with_stream = 0, bit swap = 0, block_t data = '0);
    while (input_edge() < last_write_edge + WR_DRAIN || input_edge() < load_edge + load_fill) begin
      next_cycle();
    end
    ld_valid = 1;
    ld_kind = kind;
    ld_sel = select;
    op_stream = with_stream;
    op_swap = swap;
    op_data = data;
    load_edge = input_edge();
    load_length = load_steps(kind, select);
    load_fill = fill_time(kind, select);
    load_pending = 1;
    next_cycle();
  endtask

  // write one row with the marks the top would give
  task automatic write_row(int row, int blk, block_t data);
    bit first;
    bit close;
    bit order_break;
    while (input_edge() < load_edge + load_length + 2) begin
      next_cycle();
    end
    model.track(0, row, blk, first, close, order_break);
    // the top holds an order break until the write engine is idle
    if (order_break) begin
      while (input_edge() < last_write_edge + WR_DRAIN) begin
        next_cycle();
      end
    end
    wr_valid = 1;
    wr_first = first;
    wr_close = close;
    wr_row = 5'(row);
    wr_blk = 4'(blk);
    wr_data = data;
    last_write_edge = input_edge();
    next_cycle();
  endtask

  function automatic block_t row_content(int blk, int row);
    return special_content ? rng.special_row(blk, row) : rng.weight_block(118, 136);
  endfunction

  task automatic write_burst(int blk, int first_row, int last_row);
    for (int row = first_row; row <= last_row; row++) begin
      write_row(row, blk, row_content(blk, row));
    end
  endtask

  task automatic write_blocks(int first_blk, int last_blk);
    for (int blk = first_blk; blk <= last_blk; blk++) begin
      write_burst(blk, 0, 31);
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (owed.size() > 0 && waited < 200) begin
      next_cycle();
      waited++;
    end
    if (owed.size() > 0) begin
      fail($sformatf("%0d results never came", owed.size()));
      owed.delete();
    end
  endtask

  function automatic int row_groups();
    return (32 + LANES - 1) / LANES;
  endfunction

  function automatic int column_groups();
    return (512 + LANES - 1) / LANES;
  endfunction

  task automatic load_and_swap(bit kind, logic [8:0] select);
    load(kind, select);
    stream(1, '0, 0);
  endtask

  task automatic stream_batch(int count, bit transposed, int variant);
    for (int n = 0; n < count; n++) begin
      stream(0, rng.special_block(transposed, variant));
    end
  endtask

  task automatic tile_reset(int cycles);
    rst = 1;
    idle(WR_RESET_DELAY);
    rst_wr = 1;
    idle(cycles);
    rst = 0;
    idle(WR_RESET_DELAY);
    rst_wr = 0;
    // the top's first write reaches a tile a few cycles after its reset ends
    idle(4);
    last_write_edge = -1000;
    load_edge = -1000;
    load_pending = 0;
  endtask

  // tests
  task automatic test_random();
    int transfers;
    transfers = 20000;
    void'($value$plusargs("transfers=%d", transfers));
    write_blocks(0, 15);
    load_and_swap(0, 9'h000);
    for (int n = 0; n < transfers; n++) begin
      int choice;
      bit kind;
      logic [8:0] select;
      bit transposed;
      transposed = model.buffer_load[model.select] != null && model.buffer_load[model.select].kind;
      choice = rng.range(0, 99);
      kind = rng.coin();
      select = kind ? 9'(rng.range(0, column_groups() - 1)) : {5'(rng.range(0, row_groups() - 1)), 4'(rng.range(0, 15))};
      if (choice < 4) begin
        // load, with or without a stream in the same cycle
        load(kind, select, rng.coin(), 0, rng.operand_block(transposed, 118, 136));
      end
      else if (choice < 8 && load_pending) begin
        transposed = model.buffer_load[!model.select].kind;
        stream(1, rng.special_block(transposed, rng.chance(70) ? 0 : rng.range(0, 13)), rng.chance(80));
      end
      else if (choice < 10 && load_pending) begin
        // swap, stream and the next load in one cycle
        transposed = model.buffer_load[!model.select].kind;
        load(kind, select, 1, 1, rng.operand_block(transposed, 118, 136));
      end
      else if (choice < 11) begin
        // rewrite a block between loads
        write_burst(rng.range(0, 15), 0, 31);
      end
      else if (choice < 85) begin
        stream(0, rng.special_block(transposed, rng.chance(80) ? 0 : rng.range(0, 13)));
      end
      else begin
        idle(rng.range(1, 4));
      end
    end
    drain();
  endtask

  task automatic test_special();
    special_content = 1;
    write_blocks(0, 6);
    write_blocks(7, 7);
    write_blocks(15, 15);
    for (int blk = 0; blk <= 6; blk++) begin
      for (int group = 0; group < row_groups(); group++) begin
        load_and_swap(0, {5'(group), 4'(blk)});
        for (int variant = 0; variant <= 13; variant++) begin
          stream(0, rng.special_block(0, variant));
        end
      end
      for (int pick = 0; pick < 6; pick++) begin
        load_and_swap(1, 9'((blk * 32 + pick * 6 + (pick > 2 ? 1 : 0)) / LANES));
        for (int variant = 0; variant <= 13; variant++) begin
          stream(0, rng.special_block(1, variant));
        end
      end
    end
    drain();
  endtask

  task automatic test_groups();
    write_blocks(0, 15);
    for (int blk = 0; blk < 16; blk++) begin
      for (int group = 0; group < 32; group++) begin
        if (group < row_groups() || group == 31) begin
          load_and_swap(0, {5'(group), 4'(blk)});
          stream_batch(1, 0, 0);
        end
      end
    end
    for (int group = 0; group < column_groups(); group++) begin
      load_and_swap(1, 9'(group));
      stream_batch(2, 1, 0);
    end
    load_and_swap(1, 9'h1FF);
    stream_batch(2, 1, 0);
    // load and swap in the same cycle as a stream
    load(1, 9'd5, 1, 0, rng.operand_block(1, 118, 136));
    stream_batch(3, 1, 0);
    stream(1, rng.operand_block(1, 118, 136));
    load(1, 9'd10, 1, 0, rng.operand_block(1, 118, 136));
    stream_batch(12, 1, 0);
    stream(1, rng.operand_block(1, 118, 136));
    stream_batch(3, 1, 0);

    // swap, stream and the next load in one cycle
    load(1, 9'd15);
    load(0, {5'd3, 4'd2}, 1, 1, rng.operand_block(1, 118, 136));
    stream_batch(3, 1, 0);
    stream(1, rng.operand_block(0, 118, 136));
    stream_batch(3, 0, 0);
    drain();
  endtask

  task automatic test_bursts();
    write_blocks(0, 3);

    // break after row 0, then a new row 0 right after row 8
    write_burst(0, 0, 0);
    write_burst(1, 0, 8);
    write_burst(1, 0, 31);

    // partial burst from row 5 and from row 30
    write_burst(2, 5, 31);
    write_burst(3, 0, 9);
    write_burst(3, 30, 31);

    for (int blk = 0; blk <= 3; blk++) begin
      for (int group = 0; group < row_groups(); group++) begin
        load_and_swap(0, {5'(group), 4'(blk)});
        stream_batch(2, 0, 0);
      end
      for (int pick = 0; pick < 4; pick++) begin
        load_and_swap(1, 9'((blk * 32 + pick * 9) / LANES));
        stream_batch(2, 1, 0);
      end
    end
    drain();
  endtask

  task automatic test_reset();
    write_blocks(0, 3);
    load_and_swap(0, {5'(1), 4'(0)});
    stream_batch(6, 0, 0);

    // reset with results in flight and a burst cut at row 10
    write_burst(1, 0, 10);
    stream_batch(5, 0, 0);
    tile_reset(3);
    stream_batch(3, 0, 0);
    drain();

    // writes that reach the tile while rst is high are kept
    write_burst(0, 0, 31);
    fork
      tile_reset(2);
      begin
        idle(1);
        for (int row = 0; row < 20; row++) begin
          wr_valid = 1;
          wr_first = (row == 0);
          wr_close = 0;
          wr_row = 5'(row);
          wr_blk = 4'(2);
          wr_data = rng.weight_block(118, 136);
          next_cycle();
        end
      end
    join
    model.burst_open[0] = 0;
    write_burst(3, 0, 31);

    // In the first cycle after each reset falls, a stream and then a lone first row of block
    // 0 are ignored. The stream and the full burst of block 1 in the next cycle are taken.
    $display("inputs in the first two cycles after each reset");
    rst = 1;
    idle(WR_RESET_DELAY);
    rst_wr = 1;
    idle(2);
    rst = 0;
    stream(0, rng.operand_block(0, 118, 136));
    stream(0, rng.operand_block(0, 118, 136));
    idle(WR_RESET_DELAY - 2);
    rst_wr = 0;
    wr_valid = 1;
    wr_first = 1;
    wr_close = 0;
    wr_row = 5'd5;
    wr_blk = 4'd0;
    wr_data = rng.weight_block(118, 136);
    next_cycle();
    last_write_edge = -1000;
    load_edge = -1000;
    load_pending = 0;
    write_burst(1, 0, 31);

    for (int blk = 0; blk <= 3; blk++) begin
      for (int group = 0; group < row_groups(); group += 2) begin
        load_and_swap(0, {5'(group), 4'(blk)});
        stream_batch(2, 0, 0);
      end
      for (int pick = 0; pick < 3; pick++) begin
        load_and_swap(1, 9'((blk * 32 + pick * 11) / LANES));
        stream_batch(2, 1, 0);
      end
    end
    drain();
  endtask

  initial begin
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new(1);
    trace = $test$plusargs("trace");
    $display("test %s seed %0d lanes %0d period %0.3f ns", test_name, seed, LANES, period_ns);
    idle(4);
    rst_wr = 0;
    rst = 0;
    idle(2);
    checking = 1;
    case (test_name)
      "random": test_random();
      "special": test_special();
      "groups": test_groups();
      "bursts": test_bursts();
      "reset": test_reset();
      default: fail({"unknown test ", test_name});
    endcase
    drain();
    idle(20);
    finish_run();
  end

endmodule
