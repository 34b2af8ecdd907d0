// Four-state check of the twa_top control outputs

`timescale 1ns/1ps

module twa_xcheck_tb;

  import twa_pkg::*;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic op_valid;
  logic op_stream;
  logic op_swap;
  logic [1:0] op_load;
  logic [8:0] op_sel;
  logic [2111:0] op_data;
  wire op_ready;
  wire op_loaded;
  logic wr_valid;
  logic [2:0] wr_tile;
  logic [4:0] wr_row;
  logic [3:0] wr_blk;
  logic [263:0] wr_data;
  wire wr_ready;
  wire res_valid;
  wire res_kind;
  wire [RESULT_BITS-1:0] res_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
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

  real period_ns;
  int failures;
  int core_cycles;
  int apb_cycles;
  bit core_checking;
  bit apb_checking;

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
    failures = 0;
    core_cycles = 0;
    apb_cycles = 0;
    core_checking = 0;
    apb_checking = 0;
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

  // Check a quarter cycle before each rising edge, once the synchronizers
  // have passed the asserted resets.
  always @(negedge clk) begin
    core_cycles++;
    if (core_cycles == 10) begin
      core_checking = 1;
    end
    #(period_ns / 4.0);
    if (core_checking && $isunknown({op_ready, op_loaded, wr_ready, res_valid, res_kind})) begin
      failures++;
      if (failures <= 20) begin
        $display("BENCH FAIL at %0t: op_ready %b op_loaded %b wr_ready %b res_valid %b res_kind %b", $realtime,
                 op_ready, op_loaded, wr_ready, res_valid, res_kind);
      end
    end
  end

  always @(negedge pclk) begin
    apb_cycles++;
    if (apb_cycles == 4) begin
      apb_checking = 1;
    end
    #2.5;
    if (apb_checking && $isunknown({apb_pready, apb_pslverr})) begin
      failures++;
      if (failures <= 20) begin
        $display("BENCH FAIL at %0t: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  task automatic op_send(bit stream, bit swap, logic [1:0] load, logic [8:0] sel);
    op_valid = 1;
    op_stream = stream;
    op_swap = swap;
    op_load = load;
    op_sel = sel;
    op_data = {66{32'h3C3C_3C3C}};
    while (op_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    op_valid = 0;
  endtask

  task automatic wr_send(int tile, int row, int blk);
    wr_valid = 1;
    wr_tile = 3'(tile);
    wr_row = 5'(row);
    wr_blk = 4'(blk);
    wr_data = {8'd127, {32{8'h38}}};
    while (wr_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    wr_valid = 0;
  endtask

  task automatic apb_read(logic [11:0] addr);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = addr;
    @(negedge pclk);
    apb_penable = 1;
    #2.5;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      #2.5;
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    @(negedge clk);
  endtask

  // Traffic of every kind: writes, a load waiting for a burst, swaps, streams
  // and APB accesses of both domains.
  initial begin
    @(negedge clk);
    repeat (4) @(negedge clk);
    presetn = 1;
    rst_n = 1;
    apb_read(ADDR_ID);
    apb_read(ADDR_CORE_STATUS);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int row = 0; row < 32; row++) begin
        if (tile == 5 && row == 16) begin
          op_send(0, 0, LOAD_COLUMNS, 9'd3);
        end
        wr_send(tile, row, 0);
      end
    end
    op_send(1, 1, LOAD_NONE, 0);
    repeat (10) op_send(1, 0, LOAD_NONE, 0);
    op_send(0, 0, LOAD_ROWS, 9'h000);
    op_send(1, 1, LOAD_NONE, 0);
    repeat (10) op_send(1, 0, LOAD_NONE, 0);
    apb_read(ADDR_ERRORS);
    apb_read(ADDR_STREAM_COUNT);
    repeat (40) @(negedge clk);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d unknown control outputs", failures);
      $error("unknown control outputs");
    end
    $finish;
  end

endmodule
