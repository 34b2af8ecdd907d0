// Weight tile

module twa_tile (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          rst_wr,
  input  logic                          scan_en,
  input  logic [7:0]                    scan_in,
  output logic [7:0]                    scan_out,

  input  logic                          op_stream,
  input  logic                          op_swap,
  input  logic [263:0]                  op_data,
  input  logic                          ld_valid,
  input  logic                          ld_kind,
  input  logic [8:0]                    ld_sel,

  input  logic                          wr_valid,
  input  logic                          wr_first,
  input  logic                          wr_close,
  input  logic [4:0]                    wr_row,
  input  logic [3:0]                    wr_blk,
  input  logic [263:0]                  wr_data,

  output logic                          res_valid,
  output logic [twa_pkg::LANES*32-1:0]  res_data
);

  localparam int LANES = twa_pkg::LANES;

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Reset registers
  logic core_reset;
  logic write_reset;

  always_ff @(posedge clk) begin
    core_reset <= rst;
    write_reset <= rst_wr;
  end

  // Operand and load input registers
  // Keep one stream and swap register a lane, because swap selects the
  // active buffer of every element in the lane's first stage.
  logic [LANES-1:0] stream;
  logic [LANES-1:0] swap;
  logic [263:0]     operand;
  logic             load_valid;
  logic             load_kind;
  logic [8:0]       load_sel;
  logic             operand_clock;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stream <= '0;
      swap <= '0;
      load_valid <= 1'b0;
      load_kind <= 1'b0;
      load_sel <= 9'd0;
    end
    else begin
      stream <= {LANES{op_stream}};
      swap <= {LANES{op_swap}};
      load_valid <= ld_valid;
      if (ld_valid) begin
        load_kind <= ld_kind;
        load_sel <= ld_sel;
      end
    end
  end

  twa_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (op_stream | core_reset),
    .test_enable (scan_en),
    .gclk        (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand <= op_data;
  end

  // Write input registers
  logic         write_valid;
  logic         write_first;
  logic         write_close;
  logic [4:0]   write_row;
  logic [3:0]   write_blk;
  logic [263:0] write_data;
  logic         write_clock;

  always_ff @(posedge clk) begin
    if (write_reset) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= wr_valid;
    end
  end

  twa_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (wr_valid | write_reset),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_first <= wr_first;
    write_close <= wr_close;
    write_row <= wr_row;
    write_blk <= wr_blk;
    write_data <= wr_data;
  end

  // Write path
  logic [3:0]      weight_write;
  logic [3:0][7:0] weight_write_addr;
  logic [127:0]    weight_data_even;
  logic [127:0]    weight_data_odd;
  logic            row_scale_write;
  logic [7:0]      row_scale_write_addr;
  logic [31:0]     row_scale_data;
  logic            column_scale_write;
  logic [7:0]      column_scale_write_addr;
  logic [31:0]     column_scale_data;

  twa_wbuf u_wbuf (
    .clk                     (clk),
    .rst_wr                  (write_reset),
    .scan_en                 (scan_en),
    .wr_valid                (write_valid),
    .wr_first                (write_first),
    .wr_close                (write_close),
    .wr_row                  (write_row),
    .wr_blk                  (write_blk),
    .wr_data                 (write_data),
    .weight_write            (weight_write),
    .weight_write_addr       (weight_write_addr),
    .weight_data_even        (weight_data_even),
    .weight_data_odd         (weight_data_odd),
    .row_scale_write         (row_scale_write),
    .row_scale_write_addr    (row_scale_write_addr),
    .row_scale_data          (row_scale_data),
    .column_scale_write      (column_scale_write),
    .column_scale_write_addr (column_scale_write_addr),
    .column_scale_data       (column_scale_data)
  );

  // Load sequencer and SRAM ports
  logic [3:0]                 weight_ce;
  logic [3:0]                 weight_we;
  logic [3:0][7:0]            weight_addr;
  logic                       row_scale_ce;
  logic                       row_scale_we;
  logic [7:0]                 row_scale_addr;
  logic                       column_scale_ce;
  logic                       column_scale_we;
  logic [7:0]                 column_scale_addr;
  logic                       capture_weights;
  logic                       capture_column_scales;
  logic                       capture_select;
  logic [LANES-1:0]           capture_lane_scale;
  logic [LANES-1:0][1:0]      lane_sram;
  logic [LANES-1:0][3:0]      lane_byte;
  logic [LANES-1:0][1:0]      lane_scale_byte;
  logic                       load_row_word;
  logic                       load_column_word;
  logic [LANES-1:0]           load_scale;
  logic                       fill_start;
  logic                       fill_kind;
  logic [LANES-1:0]           fill_null;
  logic [LANES-1:0][31:0]     fill_byte_en;
  logic [LANES-1:0]           fill_scale_en;
  logic                       fill_done;

  twa_tile_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                     (clk),
    .rst                     (core_reset),
    .rst_wr                  (write_reset),
    .ld_valid                (load_valid),
    .ld_kind                 (load_kind),
    .ld_sel                  (load_sel),
    .weight_write            (weight_write),
    .weight_write_addr       (weight_write_addr),
    .row_scale_write         (row_scale_write),
    .row_scale_write_addr    (row_scale_write_addr),
    .column_scale_write      (column_scale_write),
    .column_scale_write_addr (column_scale_write_addr),
    .weight_ce               (weight_ce),
    .weight_we               (weight_we),
    .weight_addr             (weight_addr),
    .row_scale_ce            (row_scale_ce),
    .row_scale_we            (row_scale_we),
    .row_scale_addr          (row_scale_addr),
    .column_scale_ce         (column_scale_ce),
    .column_scale_we         (column_scale_we),
    .column_scale_addr       (column_scale_addr),
    .capture_weights         (capture_weights),
    .capture_column_scales   (capture_column_scales),
    .capture_select          (capture_select),
    .capture_lane_scale      (capture_lane_scale),
    .lane_sram               (lane_sram),
    .lane_byte               (lane_byte),
    .lane_scale_byte         (lane_scale_byte),
    .load_row_word           (load_row_word),
    .load_column_word        (load_column_word),
    .load_scale              (load_scale),
    .fill_start              (fill_start),
    .fill_kind               (fill_kind),
    .fill_null               (fill_null),
    .fill_byte_en            (fill_byte_en),
    .fill_scale_en           (fill_scale_en),
    .fill_done               (fill_done)
  );

  // SRAMs
  logic [3:0][127:0] weight_rdata;
  logic [31:0]       row_scale_rdata;
  logic [31:0]       column_scale_rdata;

  twa_sram_w u_wsram_0 (
    .clk   (clk),
    .ce    (weight_ce[0]),
    .we    (weight_we[0]),
    .addr  (weight_addr[0]),
    .wdata (weight_data_even),
    .rdata (weight_rdata[0])
  );

  twa_sram_w u_wsram_1 (
    .clk   (clk),
    .ce    (weight_ce[1]),
    .we    (weight_we[1]),
    .addr  (weight_addr[1]),
    .wdata (weight_data_odd),
    .rdata (weight_rdata[1])
  );

  twa_sram_w u_wsram_2 (
    .clk   (clk),
    .ce    (weight_ce[2]),
    .we    (weight_we[2]),
    .addr  (weight_addr[2]),
    .wdata (weight_data_even),
    .rdata (weight_rdata[2])
  );

  twa_sram_w u_wsram_3 (
    .clk   (clk),
    .ce    (weight_ce[3]),
    .we    (weight_we[3]),
    .addr  (weight_addr[3]),
    .wdata (weight_data_odd),
    .rdata (weight_rdata[3])
  );

  twa_sram_s u_rsram (
    .clk   (clk),
    .ce    (row_scale_ce),
    .we    (row_scale_we),
    .addr  (row_scale_addr),
    .wdata (row_scale_data),
    .rdata (row_scale_rdata)
  );

  twa_sram_s u_csram (
    .clk   (clk),
    .ce    (column_scale_ce),
    .we    (column_scale_we),
    .addr  (column_scale_addr),
    .wdata (column_scale_data),
    .rdata (column_scale_rdata)
  );

  // Gather and column select
  logic [LANES-1:0][127:0]    row_word;
  logic [LANES-1:0][7:0]      row_scale;
  logic [LANES-1:0][3:0][7:0] column_element;
  logic [3:0][7:0]            column_row_scale;
  logic [LANES-1:0][3:0][7:0] column_scale;

  twa_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk                   (clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .weight_rdata          (weight_rdata),
    .row_scale_rdata       (row_scale_rdata),
    .column_scale_rdata    (column_scale_rdata),
    .capture_weights       (capture_weights),
    .capture_column_scales (capture_column_scales),
    .capture_select        (capture_select),
    .capture_lane_scale    (capture_lane_scale),
    .lane_sram             (lane_sram),
    .lane_byte             (lane_byte),
    .lane_scale_byte       (lane_scale_byte),
    .row_word              (row_word),
    .row_scale             (row_scale),
    .column_element        (column_element),
    .column_row_scale      (column_row_scale),
    .column_scale          (column_scale)
  );

  // Requantizers, four rows of every lane per step
  logic [LANES-1:0][31:0] column_bytes;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_requant_lane
    for (genvar row = 0; row < 4; row++) begin : g_requant_row
      twa_requant u_requant (
        .element   (column_element[lane][row]),
        .row_scale (column_row_scale[row]),
        .col_scale (column_scale[lane][row]),
        .result    (column_bytes[lane][8*row +: 8])
      );
    end
  end

  // Lane fill data
  logic [LANES-1:0][255:0] fill_data;
  logic [LANES-1:0][7:0]   fill_scale;

  twa_fill #(
    .LANES (LANES)
  ) u_fill (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .column           (fill_kind),
    .load_row_word    (load_row_word),
    .load_column_word (load_column_word),
    .load_scale       (load_scale),
    .row_word         (row_word),
    .row_scale        (row_scale),
    .column_bytes     (column_bytes),
    .column_scale     (column_scale),
    .fill_data        (fill_data),
    .fill_scale       (fill_scale)
  );

  // Lanes
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][31:0] result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    twa_lane u_lane (
      .clk           (clk),
      .rst           (core_reset),
      .scan_en       (scan_en),
      .stream        (stream[lane]),
      .swap          (swap[lane]),
      .operand       (operand),
      .fill_start    (fill_start),
      .fill_kind     (fill_kind),
      .fill_null     (fill_null[lane]),
      .fill_byte_en  (fill_byte_en[lane]),
      .fill_data     (fill_data[lane]),
      .fill_scale_en (fill_scale_en[lane]),
      .fill_scale    (fill_scale[lane]),
      .fill_done     (fill_done),
      .result_valid  (result_valid[lane]),
      .result        (result[lane])
    );
  end

  // Output registers
  logic result_clock;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      res_valid <= 1'b0;
    end
    else begin
      res_valid <= result_valid[0];
    end
  end

  twa_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_valid[0] | core_reset),
    .test_enable (scan_en),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock) begin
    res_data <= result;
  end

endmodule
