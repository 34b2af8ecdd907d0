// Tile load sequencer and SRAM ports

module twa_tile_ctrl #(
  parameter int LANES = twa_pkg::LANES
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_wr,

  input  logic                        ld_valid,
  input  logic                        ld_kind,
  input  logic [8:0]                  ld_sel,

  input  logic [3:0]                  weight_write,
  input  logic [3:0][7:0]             weight_write_addr,
  input  logic                        row_scale_write,
  input  logic [7:0]                  row_scale_write_addr,
  input  logic                        column_scale_write,
  input  logic [7:0]                  column_scale_write_addr,

  output logic [3:0]                  weight_ce,
  output logic [3:0]                  weight_we,
  output logic [3:0][7:0]             weight_addr,
  output logic                        row_scale_ce,
  output logic                        row_scale_we,
  output logic [7:0]                  row_scale_addr,
  output logic                        column_scale_ce,
  output logic                        column_scale_we,
  output logic [7:0]                  column_scale_addr,

  output logic                        capture_weights,
  output logic                        capture_column_scales,
  output logic                        capture_select,
  output logic [LANES-1:0]            capture_lane_scale,
  output logic [LANES-1:0][1:0]       lane_sram,
  output logic [LANES-1:0][3:0]       lane_byte,
  output logic [LANES-1:0][1:0]       lane_scale_byte,

  output logic                        load_row_word,
  output logic                        load_column_word,
  output logic [LANES-1:0]            load_scale,

  output logic                        fill_start,
  output logic                        fill_kind,
  output logic [LANES-1:0]            fill_null,
  output logic [LANES-1:0][31:0]      fill_byte_en,
  output logic [LANES-1:0]            fill_scale_en,
  output logic                        fill_done
);

  // Row load geometry
  logic [6:0] base_row;
  logic [6:0] last_row;
  logic [3:0] column_block;

  assign base_row = 7'(ld_sel[8:4] * LANES);
  assign last_row = base_row + 7'(LANES - 1);
  assign column_block = ld_sel[3:0];

  // Column load geometry
  logic [10:0] base_column;
  logic [10:0] last_column;
  logic        two_chunks;

  assign base_column = 11'(ld_sel * LANES);
  assign last_column = base_column + 11'(LANES - 1);
  assign two_chunks = last_column < 11'd512 && last_column[8:4] != base_column[8:4];

  // Per lane geometry
  logic [LANES-1:0]      lane_null;
  logic [LANES-1:0]      lane_late_scale;
  logic [LANES-1:0]      lane_second_chunk;
  logic [LANES-1:0]      lane_second_scale;
  logic [LANES-1:0][3:0] lane_sram_read;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [6:0]  row;
      logic [10:0] column;
      row = base_row + 7'(lane);
      column = base_column + 11'(lane);
      lane_sram[lane] = row[1:0];
      lane_late_scale[lane] = row[4:2] == last_row[4:2];
      lane_byte[lane] = column[3:0];
      lane_second_chunk[lane] = column[8:4] != base_column[8:4];
      lane_second_scale[lane] = column[9:2] != base_column[9:2];
      if (ld_kind) begin
        lane_null[lane] = column >= 11'd512;
        lane_scale_byte[lane] = column[1:0];
      end
      else begin
        lane_null[lane] = row >= 7'd32;
        lane_scale_byte[lane] = row[1:0];
      end
      lane_sram_read[lane] = 4'b0001 << row[1:0];
    end
  end

  // Step counter
  // The counter holds the number of the tile edge just passed, counted from
  // the load's input edge, while SRAM ports are still to be driven.
  logic       active;
  logic [4:0] count;
  logic [4:0] now;
  logic [4:0] port_edge;
  logic [4:0] last_edge;
  logic       running;

  assign running = ld_valid | active;
  assign now = ld_valid ? 5'd0 : count;
  assign port_edge = now + 5'd1;

  always_comb begin
    if (!ld_kind) begin
      last_edge = 5'd2;
    end
    else if (two_chunks) begin
      last_edge = 5'd17;
    end
    else begin
      last_edge = 5'd9;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      count <= 5'd0;
    end
    else if (running) begin
      active <= port_edge != last_edge;
      count <= port_edge;
    end
  end

  // Load reads of the next edge
  logic       read_weights;
  logic       read_scale_word;
  logic [3:0] step;
  logic [4:0] chunk;
  logic [3:0] read_sram;
  logic [3:0][7:0] read_weight_addr;
  logic [7:0] read_row_scale_addr;
  logic [7:0] read_column_scale_addr;

  assign step = ld_kind ? 4'(port_edge - 5'd2) : 4'(port_edge - 5'd1);
  assign chunk = step[3] ? last_column[8:4] : base_column[8:4];

  always_comb begin
    read_weights = 1'b0;
    read_scale_word = 1'b0;
    read_sram = 4'b0000;
    read_row_scale_addr = {1'b0, base_row[4:2], column_block};
    read_column_scale_addr = base_column[9:2];
    for (int sram = 0; sram < 4; sram++) begin
      logic [4:0] row;
      row = base_row[4:0] + 5'(2'(sram[1:0] - base_row[1:0]));
      read_weight_addr[sram] = {row[4:2], column_block, step[0]};
    end
    if (running && !ld_kind) begin
      read_weights = port_edge <= 5'd2;
      for (int lane = 0; lane < LANES; lane++) begin
        read_sram = read_sram | lane_sram_read[lane];
      end
      if (step[0]) begin
        read_row_scale_addr = {1'b0, last_row[4:2], column_block};
      end
    end
    if (running && ld_kind) begin
      read_weights = port_edge >= 5'd2;
      read_scale_word = port_edge <= 5'd2;
      read_sram = 4'b1111;
      for (int sram = 0; sram < 4; sram++) begin
        read_weight_addr[sram] = {step[2:0], chunk};
      end
      read_row_scale_addr = {1'b0, step[2:0], chunk[4:1]};
      if (port_edge == 5'd2) begin
        read_column_scale_addr = last_column[9:2];
      end
    end
  end

  // SRAM port registers
  // The top keeps loads and writes apart, so a write simply wins.
  logic [3:0] load_weight_ce;
  logic [3:0] store_weight;
  logic       load_row_scale_ce;
  logic       store_row_scale;
  logic       load_column_scale_ce;
  logic       store_column_scale;

  assign load_weight_ce = (read_weights && !rst) ? read_sram : 4'b0000;
  assign store_weight = rst_wr ? 4'b0000 : weight_write;
  assign load_row_scale_ce = read_weights & ~rst;
  assign store_row_scale = row_scale_write & ~rst_wr;
  assign load_column_scale_ce = read_scale_word & ~rst;
  assign store_column_scale = column_scale_write & ~rst_wr;

  always_ff @(posedge clk) begin
    weight_ce <= load_weight_ce | store_weight;
    weight_we <= store_weight;
    for (int sram = 0; sram < 4; sram++) begin
      if (store_weight[sram]) begin
        weight_addr[sram] <= weight_write_addr[sram];
      end
      else begin
        weight_addr[sram] <= read_weight_addr[sram];
      end
    end
    row_scale_ce <= load_row_scale_ce | store_row_scale;
    row_scale_we <= store_row_scale;
    row_scale_addr <= store_row_scale ? row_scale_write_addr : read_row_scale_addr;
    column_scale_ce <= load_column_scale_ce | store_column_scale;
    column_scale_we <= store_column_scale;
    column_scale_addr <= store_column_scale ? column_scale_write_addr : read_column_scale_addr;
  end

  // Read tags along the SRAM and gather stages
  typedef struct packed {
    logic       weights;
    logic       scale_word;
    logic       second_scale;
    logic       last;
    logic [3:0] step;
  } read_tag_t;

  read_tag_t port_tag;
  read_tag_t sram_tag;
  read_tag_t gather_tag;
  read_tag_t select_tag;
  read_tag_t port_tag_next;

  always_comb begin
    port_tag_next.weights = read_weights & ~rst;
    port_tag_next.scale_word = read_scale_word & ~rst;
    port_tag_next.second_scale = port_edge == 5'd2;
    port_tag_next.last = port_edge == last_edge;
    port_tag_next.step = step;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_tag <= '0;
      sram_tag <= '0;
      gather_tag <= '0;
      select_tag <= '0;
    end
    else begin
      port_tag <= port_tag_next;
      sram_tag <= port_tag;
      gather_tag <= sram_tag;
      select_tag <= gather_tag;
    end
  end

  // Gather and select enables
  assign capture_weights = sram_tag.weights;
  assign capture_column_scales = sram_tag.scale_word;
  assign capture_select = gather_tag.weights & ld_kind;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      capture_lane_scale[lane] = gather_tag.scale_word
                                 & (~gather_tag.second_scale | lane_second_scale[lane]);
    end
  end

  // Fill word and scale loads of the next edge
  logic row_fill;
  logic column_fill;

  assign row_fill = gather_tag.weights & ~ld_kind;
  assign column_fill = select_tag.weights & ld_kind;
  assign load_row_word = row_fill;
  assign load_column_word = column_fill;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (ld_kind) begin
        load_scale[lane] = column_fill & (select_tag.step == 4'd0);
      end
      else begin
        load_scale[lane] = row_fill & (gather_tag.step[0] == lane_late_scale[lane]);
      end
    end
  end

  // Fill controls to the lanes
  assign fill_kind = ld_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_start <= 1'b0;
      fill_byte_en <= '0;
      fill_scale_en <= '0;
      fill_done <= 1'b0;
    end
    else begin
      fill_start <= ld_valid;
      fill_scale_en <= load_scale;
      fill_done <= (row_fill & gather_tag.last) | (column_fill & select_tag.last);
      for (int lane = 0; lane < LANES; lane++) begin
        fill_byte_en[lane] <= 32'd0;
        if (row_fill) begin
          fill_byte_en[lane] <= gather_tag.step[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
        end
        if (column_fill && select_tag.step[3] == lane_second_chunk[lane]) begin
          fill_byte_en[lane] <= 32'h0000_000F << {select_tag.step[2:0], 2'b00};
        end
      end
    end
    if (ld_valid) begin
      fill_null <= lane_null;
    end
  end

endmodule
