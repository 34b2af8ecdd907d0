// Testbench of twa_top

`timescale 1ns/1ps

module twa_top_tb;

  import twa_pkg::*;
  import twa_model_pkg::*;
  import twa_bench_pkg::*;

  // clocks and resets
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // operand bus
  logic op_valid;
  logic op_stream;
  logic op_swap;
  logic [1:0] op_load;
  logic [8:0] op_sel;
  operand_t op_data;
  wire op_ready;
  wire op_loaded;

  // write port
  logic wr_valid;
  logic [2:0] wr_tile;
  logic [4:0] wr_row;
  logic [3:0] wr_blk;
  block_t wr_data;
  wire wr_ready;

  // results
  wire res_valid;
  wire res_kind;
  wire [RESULT_BITS-1:0] res_data;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // scan
  logic scan_en;
  logic [twa_pkg::SCAN_CHAINS-1:0] scan_in;
  wire [twa_pkg::SCAN_CHAINS-1:0] scan_out;

  twa_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .op_valid(op_valid),
    .op_stream(op_stream),
    .op_swap(op_swap),
    .op_load(op_load),
    .op_sel(op_sel),
    .op_data(op_data),
    .op_ready(op_ready),
    .op_loaded(op_loaded),
    .wr_valid(wr_valid),
    .wr_tile(wr_tile),
    .wr_row(wr_row),
    .wr_blk(wr_blk),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .res_valid(res_valid),
    .res_kind(res_kind),
    .res_data(res_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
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

  bit trace;
  logic [2:0] traced_flags;

  // reset and hold tracking
  bit reset_seen;
  bit reset_applied;
  bit hold_active;
  int hold_cycles;
  twa_stream held_item;
  bit expect_unloaded;

  // figures
  longint first_stream_edge;
  longint last_stream_edge;
  longint streams_accepted;
  int latency_forward;
  int latency_transposed;
  int results_checked;

  // write offers
  int write_waited;
  bit offer_waiting;
  logic ready_before;
  int breaks_offered;
  int breaks_at_fall;

  // initial values
  initial begin
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    op_valid = 0;
    op_stream = 0;
    op_swap = 0;
    op_load = 0;
    op_sel = 0;
    op_data = '0;
    wr_valid = 0;
    wr_tile = 0;
    wr_row = 0;
    wr_blk = 0;
    wr_data = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    scan_in = '0;
    edge_count = 0;
    failures = 0;
    checking = 0;
    reset_seen = 0;
    reset_applied = 0;
    hold_active = 0;
    hold_cycles = 0;
    held_item = null;
    expect_unloaded = 0;
    first_stream_edge = -1;
    last_stream_edge = -1;
    streams_accepted = 0;
    latency_forward = -1;
    latency_transposed = -1;
    results_checked = 0;
    write_waited = 0;
    offer_waiting = 0;
    ready_before = 0;
    breaks_offered = 0;
    breaks_at_fall = 0;
  end

  // clocks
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

  initial begin
    #3.0;
    forever begin
      pclk = 1;
      #5.0;
      pclk = 0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // watchdog
  initial begin
    max_cycles = 400000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    #1;
    #(period_ns * max_cycles);
    fail($sformatf("watchdog after %0d cycles", max_cycles));
    finish_run();
  end

  // failure report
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

  // Sample a quarter cycle before the rising edge, where every output and
  // every bench input is stable.
  initial begin
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      sample();
    end
  end

  task automatic sample();
    longint next_edge;
    next_edge = edge_count + 1;

    // core reset in progress
    if (rst_n !== 1'b1 && !reset_seen && checking) begin
      reset_seen = 1;
      hold_active = 0;
      foreach (owed[i]) begin
        owed[i].lossy = 1;
      end
    end
    if (reset_seen && !reset_applied && op_ready === 1'b0 && wr_ready === 1'b0) begin
      model.core_reset();
      reset_applied = 1;
    end
    if (reset_applied && rst_n === 1'b1 && op_ready === 1'b1) begin
      reset_seen = 0;
      reset_applied = 0;
      while (owed.size() > 0 && owed[0].lossy) begin
        void'(owed.pop_front());
      end
    end
    if (!checking) begin
      return;
    end

    // control outputs
    if ($isunknown({op_ready, op_loaded, wr_ready, res_valid})) begin
      fail($sformatf("unknown control output ready %b loaded %b wr_ready %b res_valid %b",
                     op_ready, op_loaded, wr_ready, res_valid));
    end

    // early-swap hold
    if (hold_active) begin
      if (op_ready === 1'b0) begin
        hold_cycles++;
      end
      else begin
        hold_active = 0;
        if (held_item != null) begin
          held_item.extra = hold_cycles;
        end
        $display("hold of %0d cycles", hold_cycles);
      end
    end
    if (op_ready === 1'b0 && !hold_active && !reset_seen) begin
      fail("op_ready low with no early swap held and no reset");
    end

    // op_loaded
    if (expect_unloaded && op_loaded !== 1'b0) begin
      fail("op_loaded high in the cycle after a swap or load");
    end
    expect_unloaded = 0;
    if (op_loaded === 1'b1 && !model.loaded && !reset_seen) begin
      fail("op_loaded high with no load since the last swap");
    end

    // results
    if (res_valid === 1'b1) begin
      check_result(next_edge);
    end
    if (owed.size() > 0 && !owed[0].lossy && !(owed[0] == held_item && hold_active)) begin
      if (next_edge > owed[0].accept_edge + LAT + owed[0].extra) begin
        fail($sformatf("result of transfer %0d (accepted at edge %0d) missing", owed[0].number,
                       owed[0].accept_edge));
        void'(owed.pop_front());
      end
    end

    if (trace) begin
      if (op_valid === 1'b1 && op_ready === 1'b1) begin
        $display("edge %0d: op stream %b swap %b load %0d sel %0d (loaded %b)", next_edge, op_stream, op_swap,
                 op_load, op_sel, op_loaded);
      end
      if (wr_valid === 1'b1 && wr_ready === 1'b1) begin
        $display("edge %0d: write tile %0d row %0d blk %0d", next_edge, wr_tile, wr_row, wr_blk);
      end
      if ({op_ready, op_loaded, wr_ready} !== traced_flags) begin
        $display("edge %0d: op_ready %b op_loaded %b wr_ready %b", next_edge, op_ready, op_loaded, wr_ready);
        traced_flags = {op_ready, op_loaded, wr_ready};
      end
    end

    // Count the order breaks whose offer starts in the cycle wr_ready falls. An offer
    // starts in a cycle that follows no refused offer.
    if (wr_valid === 1'b1 && !offer_waiting &&
        model.breaks_order(int'(wr_tile), int'(wr_row), int'(wr_blk))) begin
      breaks_offered++;
      if (wr_ready === 1'b0 && ready_before === 1'b1) begin
        breaks_at_fall++;
        $display("edge %0d: order break to tile %0d row %0d offered as wr_ready falls", next_edge, wr_tile,
                 wr_row);
      end
    end
    offer_waiting = (wr_valid === 1'b1 && wr_ready !== 1'b1);
    ready_before = wr_ready;

    // acceptances, the write first
    if (wr_valid === 1'b1 && wr_ready === 1'b1) begin
      void'(model.write(int'(wr_tile), int'(wr_row), int'(wr_blk), wr_data));
    end
    if (op_valid === 1'b1 && op_ready === 1'b1) begin
      accept_op(next_edge);
    end
  endtask

  task automatic accept_op(longint accept_edge);
    bit early;
    twa_stream item;
    early = 0;
    if (op_swap) begin
      if (op_loaded === 1'b1) begin
        early = 0;
      end
      else if (model.loaded) begin
        early = 1;
        model.errors[ERR_EARLY_SWAP] = 1;
      end
      else begin
        model.errors[ERR_UNLOADED_SWAP] = 1;
      end
      model.swap();
      expect_unloaded = 1;
    end
    if (early) begin
      hold_active = 1;
      hold_cycles = 0;
      held_item = null;
    end
    if (op_stream) begin
      item = model.stream(op_data);
      item.accept_edge = accept_edge;
      item.extra = 0;
      item.held = early;
      item.lossy = reset_seen;
      item.number = int'(streams_accepted);
      if (early) begin
        held_item = item;
      end
      owed.push_back(item);
      if (first_stream_edge < 0) begin
        first_stream_edge = accept_edge;
      end
      last_stream_edge = accept_edge;
      streams_accepted++;
    end
    if (op_load == LOAD_ROWS || op_load == LOAD_COLUMNS) begin
      last_load_edge = accept_edge;
    end
    if (op_load != LOAD_NONE) begin
      twa_load load;
      load = model.load(op_load, op_sel);
      if (load != null) begin
        expect_unloaded = 1;
      end
    end
  endtask

  task automatic check_result(longint result_edge);
    twa_stream item;
    bit kind;
    result_t value;
    int latency;
    if (owed.size() == 0) begin
      fail($sformatf("result with none owed (kind %b)", res_kind));
      return;
    end
    item = owed.pop_front();
    if (item.source != null && item.source.unknown) begin
      fail($sformatf("transfer %0d uses memory the bench never wrote", item.number));
    end
    model.top_result(item, kind, value);
    latency = int'(result_edge - item.accept_edge);
    results_checked++;
    if (latency != LAT + item.extra) begin
      fail($sformatf("transfer %0d latency %0d, expected %0d", item.number, latency, LAT + item.extra));
    end
    if (res_kind !== kind) begin
      fail($sformatf("transfer %0d res_kind %b, expected %b", item.number, res_kind, kind));
    end
    if (res_data !== value) begin
      string text;
      text = $sformatf("transfer %0d %s sel %0d res_data mismatch:", item.number,
                       kind ? "transposed" : "forward",
                       item.source == null ? -1 : int'(item.source.select));
      for (int slot = 0; slot < TILES * LANES; slot++) begin
        if (res_data[32*slot +: 32] !== value[32*slot +: 32]) begin
          text = {text, $sformatf(" slot(%0d,%0d) got %h exp %h", slot / LANES, slot % LANES,
                                  res_data[32*slot +: 32], value[32*slot +: 32])};
        end
      end
      fail(text);
    end
    if (!kind && latency_forward < 0 && item.valid) begin
      latency_forward = latency;
    end
    if (kind && latency_transposed < 0) begin
      latency_transposed = latency;
    end
  endtask

  // operand bus transfer, returns after acceptance
  task automatic op_send(bit stream, bit swap, logic [1:0] load, logic [8:0] sel, operand_t data);
    int waited;
    op_valid = 1;
    op_stream = stream;
    op_swap = swap;
    op_load = load;
    op_sel = sel;
    op_data = data;
    waited = 0;
    while (op_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited == 20000) begin
        fail("op_ready never rose");
        finish_run();
      end
    end
    @(negedge clk);
    op_valid = 0;
    op_stream = 0;
    op_swap = 0;
    op_load = LOAD_NONE;
  endtask

  task automatic wr_send(int tile, int row, int blk, block_t data);
    int waited;
    wr_valid = 1;
    wr_tile = 3'(tile);
    wr_row = 5'(row);
    wr_blk = 4'(blk);
    wr_data = data;
    waited = 0;
    while (wr_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited == 20000) begin
        fail("wr_ready never rose");
        finish_run();
      end
    end
    @(negedge clk);
    wr_valid = 0;
    write_waited = waited;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_loaded();
    int waited;
    waited = 0;
    while (op_loaded !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited == 5000) begin
        fail("op_loaded never rose");
        finish_run();
      end
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (owed.size() > 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (owed.size() > 0) begin
      fail($sformatf("%0d results never came", owed.size()));
      owed.delete();
    end
  endtask

  // APB access, starting at the next falling edge of pclk or at once with apb_now
  bit apb_now = 0;

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output logic slverr);
    int waited;
    if (apb_now) begin
      apb_now = 0;
    end
    else begin
      @(negedge pclk);
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    forever begin
      #2.5;
      if (apb_pready === 1'b1) begin
        break;
      end
      @(negedge pclk);
      waited++;
      if (waited == 1000) begin
        fail($sformatf("APB access to %h never completed", addr));
        finish_run();
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;

    // return on the core clock's falling edge, where the other drivers act
    @(negedge clk);
  endtask

  task automatic apb_read_check(logic [11:0] addr, logic [31:0] expected, logic expected_error);
    logic [31:0] rdata;
    logic slverr;
    apb_access(0, addr, 32'h0, rdata, slverr);
    if (slverr !== expected_error || rdata !== expected) begin
      fail($sformatf("APB read %h gave %h error %b, expected %h error %b", addr, rdata, slverr,
                     expected, expected_error));
    end
  endtask

  task automatic apb_write_check(logic [11:0] addr, logic [31:0] data, logic expected_error);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1, addr, data, rdata, slverr);
    if (slverr !== expected_error) begin
      fail($sformatf("APB write %h error %b, expected %b", addr, slverr, expected_error));
    end
  endtask

  // two writes with no idle cycle between them
  task automatic apb_write_pair(logic [11:0] first_addr, logic [31:0] first_data, logic [11:0] second_addr,
                                logic [31:0] second_data);
    logic [11:0] addr [2];
    logic [31:0] data [2];
    addr = '{first_addr, second_addr};
    data = '{first_data, second_data};
    @(negedge pclk);
    for (int n = 0; n < 2; n++) begin
      int waited;
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = 1;
      apb_paddr = addr[n];
      apb_pwdata = data[n];
      @(negedge pclk);
      apb_penable = 1;
      waited = 0;
      forever begin
        #2.5;
        if (apb_pready === 1'b1) begin
          break;
        end
        @(negedge pclk);
        waited++;
        if (waited == 1000) begin
          fail($sformatf("APB write to %h never completed", addr[n]));
          finish_run();
        end
      end
      if (apb_pslverr !== 1'b0) begin
        fail($sformatf("APB write %h of a pair gave an error", addr[n]));
      end
      @(negedge pclk);
    end
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    @(negedge clk);
  endtask

  // wait for the end of a core reset, then poll RESET_STATUS until the APB side sees it
  task automatic reset_status_clear();
    logic [31:0] rdata;
    logic slverr;
    while (op_ready !== 1'b1) begin
      @(negedge clk);
    end
    for (int n = 0; n < 50; n++) begin
      apb_access(0, ADDR_RESET_STATUS, 32'h0, rdata, slverr);
      if (rdata == 32'h0) begin
        return;
      end
    end
    fail("RESET_STATUS stayed 1");
  endtask

  // weight content by block
  bit special_content;

  function automatic block_t row_content(int tile, int blk, int row);
    return special_content ? rng.special_row(blk, row) : rng.weight_block(118, 136);
  endfunction

  task automatic write_burst(int tile, int blk, int first_row, int last_row);
    for (int row = first_row; row <= last_row; row++) begin
      wr_send(tile, row, blk, row_content(tile, blk, row));
    end
  endtask

  task automatic write_blocks(int first_blk, int last_blk);
    for (int blk = first_blk; blk <= last_blk; blk++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        write_burst(tile, blk, 0, 31);
      end
    end
  endtask

  // streams with random or special operands
  task automatic stream_batch(int count, bit transposed, int variant);
    for (int n = 0; n < count; n++) begin
      op_send(1, 0, LOAD_NONE, 0, operands(transposed, variant));
    end
  endtask

  function automatic operand_t operands(bit transposed, int variant);
    operand_t value;
    for (int t = 0; t < TILES; t++) begin
      value[264*t +: 264] = rng.special_block(transposed, variant);
    end
    // Tiles 4..7 take the negated operands of tiles 0..3 for exact cancellation.
    if (variant == 14) begin
      for (int t = 4; t < TILES; t++) begin
        value[264*t +: 264] = value[264*(t-4) +: 264];
        for (int k = 0; k < 32; k++) begin
          value[264*t + 8*k + 7] = ~value[264*t + 8*k + 7];
        end
      end
    end
    return value;
  endfunction

  task automatic load_and_swap(logic [1:0] code, logic [8:0] sel);
    op_send(0, 0, code, sel, '0);
    wait_loaded();
    op_send(0, 1, LOAD_NONE, 0, '0);
  endtask

  function automatic int row_groups();
    return (32 + LANES - 1) / LANES;
  endfunction

  function automatic int column_groups();
    return (512 + LANES - 1) / LANES;
  endfunction

  // power-up
  task automatic power_up();
    idle(4);
    presetn = 1;
    idle(4);
    rst_n = 1;
    while (op_ready !== 1'b1 || wr_ready !== 1'b1) begin
      @(negedge clk);
      if (edge_count > 2000) begin
        fail("ready never rose after reset");
        finish_run();
      end
    end
    checking = 1;
  endtask

  // assert rst_n until both ready outputs have fallen, then for some cycles more
  task automatic core_reset_acting(int cycles);
    rst_n = 0;
    while (op_ready !== 1'b0 || wr_ready !== 1'b0) begin
      @(negedge clk);
    end
    idle(cycles);
    rst_n = 1;
  endtask

  task automatic core_reset(int cycles);
    rst_n = 0;
    idle(cycles);
    rst_n = 1;
  endtask

  // tests
  task automatic test_workload();
    int row_batches;
    int column_batches;
    int batches;
    logic [1:0] code [$];
    logic [8:0] sel [$];
    real rate;

    // every stationary sub-tile of both products
    row_batches = row_groups() * 16;
    column_batches = column_groups();
    void'($value$plusargs("row_batches=%d", row_batches));
    void'($value$plusargs("column_batches=%d", column_batches));
    for (int b = 0; b < row_batches; b++) begin
      code.push_back(LOAD_ROWS);
      sel.push_back({5'(b % row_groups()), 4'((b / row_groups()) % 16)});
    end
    for (int b = 0; b < column_batches; b++) begin
      code.push_back(LOAD_COLUMNS);
      sel.push_back(9'(b % column_groups()));
    end
    batches = code.size();

    $display("writing the matrix");
    write_blocks(0, 15);
    $display("streaming %0d batches", batches);
    op_send(0, 0, code[0], sel[0], '0);
    wait_loaded();
    first_stream_edge = -1;
    streams_accepted = 0;
    for (int b = 0; b < batches; b++) begin
      bit transposed;
      transposed = (code[b] == LOAD_COLUMNS);
      for (int n = 0; n < 32; n++) begin
        bit last;
        last = (b + 1 == batches);
        op_send(1, n == 0, (n == 0 && !last) ? code[b + 1] : LOAD_NONE, (n == 0 && !last) ? sel[b + 1] : 9'd0,
                rng.operands(transposed, 120, 134));
      end
    end
    drain();
    rate = real'(streams_accepted) / real'(last_stream_edge - first_stream_edge + 1);
    $display("FIGURE dots_per_lane_cycle %0.4f", rate);
    $display("FIGURE latency_forward_cycles %0d", latency_forward);
    $display("FIGURE latency_transposed_cycles %0d", latency_transposed);
    if (latency_forward != LAT || latency_transposed != LAT) begin
      fail($sformatf("latency figures differ from %0d", LAT));
    end
  endtask

  task automatic test_random();
    int transfers;
    int since_load;
    transfers = 6000;
    void'($value$plusargs("transfers=%d", transfers));
    $display("writing the matrix");
    write_blocks(0, 15);
    load_and_swap(LOAD_ROWS, 9'h000);
    since_load = -1;
    random_done = 0;
    fork
      random_writes();
    join_none
    for (int n = 0; n < transfers; n++) begin
      bit stream;
      bit swap;
      logic [1:0] code;
      logic [8:0] sel;
      bit transposed;
      stream = rng.chance(85);
      swap = 0;
      code = LOAD_NONE;
      sel = 0;
      if (op_loaded === 1'b1 && rng.chance(10)) begin
        swap = 1;
      end
      if (!swap && since_load == 0 && rng.chance(15)) begin
        // early swap right behind a load
        swap = 1;
      end
      if (rng.chance(5) && !(swap && !(op_loaded === 1'b1))) begin
        code = rng.chance(50) ? LOAD_ROWS : LOAD_COLUMNS;
        sel = (code == LOAD_ROWS) ? {5'(rng.range(0, row_groups() - 1)), 4'(rng.range(0, 15))}
                                  : 9'(rng.range(0, column_groups() - 1));
      end
      if (swap && !(op_loaded === 1'b1) && !model.loaded) begin
        swap = 0;
      end
      if (code == LOAD_NONE && rng.chance(1)) begin
        code = 2'd3;
      end
      transposed = active_kind(swap);
      op_send(stream, swap, code, sel, operands(transposed, rng.chance(80) ? 0 : rng.range(0, 13)));
      since_load = (code != LOAD_NONE) ? 0 : (since_load >= 0 ? since_load + 1 : -1);
      if (code == LOAD_NONE && rng.chance(10)) begin
        idle(rng.range(1, 6));
      end
    end
    random_done = 1;
    wait (writes_done);
    drain();
    apb_read_check(ADDR_ERRORS, 32'(model.errors), 0);
    apb_read_check(ADDR_STREAM_COUNT, model.stream_count, 0);
    apb_read_check(ADDR_WRITE_COUNT, model.write_count, 0);
  endtask

  // Bursts run beside the operand traffic. A burst starts only with no load
  // outstanding and none accepted in the last cycles, where the order of a
  // load and the burst's first row would depend on the wr_ready timing.
  bit random_done;
  bit writes_done;
  longint last_load_edge = -100;

  task automatic random_writes();
    writes_done = 0;
    while (!random_done) begin
      int tile;
      int blk;
      int last_row;
      idle(rng.range(20, 300));
      while (!random_done && (wr_ready !== 1'b1 || (model.loaded && op_loaded !== 1'b1) ||
                              edge_count + 1 - last_load_edge < 5)) begin
        @(negedge clk);
      end
      if (random_done) begin
        break;
      end
      tile = rng.range(0, TILES - 1);
      blk = rng.range(0, 15);
      last_row = rng.chance(10) ? rng.range(0, 30) : 31;
      for (int row = 0; row <= last_row; row++) begin
        wr_send(tile, row, blk, row_content(tile, blk, row));
        if (rng.chance(5)) begin
          idle(rng.range(1, 8));
        end
      end
      // a cut burst is ended by a full one in the same tile
      if (last_row != 31) begin
        write_burst(tile, rng.range(0, 15), 0, 31);
      end
    end
    writes_done = 1;
  endtask

  function automatic bit active_kind(bit swap);
    twa_load source;
    source = model.buffer_load[swap ? !model.select : model.select];
    return source != null && source.kind;
  endfunction

  task automatic test_special();
    special_content = 1;
    $display("writing special blocks");
    write_blocks(0, 6);
    write_blocks(7, 8);
    write_blocks(15, 15);
    for (int blk = 0; blk <= 6; blk++) begin
      // row loads of every group
      for (int group = 0; group < row_groups(); group++) begin
        load_and_swap(LOAD_ROWS, {5'(group), 4'(blk)});
        for (int variant = 0; variant <= 13; variant++) begin
          op_send(1, 0, LOAD_NONE, 0, operands(0, variant));
        end
      end
      // column loads in the block
      for (int pick = 0; pick < 6; pick++) begin
        int group;
        group = (blk * 32 + pick * 6 + (pick > 2 ? 1 : 0)) / LANES;
        load_and_swap(LOAD_COLUMNS, 9'(group));
        for (int variant = 0; variant <= 14; variant++) begin
          op_send(1, 0, LOAD_NONE, 0, operands(1, variant));
        end
      end
    end
    // null lanes past the matrix
    load_and_swap(LOAD_ROWS, {5'(31), 4'(0)});
    stream_batch(4, 0, 0);
    load_and_swap(LOAD_COLUMNS, 9'(column_groups() - 1));
    stream_batch(4, 1, 0);
    load_and_swap(LOAD_COLUMNS, 9'h1FF);
    stream_batch(4, 1, 0);

    // infinities and near cancellation over the tiles of block 8
    for (int pick = 0; pick < 3; pick++) begin
      load_and_swap(LOAD_COLUMNS, 9'((256 + pick * 13) / LANES));
      infinity_batch();
      cancel_batch();
    end
    near_report();
    drain();
  endtask

  // finite gradients in every tile
  function automatic operand_t finite_operands();
    operand_t value;
    for (int t = 0; t < TILES; t++) begin
      value[264*t +: 264] = rng.gradient_block(10, 20);
    end
    return value;
  endfunction

  // Block 8 weights take the sign of their row's parity, so an infinity at row
  // k gives a product of sign s ^ k[0].
  function automatic block_t infinity_of(bit product_sign, int row);
    return rng.infinite_block('{row}, '{product_sign ^ row[0]});
  endfunction

  task automatic infinity_batch();
    operand_t value;

    // one infinite product, each gradient sign with each weight sign
    for (int t = 0; t < TILES; t++) begin
      for (int sign = 0; sign < 2; sign++) begin
        for (int parity = 0; parity < 2; parity++) begin
          int row;
          row = 2 * rng.range(0, 15) + parity;
          value = finite_operands();
          value[264*t +: 264] = rng.infinite_block('{row}, '{bit'(sign)});
          op_send(1, 0, LOAD_NONE, 0, value);
        end
      end
    end

    // infinite products in two tiles, of opposite or equal signs
    for (int n = 0; n < 16; n++) begin
      int first;
      int second;
      bit sign;
      first = n % TILES;
      second = (n < 8) ? (first + 4) % TILES : (first + 1 + n % 3) % TILES;
      sign = rng.coin();
      value = finite_operands();
      value[264*first +: 264] = infinity_of(sign, rng.range(0, 31));
      value[264*second +: 264] = infinity_of(n % 2 == 0 ? !sign : sign, rng.range(0, 31));
      op_send(1, 0, LOAD_NONE, 0, value);
    end

    // two infinite products in one tile, of opposite or equal signs
    for (int t = 0; t < TILES; t++) begin
      for (int same = 0; same < 2; same++) begin
        int first;
        int second;
        bit sign;
        bit other;
        first = rng.range(0, 31);
        second = (first + rng.range(1, 31)) % 32;
        sign = rng.coin();
        other = same ? sign : !sign;
        value = finite_operands();
        value[264*t +: 264] = rng.infinite_block('{first, second}, '{sign ^ first[0], other ^ second[0]});
        op_send(1, 0, LOAD_NONE, 0, value);
      end
    end
  endtask

  // Near-path cases of the reduction adders seen so far, by adder (pairs 0..3,
  // second level 4..5, final sum 6), lane and case (see near_case).
  bit near_seen [7][LANES][49];

  function automatic int near_gain(operand_t value);
    twa_load source;
    fp32_t tile_value [TILES];
    fp32_t pair [4];
    int cases [7];
    int gain;
    source = model.buffer_load[model.select];
    gain = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < TILES; t++) begin
        tile_value[t] = source.empty[t][l] ? 32'h0 : lane_dot(source.data[t][l], value[264*t +: 264], 1);
      end
      for (int k = 0; k < 4; k++) begin
        pair[k] = fadd(tile_value[k], tile_value[k+4]);
        cases[k] = near_case(tile_value[k], tile_value[k+4]);
      end
      cases[4] = near_case(pair[0], pair[1]);
      cases[5] = near_case(pair[2], pair[3]);
      cases[6] = near_case(fadd(pair[0], pair[1]), fadd(pair[2], pair[3]));
      for (int adder = 0; adder < 7; adder++) begin
        if (cases[adder] >= 0 && !near_seen[adder][l][cases[adder]]) begin
          near_seen[adder][l][cases[adder]] = 1;
          gain++;
        end
      end
    end
    return gain;
  endfunction

  // Tile t + 4 (level 0), tile t + 1 (level 1) or tile 2 (level 2) nearly
  // cancels its partner, and the unused tiles give zero.
  function automatic operand_t cancel_operands(int level);
    operand_t value;
    block_t zero;
    int low;
    low = rng.chance(50) ? 14 : 19;
    zero = '0;
    zero[263:256] = 8'd127;
    for (int t = 0; t < TILES; t++) begin
      value[264*t +: 264] = zero;
    end
    case (level)
      0: begin
        for (int t = 0; t < 4; t++) begin
          value[264*t +: 264] = rng.gradient_block(low, low + 2);
          value[264*(t+4) +: 264] = rng.near_negation(value[264*t +: 264]);
        end
      end
      1: begin
        for (int t = 0; t < 4; t += 2) begin
          value[264*t +: 264] = rng.gradient_block(low, low + 2);
          value[264*(t+1) +: 264] = rng.near_negation(value[264*t +: 264]);
        end
      end
      default: begin
        value[0 +: 264] = rng.gradient_block(low, low + 2);
        value[264*2 +: 264] = rng.near_negation(value[0 +: 264]);
      end
    endcase
    return value;
  endfunction

  // Draw candidates and send those that reach a near-path case not seen yet.
  task automatic cancel_batch();
    for (int level = 0; level < 3; level++) begin
      int misses;
      int sent;
      misses = 0;
      sent = 0;
      for (int n = 0; n < 4000 && misses < 600; n++) begin
        operand_t value;
        value = cancel_operands(level);
        if (near_gain(value) > 0) begin
          op_send(1, 0, LOAD_NONE, 0, value);
          misses = 0;
          sent++;
        end
        else begin
          misses++;
        end
      end
      $display("cancellation level %0d: %0d transfers", level, sent);
    end
  endtask

  task automatic near_report();
    string names [7] = '{"pair 0", "pair 1", "pair 2", "pair 3", "second 0", "second 1", "final"};
    for (int adder = 0; adder < 7; adder++) begin
      string text;
      text = $sformatf("near path of %s:", names[adder]);
      for (int l = 0; l < LANES; l++) begin
        string missing;
        int clean;
        missing = "";
        clean = 0;
        for (int lead = 0; lead < 24; lead++) begin
          if (!near_seen[adder][l][2*lead] && !near_seen[adder][l][2*lead+1]) begin
            missing = {missing, $sformatf(" %0d", lead)};
          end
          clean += near_seen[adder][l][2*lead+1] ? 1 : 0;
        end
        text = {text, $sformatf(" lane %0d: clean %0d/24 exact %0d missing leads%s,", l, clean,
                                near_seen[adder][l][48], missing == "" ? " none" : missing)};
      end
      $display("%s", text);
    end
  endtask

  task automatic test_groups();
    $display("writing blocks 0..1");
    write_blocks(0, 1);
    for (int group = 0; (group + 1) * LANES <= 64; group++) begin
      load_and_swap(LOAD_COLUMNS, 9'(group));
      stream_batch(2, 1, 0);
    end
    for (int blk = 0; blk <= 1; blk++) begin
      for (int group = 0; group < row_groups(); group++) begin
        load_and_swap(LOAD_ROWS, {5'(group), 4'(blk)});
        stream_batch(2, 0, 0);
      end
    end
    drain();
  endtask

  task automatic test_bursts();
    logic [31:0] rdata;
    logic slverr;
    $display("writing blocks 0..3");
    write_blocks(0, 3);

    // break after row 0 by another block, then a new row 0 right after row 8
    write_burst(2, 0, 0, 0);
    write_burst(2, 1, 0, 8);
    write_burst(2, 1, 0, 31);

    // partial burst from row 5
    write_burst(3, 0, 5, 31);

    // break after row 8 by a later row of another block
    write_burst(5, 2, 0, 8);
    write_burst(5, 3, 7, 31);

    // break by a repeated row, then a row out of order
    write_burst(6, 2, 0, 12);
    write_burst(6, 2, 12, 14);
    write_burst(6, 2, 20, 31);

    // interleaved bursts of two tiles stay in order
    for (int row = 0; row < 32; row++) begin
      wr_send(0, row, 3, row_content(0, 3, row));
      wr_send(1, row, 3, row_content(1, 3, row));
    end
    idle(30);

    // every row and the columns of the touched blocks
    for (int blk = 0; blk <= 3; blk++) begin
      for (int group = 0; group < row_groups(); group++) begin
        load_and_swap(LOAD_ROWS, {5'(group), 4'(blk)});
        stream_batch(2, 0, 0);
      end
      for (int pick = 0; pick < 4; pick++) begin
        load_and_swap(LOAD_COLUMNS, 9'((blk * 32 + pick * 9) / LANES));
        stream_batch(2, 1, 0);
      end
    end
    drain();
    apb_read_check(ADDR_ERRORS, 32'h8, 0);
    apb_read_check(ADDR_WRITE_COUNT, model.write_count, 0);
    apb_write_check(ADDR_ERRORS, 32'h8, 0);
    apb_read_check(ADDR_ERRORS, 32'h0, 0);
  endtask

  // Rows of one burst, one offered a cycle. From row check_from on nothing may stop the
  // port, so each row must be taken in the cycle it is offered. The rows just behind an
  // order break are not timed, because the break may reach the input register first.
  task automatic flowing_burst(int tile, int blk, int first_row, int last_row, int check_from);
    for (int row = first_row; row <= last_row; row++) begin
      wr_send(tile, row, blk, row_content(tile, blk, row));
      if (write_waited != 0 && row < check_from) begin
        $display("tile %0d row %0d waited %0d cycles", tile, row, write_waited);
      end
      if (write_waited != 0 && row >= check_from) begin
        fail($sformatf("tile %0d row %0d of a clean burst waited %0d cycles", tile, row, write_waited));
      end
    end
  endtask

  // check ERRORS and WRITE_COUNT after an order break, then clear ERR_ORDER
  task automatic order_error_check(string step);
    $display("%s: %0d writes, errors %h", step, model.write_count, model.errors);
    if (!model.errors[ERR_ORDER]) begin
      fail($sformatf("%s broke no order in the model", step));
    end
    apb_read_check(ADDR_ERRORS, 32'(model.errors), 0);
    apb_read_check(ADDR_WRITE_COUNT, model.write_count, 0);
    apb_write_check(ADDR_ERRORS, 32'h8, 0);
    model.errors[ERR_ORDER] = 0;
    apb_read_check(ADDR_ERRORS, 32'(model.errors), 0);
  endtask

  // one of four column groups spread over a block, with every column inside it
  function automatic int column_group_in(int blk, int pick);
    int first;
    int last;
    first = (blk * 32 + LANES - 1) / LANES;
    last = (blk * 32 + 32) / LANES - 1;
    return first + pick * (last - first) / 3;
  endfunction

  // swap in the pending load and stream over it
  task automatic swap_and_check(bit transposed);
    wait_loaded();
    op_send(1, 1, LOAD_NONE, 0, operands(transposed, 0));
    stream_batch(2, transposed, 0);
    drain();
  endtask

  task automatic test_order_breaks();
    int broken_tile [$];
    int broken_blk [$];

    $display("writing blocks 4..7 at one row a cycle");
    for (int blk = 4; blk <= 7; blk++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        flowing_burst(tile, blk, 0, 31, 0);
      end
    end

    // breaks right behind the row before them
    $display("repeated row right behind its first write");
    flowing_burst(1, 5, 0, 12, 0);
    flowing_burst(1, 5, 12, 31, 15);
    broken_tile.push_back(1);
    broken_blk.push_back(5);
    order_error_check("repeated row");

    $display("row 0 right behind row 20");
    flowing_burst(2, 5, 0, 20, 0);
    flowing_burst(2, 5, 0, 31, 3);
    order_error_check("row 0 in an open burst");

    // the second break is offered while the first sits in the input register
    $display("break in tile 4 behind a held break in tile 3");
    flowing_burst(3, 6, 0, 9, 0);
    flowing_burst(4, 6, 0, 9, 0);
    wr_send(3, 2, 6, row_content(3, 6, 2));
    wr_send(4, 0, 6, row_content(4, 6, 0));
    flowing_burst(4, 6, 1, 31, 3);

    // The port may close for a cycle where the writes turn to another tile's open burst.
    flowing_burst(3, 6, 3, 31, 6);
    broken_tile.push_back(3);
    broken_blk.push_back(6);
    order_error_check("break behind a held break");

    // the load waits for the new burst that the break starts
    $display("break in an open burst while a load waits");
    flowing_burst(5, 7, 0, 10, 0);
    op_send(0, 0, LOAD_ROWS, {5'(6 / LANES), 4'(7)}, '0);
    flowing_burst(5, 7, 6, 31, 9);
    swap_and_check(0);
    broken_tile.push_back(5);
    broken_blk.push_back(7);
    order_error_check("break with a load waiting");

    // a break at row 31 leaves no burst open, and the load then reads its row
    $display("break at row 31 while a load waits");
    flowing_burst(6, 7, 0, 10, 0);
    op_send(0, 0, LOAD_ROWS, {5'(31 / LANES), 4'(7)}, '0);
    wr_send(6, 31, 7, row_content(6, 7, 31));
    swap_and_check(0);
    broken_tile.push_back(6);
    broken_blk.push_back(7);
    order_error_check("break at row 31 with a load waiting");

    // The row 0 behind the closing row is taken in the first cycle and must reach the tile
    // after the load, which reads rows 0 and 1 of the same block.
    $display("write right behind the row that ends the last burst, with a load waiting");
    flowing_burst(4, 7, 0, 20, 0);
    op_send(0, 0, LOAD_ROWS, {5'(0), 4'(7)}, '0);
    flowing_burst(4, 7, 21, 31, 21);
    wr_send(4, 0, 7, row_content(4, 7, 0));
    if (write_waited != 0) begin
      fail($sformatf("write behind the closing row waited %0d cycles", write_waited));
    end
    swap_and_check(0);
    flowing_burst(4, 7, 1, 31, 3);

    // Offer a break 0 to 3 cycles after a row or a column load offered with no burst open,
    // so that one offer meets the cycle in which wr_ready falls for the load. A column result
    // sums all tiles, and one NaN column scale hides the rest, so the column loads read
    // block 4, and each broken burst there is written again at once.
    for (int step = 0; step < 8; step++) begin
      int gap;
      int tile;
      int row;
      int blk;
      bit columns;
      string kind;
      gap = step % 4;
      columns = step >= 4;
      kind = columns ? "column" : "row";
      tile = (7 + step) % TILES;
      row = 9 + 4 * gap;
      blk = columns ? 4 : 6;
      $display("break %0d cycles after a %s load", gap, kind);
      fork
        if (columns) begin
          op_send(0, 0, LOAD_COLUMNS, 9'(column_group_in(blk, gap)), '0);
        end
        else begin
          op_send(0, 0, LOAD_ROWS, {5'(row / LANES), 4'(blk)}, '0);
        end
        begin
          idle(gap);
          wr_send(tile, row, blk, row_content(tile, blk, row));
        end
      join
      flowing_burst(tile, blk, row + 1, 31, row + 3);
      swap_and_check(columns);
      order_error_check($sformatf("break %0d cycles after a %s load", gap, kind));
      if (columns) begin
        flowing_burst(tile, blk, 0, 31, 0);
      end
      else begin
        broken_tile.push_back(tile);
        broken_blk.push_back(blk);
      end
    end

    // every row of the blocks, and their column scales before and after full bursts
    $display("checking blocks 4..7");
    for (int blk = 4; blk <= 7; blk++) begin
      for (int group = 0; group < row_groups(); group++) begin
        load_and_swap(LOAD_ROWS, {5'(group), 4'(blk)});
        stream_batch(2, 0, 0);
      end
      load_and_swap(LOAD_COLUMNS, 9'(column_group_in(blk, 1)));
      stream_batch(2, 1, 0);
    end
    drain();
    foreach (broken_tile[i]) begin
      flowing_burst(broken_tile[i], broken_blk[i], 0, 31, 0);
    end
    for (int blk = 4; blk <= 7; blk++) begin
      for (int pick = 0; pick < 4; pick++) begin
        load_and_swap(LOAD_COLUMNS, 9'(column_group_in(blk, pick)));
        stream_batch(2, 1, 0);
      end
    end
    drain();
    apb_read_check(ADDR_ERRORS, 32'(model.errors), 0);
    apb_read_check(ADDR_WRITE_COUNT, model.write_count, 0);

    $display("order breaks offered %0d, %0d of them as wr_ready fell", breaks_offered, breaks_at_fall);
    if (breaks_at_fall == 0) begin
      fail("no order break was offered in the cycle wr_ready fell");
    end
  endtask

  // STREAM_COUNT during an early-swap hold, with or without the held transfer
  task automatic held_count_check();
    logic [31:0] rdata;
    logic slverr;
    apb_access(0, ADDR_STREAM_COUNT, 32'h0, rdata, slverr);
    $display("STREAM_COUNT during the hold %0d, %0d accepted", rdata, model.stream_count);
    if (slverr !== 1'b0 || (rdata !== model.stream_count && rdata !== model.stream_count - 1)) begin
      fail($sformatf("STREAM_COUNT during the hold gave %h error %b, expected %h or one less", rdata, slverr,
                     model.stream_count));
    end
  endtask

  task automatic test_holds();
    operand_t data;
    // unloaded swaps right after reset never block the bus
    op_send(1, 1, LOAD_NONE, 0, operands(0, 0));
    op_send(1, 0, LOAD_NONE, 0, operands(0, 0));
    op_send(1, 1, LOAD_NONE, 0, operands(1, 0));
    op_send(0, 1, LOAD_NONE, 0, '0);
    op_send(1, 0, LOAD_NONE, 0, operands(0, 0));
    if (op_loaded !== 1'b0) begin
      fail("op_loaded high after unloaded swaps");
    end
    drain();

    $display("writing blocks 0..1");
    write_blocks(0, 1);
    load_and_swap(LOAD_ROWS, {5'(1), 4'(0)});
    stream_batch(4, 0, 0);

    // early swap right behind a column load
    op_send(0, 0, LOAD_COLUMNS, 9'(20 / LANES), '0);
    op_send(1, 1, LOAD_NONE, 0, operands(1, 0));
    stream_batch(6, 1, 0);

    // swaps with no load bring back stale row and column buffers: NaN
    op_send(1, 1, LOAD_NONE, 0, operands(0, 0));
    stream_batch(2, 0, 0);
    op_send(1, 1, LOAD_NONE, 0, operands(1, 0));
    stream_batch(2, 1, 0);
    drain();
    apb_read_check(ADDR_ERRORS, 32'h3, 0);
    apb_write_check(ADDR_ERRORS, 32'h3, 0);

    // a load asked for inside a burst waits for the burst to close
    write_burst(4, 1, 0, 15);
    op_send(0, 0, LOAD_COLUMNS, 9'(40 / LANES), '0);
    idle(40);
    apb_read_check(ADDR_CORE_STATUS, 32'h6, 0);
    fork
      op_send(1, 1, LOAD_NONE, 0, operands(1, 0));
      begin
        idle(6);
        apb_read_check(ADDR_CORE_STATUS, 32'hE, 0);
        held_count_check();
        write_burst(4, 1, 16, 31);
      end
    join
    stream_batch(6, 1, 0);
    drain();
    apb_read_check(ADDR_ERRORS, 32'h1, 0);
    apb_read_check(ADDR_CORE_STATUS, 32'h0, 0);

    // a second load replaces the waiting one
    write_burst(7, 0, 0, 20);
    op_send(0, 0, LOAD_ROWS, {5'(2), 4'(0)}, '0);
    op_send(0, 0, LOAD_ROWS, {5'(3), 4'(1)}, '0);
    write_burst(7, 0, 21, 31);
    wait_loaded();
    op_send(1, 1, LOAD_NONE, 0, operands(0, 0));
    stream_batch(3, 0, 0);
    drain();
  endtask

  // wr_ready must be 0 in the cycles before edges first_edge to last_edge
  task automatic write_port_shut(longint first_edge, longint last_edge, longint origin, string reason);
    while (edge_count + 1 <= last_edge) begin
      if (edge_count + 1 >= first_edge && wr_ready === 1'b1) begin
        fail($sformatf("wr_ready 1 before edge %0d (%0d from the first write) while %s", edge_count + 1,
                       edge_count + 1 - origin, reason));
        return;
      end
      @(negedge clk);
    end
  endtask

  // wr_ready must be 0 from the cycle before first_edge through the cycle in which op_ready
  // returns, which is the cycle in which the held transfer and its load proceed
  task automatic write_port_shut_for_hold(longint first_edge, longint origin, string reason);
    int waited;
    while (edge_count + 1 < first_edge) begin
      @(negedge clk);
    end
    waited = 0;
    forever begin
      if (wr_ready === 1'b1) begin
        fail($sformatf("wr_ready 1 before edge %0d (%0d from the closing row) while %s", edge_count + 1,
                       edge_count + 1 - origin, reason));
        return;
      end
      if (op_ready === 1'b1) begin
        $display("held transfer proceeds before edge %0d (%0d from the closing row)", edge_count + 1,
                 edge_count + 1 - origin);
        return;
      end
      @(negedge clk);
      waited++;
      if (waited == 2000) begin
        fail("op_ready never rose behind the held early swap");
        return;
      end
    end
  endtask

  // A second order break taken in the first cycle after the first waits behind it, and the
  // port stays shut until the second has left the band.
  task automatic held_break_case();
    longint origin;
    longint row5_edge;
    longint row20_edge;
    bit written [32];

    $display("two order breaks behind rows 0 to 5 of tile 1 block 3");
    flowing_burst(1, 3, 0, 5, 0);
    row5_edge = edge_count;
    origin = row5_edge - 5;
    wr_send(1, 10, 3, row_content(1, 3, 10));
    wr_send(1, 20, 3, row_content(1, 3, 20));
    row20_edge = edge_count;
    $display("first write at edge %0d, row 20 taken at edge %0d", origin, row20_edge);
    if (row20_edge != origin + 7) begin
      fail($sformatf("rows 10 and 20 were taken by edge %0d, not at edges 6 and 7", row20_edge - origin));
    end

    // Row 20 leaves no earlier than two drains of tile 1 after row 5, so the window closes a
    // cycle before that.
    fork
      begin
        wr_send(1, 25, 3, row_content(1, 3, 25));
        $display("row 25 taken at edge %0d (%0d from the first write)", edge_count, edge_count - origin);
        write_burst(1, 3, 26, 31);
      end
      write_port_shut(row20_edge + 2, row5_edge + 2 * WR_DRAIN - 1, origin,
                      "the order break to tile 1 row 20 is held");
    join
    order_error_check("two held order breaks");

    for (int row = 0; row < 32; row++) begin
      written[row] = row <= 5 || row == 10 || row == 20 || row >= 25;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile != 1) begin
        write_burst(tile, 3, 0, 31);
      end
    end
    written_rows_check(3, written);
  endtask

  // rows as written, through the loads whose lanes all fall on written rows
  task automatic written_rows_check(int blk, bit written [32]);
    for (int group = 0; group < row_groups(); group++) begin
      bit whole;
      whole = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (group * LANES + lane < 32 && !written[group * LANES + lane]) begin
          whole = 0;
        end
      end
      if (whole) begin
        load_and_swap(LOAD_ROWS, {5'(group), 4'(blk)});
        stream_batch(2, 0, 0);
      end
    end
    drain();
  endtask

  // Order breaks to tiles 4 and 0 are taken at consecutive edges, each behind a row 0 of its
  // own tile. Tile 0's row 0 left the band an edge after tile 4's, so its break is held one
  // cycle longer than tile 4's, and the port must stay shut until it has left as well.
  task automatic two_tile_breaks_case();
    int tiles [2] = '{4, 0};
    longint origin;
    longint first_break_edge;
    longint last_shut_edge;
    longint reopen_edge;
    bit written [32];

    // Write block 7 whole first, so that rows 1 to 4, which the breaks skip, are known and the
    // break rows can be read back at every lane count.
    write_blocks(7, 7);
    idle(WR_DRAIN + 6);

    // offer row 0 and row 5 of each tile back to back
    $display("order breaks to tiles 4 and 0 in consecutive cycles, block 7");
    wr_send(4, 0, 7, row_content(4, 7, 0));
    origin = edge_count;
    wr_send(0, 0, 7, row_content(0, 7, 0));
    wr_send(4, 5, 7, row_content(4, 7, 5));
    first_break_edge = edge_count;
    wr_send(0, 5, 7, row_content(0, 7, 5));
    $display("first write at edge %0d, row 5 of tile 0 taken at edge %0d", origin, edge_count);
    if (edge_count != origin + 3) begin
      fail($sformatf("the four writes were taken by edge %0d, not at edges 0 to 3", edge_count - origin));
    end

    // Each row 0 leaves the band at the edge after its acceptance and keeps its tile busy for
    // WR_DRAIN edges, so the break to tile 0 leaves at edge 2 + WR_DRAIN and not before.
    last_shut_edge = origin + 1 + WR_DRAIN;
    fork
      begin
        for (int row = 6; row <= 8; row++) begin
          foreach (tiles[i]) begin
            wr_send(tiles[i], row, 7, row_content(tiles[i], 7, row));
            if (row == 6 && i == 0) begin
              reopen_edge = edge_count;
            end
          end
        end
      end
      write_port_shut(first_break_edge + 2, last_shut_edge, origin,
                      "the order break to tile 0 row 5 is held");
    join

    // check that the port opened as the second break left
    $display("row 6 of tile 4 taken at edge %0d (%0d from the first write)", reopen_edge,
             reopen_edge - origin);
    if (reopen_edge != last_shut_edge + 1) begin
      fail($sformatf("row 6 of tile 4 was taken at edge %0d, not at edge %0d where the break to tile 0 leaves",
                     reopen_edge - origin, last_shut_edge + 1 - origin));
    end

    // close both bursts and check the errors
    write_burst(4, 7, 9, 31);
    write_burst(0, 7, 9, 31);
    order_error_check("order breaks to two tiles");

    // read back every row, rows 1 to 4 with the breaks' NaN marks
    for (int row = 0; row < 32; row++) begin
      written[row] = 1;
    end
    written_rows_check(7, written);
  endtask

  // Rows 0 to 30 of tile 0 block 0 keep a burst open while load 0x039 waits. A transfer with
  // an early swap and load 0x005 (rows of block 5) is held behind it, taken before the row 31
  // that ends the burst (order 0), with row 0 of tile 2 block 5 that follows that row at once
  // (order 1), or right after row 0 (order 2).
  task automatic load_behind_hold(int order);
    longint closing_edge;
    longint write_edge;
    longint transfer_edge;
    int planned;

    flowing_burst(0, 0, 0, 30, 0);
    idle(1);
    op_send(0, 0, LOAD_ROWS, 9'h039, '0);
    if (order == 0) begin
      idle(4);
      op_send(1, 1, LOAD_ROWS, 9'h005, operands(0, 0));
      transfer_edge = edge_count;
      idle(4);
    end
    else begin
      idle(9);
    end
    wr_send(0, 31, 0, row_content(0, 0, 31));
    closing_edge = edge_count;
    if (order == 1) begin
      fork
        begin
          op_send(1, 1, LOAD_ROWS, 9'h005, operands(0, 0));
          transfer_edge = edge_count;
        end
        wr_send(2, 0, 5, row_content(2, 5, 0));
      join
    end
    else begin
      wr_send(2, 0, 5, row_content(2, 5, 0));
    end
    write_edge = edge_count;
    if (order == 2) begin
      op_send(1, 1, LOAD_ROWS, 9'h005, operands(0, 0));
      transfer_edge = edge_count;
    end
    planned = (order == 0) ? -5 : order;
    $display("closing row at edge %0d, row 0 of tile 2 at %0d, held transfer at %0d", closing_edge,
             write_edge - closing_edge, transfer_edge - closing_edge);
    if (write_edge != closing_edge + 1 || transfer_edge != closing_edge + planned) begin
      fail($sformatf("row 0 of tile 2 and the held transfer were taken at %0d and %0d, not at 1 and %0d",
                     write_edge - closing_edge, transfer_edge - closing_edge, planned));
    end

    if (order == 0) begin
      fork
        write_burst(2, 5, 1, 31);
        write_port_shut_for_hold(closing_edge + 2, closing_edge,
                                 "load 0x005 of the held early swap, accepted before row 0 of tile 2, has not started");
      join
    end
    else begin
      write_burst(2, 5, 1, 31);
    end
  endtask

  // Sign-off takes at most 12 runs, so the holds run goes on with these cases after a core reset.
  task automatic west_holds_after_reset();
    drain();
    idle(30);
    $display("core reset before the west band cases");
    core_reset_acting(5);
    while (op_ready !== 1'b1 || wr_ready !== 1'b1) begin
      @(negedge clk);
    end
    test_west_holds();
  endtask

  task automatic test_west_holds();
    string step [3] = '{"write right behind the closing row, with a load held by an early swap",
                        "held transfer taken with row 0 of tile 2",
                        "held transfer taken after row 0 of tile 2"};
    string wrong [3] = '{"load 0x005 of the held early swap did not read tile 2 block 5 as it was before row 0",
                         "load 0x005 taken with row 0 of tile 2 did not read the burst that row 0 opened",
                         "load 0x005 taken after row 0 of tile 2 did not read the burst that row 0 opened"};
    int earlier;

    two_tile_breaks_case();
    held_break_case();

    $display("writing blocks 5 and 9");
    write_blocks(5, 5);
    write_blocks(9, 9);
    idle(30);

    // the held transfer before the closing row, with row 0 of tile 2, and after it
    for (int order = 0; order < 3; order++) begin
      $display("%s", step[order]);
      load_behind_hold(order);
      earlier = failures;
      swap_and_check(0);
      if (failures != earlier) begin
        fail(wrong[order]);
      end
    end

    apb_read_check(ADDR_ERRORS, 32'(model.errors), 0);
    apb_read_check(ADDR_STREAM_COUNT, model.stream_count, 0);
    apb_read_check(ADDR_WRITE_COUNT, model.write_count, 0);
  endtask

  task automatic test_core_reset();
    int waited;
    $display("writing blocks 0..3");
    write_blocks(0, 3);
    load_and_swap(LOAD_ROWS, {5'(0), 4'(1)});

    // reset in mid-traffic with a load outstanding
    fork
      begin
        for (int n = 0; n < 60; n++) begin
          op_send(1, 0, (n == 10) ? LOAD_COLUMNS : LOAD_NONE, 9'(70 / LANES), operands(0, 0));
        end
      end
      begin
        idle(20);
        core_reset(5);
      end
    join
    drain();
    // buffers are invalid after the reset
    stream_batch(3, 0, 0);
    load_and_swap(LOAD_COLUMNS, 9'(33 / LANES));
    stream_batch(3, 1, 0);
    drain();

    // reset right after row 0 of a burst; the next row and a stream transfer
    // are offered during the reset and taken in the first ready cycle
    write_burst(1, 2, 0, 0);
    core_reset_acting(3);
    fork
      write_burst(1, 2, 1, 31);
      op_send(1, 0, LOAD_NONE, 0, operands(0, 0));
    join
    drain();

    // reset at row 10
    write_burst(2, 2, 0, 10);
    core_reset_acting(2);
    write_burst(2, 2, 11, 31);

    // reset with a closing row and a held order break in flight
    write_burst(4, 3, 0, 4);
    write_burst(3, 3, 0, 31);
    write_burst(4, 3, 9, 9);
    core_reset(4);
    write_burst(6, 1, 0, 31);
    idle(40);

    for (int blk = 0; blk <= 3; blk++) begin
      for (int pick = 0; pick < 3; pick++) begin
        load_and_swap(LOAD_COLUMNS, 9'((blk * 32 + pick * 11) / LANES));
        stream_batch(2, 1, 0);
      end
      for (int group = 0; group < row_groups(); group += 3) begin
        load_and_swap(LOAD_ROWS, {5'(group), 4'(blk)});
        stream_batch(2, 0, 0);
      end
    end
    drain();

    // A swap with no load after a reset finds both buffers invalid, even
    // though both still hold loaded blocks of finite weights.
    load_and_swap(LOAD_ROWS, {5'(0), 4'(0)});
    load_and_swap(LOAD_ROWS, {5'(1), 4'(0)});
    stream_batch(2, 0, 0);
    drain();
    core_reset_acting(3);
    while (op_ready !== 1'b1) begin
      @(negedge clk);
    end
    idle(8);
    op_send(1, 1, LOAD_NONE, 0, operands(0, 0));
    stream_batch(2, 0, 0);
    op_send(1, 1, LOAD_NONE, 0, operands(0, 0));
    stream_batch(2, 0, 0);
    drain();

    // A burst left open keeps a load waiting and a swap held behind it until a reset ends
    // all three. The cut block then reads NaN column scales until a full burst. Block 1 is
    // whole in every other tile, so that no other NaN hides the column results.
    $display("reset with a burst left open, a load waiting and a swap held");
    write_burst(5, 1, 0, 12);
    op_send(0, 0, LOAD_ROWS, {5'(0), 4'(1)}, '0);
    op_send(1, 1, LOAD_NONE, 0, operands(0, 0));
    repeat (30) begin
      if (op_ready !== 1'b0) begin
        fail("op_ready rose while a swap waits behind an unfinished burst");
      end
      @(negedge clk);
    end
    core_reset_acting(3);
    reset_status_clear();
    apb_read_check(ADDR_CORE_STATUS, 32'h0, 0);
    load_and_swap(LOAD_COLUMNS, 9'((32 + 5) / LANES));
    stream_batch(2, 1, 0);
    write_burst(5, 1, 0, 31);
    load_and_swap(LOAD_COLUMNS, 9'((32 + 5) / LANES));
    stream_batch(2, 1, 0);
    drain();

    // a load offered during the reset is taken in the first ready cycle and starts at once
    $display("load in the first cycle after a reset");
    core_reset_acting(3);
    op_send(1, 0, LOAD_ROWS, {5'(1), 4'(3)}, operands(0, 0));
    waited = 0;
    while (op_loaded !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > fill_time(0, {5'(1), 4'(3)}) + 2) begin
        fail($sformatf("op_loaded still low %0d cycles after a load taken at the end of a reset", waited));
        break;
      end
    end
    $display("op_loaded rose %0d cycles after the load", waited);
    op_send(1, 1, LOAD_NONE, 0, operands(0, 0));
    stream_batch(2, 0, 0);
    drain();

    apb_read_check(ADDR_ERRORS, 32'(model.errors), 0);
    apb_read_check(ADDR_STREAM_COUNT, model.stream_count, 0);
    apb_read_check(ADDR_WRITE_COUNT, model.write_count, 0);
  endtask

  // full bursts in turn over the tiles and blocks
  int rows_written;

  task automatic write_rows(int count);
    repeat (count) begin
      int burst;
      int row;
      burst = rows_written / 32;
      row = rows_written % 32;
      wr_send(burst % TILES, row, (burst / TILES) % 16, row_content(0, 0, row));
      rows_written++;
    end
  endtask

  task automatic stream_same(int count, operand_t data);
    repeat (count) begin
      op_send(1, 0, LOAD_NONE, 0, data);
    end
  endtask

  task automatic counts_check(logic [31:0] expected);
    if (model.stream_count != expected || model.write_count != expected) begin
      fail($sformatf("bench sent %0d transfers and %0d writes, meant %0d", model.stream_count,
                     model.write_count, expected));
    end
    $display("counts at %h", expected);
    apb_read_check(ADDR_STREAM_COUNT, model.stream_count, 0);
    apb_read_check(ADDR_WRITE_COUNT, model.write_count, 0);
  endtask

  // A counter read during traffic returns a count between those at its start and its end.
  bit traffic_done;

  task automatic counter_read(logic [11:0] addr);
    logic [31:0] rdata;
    logic slverr;
    int unsigned low;
    int unsigned high;
    low = (addr == ADDR_STREAM_COUNT) ? model.stream_count : model.write_count;
    apb_access(0, addr, 32'h0, rdata, slverr);
    high = (addr == ADDR_STREAM_COUNT) ? model.stream_count : model.write_count;
    if (slverr !== 1'b0 || rdata < low || rdata > high) begin
      fail($sformatf("counter %h read during traffic gave %0d error %b, expected %0d to %0d", addr, rdata, slverr,
                     low, high));
    end
  endtask

  task automatic counter_reads();
    int reads;
    reads = 0;
    while (!traffic_done) begin
      counter_read(ADDR_STREAM_COUNT);
      counter_read(ADDR_WRITE_COUNT);
      reads += 2;
      idle(300);
    end
    $display("%0d counter reads during traffic", reads);
  endtask

  // Both counters run past the carry out of their low halves, read at exact
  // counts with the traffic stopped.
  task automatic test_counters();
    operand_t data;
    data = operands(0, 0);
    rows_written = 0;
    $display("streaming and writing 65535 of each");
    traffic_done = 0;
    fork
      begin
        fork
          write_rows(65535);
          stream_same(65535, data);
        join
        traffic_done = 1;
      end
      counter_reads();
    join
    drain();
    counts_check(32'h0000_FFFF);

    // the carry into the upper halves and the step after it
    for (int n = 1; n <= 2; n++) begin
      fork
        write_rows(1);
        stream_same(1, data);
      join
      drain();
      counts_check(32'h0000_FFFF + 32'(n));
    end
  endtask

  task automatic test_apb();
    logic [11:0] read_only [$];
    logic [31:0] rdata;
    logic slverr;

    // pclk registers
    apb_read_check(ADDR_ID, ID_VALUE, 0);
    apb_read_check(ADDR_CONFIG, 32'(LANES) | 32'h80, 0);
    apb_read_check(ADDR_SCRATCH, 32'h0, 0);
    apb_write_pair(ADDR_SCRATCH, 32'h0F0F_3C3C, ADDR_SCRATCH, 32'hA5C3_0F96);
    apb_read_check(ADDR_SCRATCH, 32'hA5C3_0F96, 0);
    apb_read_check(ADDR_RESET_STATUS, 32'h0, 0);

    // core registers
    apb_read_check(ADDR_CORE_STATUS, 32'h0, 0);
    apb_read_check(ADDR_ERRORS, 32'h0, 0);
    apb_read_check(ADDR_STREAM_COUNT, 32'h0, 0);
    apb_read_check(ADDR_WRITE_COUNT, 32'h0, 0);

    // every error bit
    op_send(1, 1, LOAD_NONE, 0, operands(0, 0));
    op_send(0, 0, 2'd3, 0, '0);
    write_burst(1, 0, 5, 31);
    write_blocks(0, 0);
    op_send(0, 0, LOAD_ROWS, 9'h000, '0);
    op_send(1, 1, LOAD_NONE, 0, operands(0, 0));
    stream_batch(3, 0, 0);
    drain();
    apb_read_check(ADDR_ERRORS, 32'hF, 0);
    apb_read_check(ADDR_CORE_STATUS, 32'h0, 0);
    apb_read_check(ADDR_STREAM_COUNT, model.stream_count, 0);
    apb_read_check(ADDR_WRITE_COUNT, model.write_count, 0);
    apb_write_check(ADDR_ERRORS, 32'h5, 0);
    apb_read_check(ADDR_ERRORS, 32'hA, 0);
    apb_write_check(ADDR_ERRORS, 32'hFFFF_FFF0, 0);
    apb_read_check(ADDR_ERRORS, 32'hA, 0);
    apb_write_pair(ADDR_ERRORS, 32'h2, ADDR_ERRORS, 32'h8);
    apb_read_check(ADDR_ERRORS, 32'h0, 0);
    clear_against_set();
    op_send(0, 0, LOAD_ROWS, 9'h010, '0);
    wait_loaded();
    apb_read_check(ADDR_CORE_STATUS, 32'h1, 0);

    // slave errors
    apb_read_check(12'h020, 32'h0, 1);
    apb_read_check(12'hFFC, 32'h0, 1);
    apb_read_check(12'h001, 32'h0, 1);
    apb_read_check(12'h00A, 32'h0, 1);
    apb_read_check(12'h016, 32'h0, 1);
    apb_write_check(12'h009, 32'h1234_5678, 1);
    apb_write_check(12'h040, 32'h1234_5678, 1);
    read_only = '{ADDR_ID, ADDR_CONFIG, ADDR_RESET_STATUS, ADDR_CORE_STATUS, ADDR_STREAM_COUNT,
                  ADDR_WRITE_COUNT};
    foreach (read_only[i]) begin
      apb_write_check(read_only[i], 32'hFFFF_FFFF, 1);
    end
    apb_read_check(ADDR_SCRATCH, 32'hA5C3_0F96, 0);
    apb_read_check(ADDR_ID, ID_VALUE, 0);
    apb_read_check(ADDR_CORE_STATUS, 32'h1, 0);
    apb_read_check(ADDR_STREAM_COUNT, model.stream_count, 0);
    apb_read_check(ADDR_WRITE_COUNT, model.write_count, 0);

    // core registers while the core is in reset
    rst_n = 0;
    idle(60);
    apb_read_check(ADDR_RESET_STATUS, 32'h1, 0);
    apb_read_check(ADDR_STREAM_COUNT, 32'h0, 1);
    apb_read_check(ADDR_CORE_STATUS, 32'h0, 1);
    apb_write_check(ADDR_ERRORS, 32'hF, 1);
    apb_read_check(ADDR_SCRATCH, 32'hA5C3_0F96, 0);
    rst_n = 1;
    while (op_ready !== 1'b1) begin
      @(negedge clk);
    end
    for (int n = 0; n < 50; n++) begin
      apb_access(0, ADDR_RESET_STATUS, 32'h0, rdata, slverr);
      if (rdata == 32'h0) begin
        break;
      end
    end
    apb_read_check(ADDR_RESET_STATUS, 32'h0, 0);
    apb_read_check(ADDR_STREAM_COUNT, 32'h0, 0);
    apb_read_check(ADDR_ERRORS, 32'h0, 0);
    apb_read_check(ADDR_CORE_STATUS, 32'h0, 0);
    apb_read_check(ADDR_SCRATCH, 32'hA5C3_0F96, 0);
    reset_in_crossing();
  endtask

  // Core reset while a STREAM_COUNT read is in the crossing, at several delays after the
  // setup. The read completes with the count, with 0 or with the error response, and the
  // next read after the reset is answered normally.
  task automatic reset_in_crossing();
    logic [31:0] rdata;
    logic slverr;
    logic [31:0] count;
    int refused;
    refused = 0;
    for (int delay = 4; delay <= 28; delay += 8) begin
      stream_batch(3, 0, 0);
      drain();
      count = model.stream_count;
      fork
        apb_access(0, ADDR_STREAM_COUNT, 32'h0, rdata, slverr);
        begin
          @(posedge apb_psel);
          repeat (delay) @(negedge clk);
          rst_n = 0;
        end
      join
      $display("core reset %0d cycles into a read: data %h error %b", delay, rdata, slverr);
      if (slverr === 1'b1 ? rdata !== 32'h0 : (slverr !== 1'b0 || (rdata !== count && rdata !== 32'h0))) begin
        fail($sformatf("read met by a core reset gave %h error %b, count %h", rdata, slverr, count));
      end
      if (slverr === 1'b1) begin
        refused++;
      end
      while (op_ready !== 1'b0 || wr_ready !== 1'b0) begin
        @(negedge clk);
      end
      idle(3);
      rst_n = 1;
      reset_status_clear();
      apb_read_check(ADDR_STREAM_COUNT, 32'h0, 0);
    end
    if (refused == 0) begin
      fail("no read in the crossing met the core reset");
    end
  endtask

  // Offer a transfer with load code 3, which sets ERR_LOAD_CODE, at core edge offset after
  // an ERRORS access begins its crossing, beside that access. Offsets count from the first
  // core edge after the pclk edge that ends the first access cycle.
  task automatic access_beside_code3(bit write, int offset, output logic [31:0] rdata, output logic slverr);
    fork
      apb_access(write, ADDR_ERRORS, 32'h4, rdata, slverr);
      begin
        realtime reference;
        realtime rise;
        realtime next_rise;
        realtime cycle;
        longint target;
        @(posedge apb_psel);
        reference = $realtime + 15.0;
        #(15.0 - 10.0 * period_ns);
        @(posedge clk);
        rise = $realtime;
        @(negedge clk);
        cycle = 2.0 * ($realtime - rise);
        next_rise = $realtime + cycle / 2.0;
        target = edge_count + 1 + offset;
        while (next_rise <= reference) begin
          next_rise += cycle;
          target++;
        end
        while (edge_count + 1 < target) begin
          @(negedge clk);
        end
        op_send(0, 0, 2'd3, 0, '0);
      end
    join
  endtask

  // A read takes ERRORS in the core cycle in which a write clears it. The read sweep finds
  // the first offset whose ERR_LOAD_CODE it misses, which is the set in the clearing cycle,
  // and the write sweep must keep the bit from that offset on.
  task automatic clear_against_set();
    logic [31:0] rdata;
    logic slverr;
    int read_edge;
    int write_edge;
    read_edge = 99;
    write_edge = 99;
    for (int offset = -2; offset <= 4; offset++) begin
      apb_write_check(ADDR_ERRORS, 32'h4, 0);
      access_beside_code3(0, offset, rdata, slverr);
      if (rdata[2] === 1'b0 && read_edge == 99) begin
        read_edge = offset;
      end
      if (rdata[2] !== (offset < read_edge)) begin
        fail($sformatf("ERRORS read beside a set at offset %0d gave %h", offset, rdata));
      end
    end
    for (int offset = -2; offset <= 4; offset++) begin
      op_send(0, 0, 2'd3, 0, '0);
      access_beside_code3(1, offset, rdata, slverr);
      apb_access(0, ADDR_ERRORS, 32'h0, rdata, slverr);
      if (rdata[2] === 1'b1 && write_edge == 99) begin
        write_edge = offset;
      end
      if (rdata[2] !== (offset >= write_edge)) begin
        fail($sformatf("ERRORS after a clear beside a set at offset %0d gave %h", offset, rdata));
      end
    end
    $display("ERR_LOAD_CODE set at offset %0d: missed by the read, kept by the clear from offset %0d", read_edge,
             write_edge);
    if (read_edge == 99 || read_edge == -2 || write_edge != read_edge) begin
      fail("a clear in the cycle of a set did not leave the bit set");
    end
    apb_write_check(ADDR_ERRORS, 32'h4, 0);
    model.errors = 4'h0;
    apb_read_check(ADDR_ERRORS, 32'h0, 0);
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic slverr;
    write_blocks(0, 0);
    load_and_swap(LOAD_ROWS, 9'h000);
    apb_write_check(ADDR_SCRATCH, 32'h0BAD_F00D, 0);
    op_send(0, 0, 2'd3, 0, '0);

    // presetn alone in mid-traffic
    fork
      stream_batch(400, 0, 0);
      begin
        idle(50);
        @(negedge pclk);
        presetn = 0;
        repeat (3) @(negedge pclk);
        for (int n = 0; n < 4; n++) begin
          @(negedge pclk);
          if (apb_pready !== 1'b0) begin
            fail("apb_pready high while presetn is asserted");
          end
        end
        presetn = 1;
        apb_now = 1;
        apb_read_check(ADDR_SCRATCH, 32'h0, 0);
      end
    join
    drain();
    apb_read_check(ADDR_ERRORS, 32'h4, 0);
    apb_read_check(ADDR_STREAM_COUNT, model.stream_count, 0);

    // presetn in the middle of an access to a core register
    apb_write_check(ADDR_SCRATCH, 32'h1357_9BDF, 0);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = ADDR_STREAM_COUNT;
    @(negedge pclk);
    apb_penable = 1;
    #2.0;
    presetn = 0;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    repeat (4) @(negedge pclk);
    presetn = 1;
    apb_now = 1;
    apb_read_check(ADDR_WRITE_COUNT, model.write_count, 0);
    apb_read_check(ADDR_STREAM_COUNT, model.stream_count, 0);
    apb_read_check(ADDR_SCRATCH, 32'h0, 0);

    // presetn in the access phase of a pclk register
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = ADDR_SCRATCH;
    apb_pwdata = 32'h2468_ACE0;
    @(negedge pclk);
    apb_penable = 1;
    presetn = 0;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    repeat (3) @(negedge pclk);
    presetn = 1;
    apb_now = 1;
    apb_read_check(ADDR_SCRATCH, 32'h0, 0);
    apb_read_check(ADDR_ERRORS, 32'h4, 0);

    // presetn while an ERRORS write is in the crossing: ERR_LOAD_CODE may or may not clear,
    // and ERR_UNLOADED_SWAP and the counters stay
    op_send(0, 1, LOAD_NONE, 0, '0);
    for (int delay = 0; delay < 3; delay++) begin
      op_send(0, 0, 2'd3, 0, '0);
      @(negedge pclk);
      apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = 1;
      apb_paddr = ADDR_ERRORS;
      apb_pwdata = 32'h4;
      @(negedge pclk);
      apb_penable = 1;
      repeat (delay) @(negedge pclk);
      presetn = 0;
      @(negedge pclk);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      repeat (3) @(negedge pclk);
      presetn = 1;
      apb_now = 1;
      apb_access(0, ADDR_ERRORS, 32'h0, rdata, slverr);
      $display("presetn %0d cycles into an ERRORS write: ERRORS %h", delay, rdata);
      if (slverr !== 1'b0 || (rdata !== 32'h6 && rdata !== 32'h2)) begin
        fail($sformatf("ERRORS after presetn met a clearing write gave %h error %b", rdata, slverr));
      end
      apb_read_check(ADDR_STREAM_COUNT, model.stream_count, 0);
      apb_read_check(ADDR_WRITE_COUNT, model.write_count, 0);
    end
  endtask

  // run selection
  initial begin
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new(0);
    special_content = 0;
    trace = $test$plusargs("trace");
    $display("test %s seed %0d lanes %0d period %0.3f ns", test_name, seed, LANES, period_ns);
    @(negedge clk);
    power_up();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "special": test_special();
      "bursts": test_bursts();
      "order_breaks": test_order_breaks();
      "groups": test_groups();
      "holds": begin
        test_holds();
        west_holds_after_reset();
      end
      "west_holds": test_west_holds();
      "core_reset": test_core_reset();
      "apb": test_apb();
      "apb_reset": test_apb_reset();
      "counters": test_counters();
      default: fail({"unknown test ", test_name});
    endcase
    drain();
    idle(30);
    finish_run();
  end

endmodule
