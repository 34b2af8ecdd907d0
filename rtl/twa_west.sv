// West band

module twa_west
  import twa_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // operand bus
  input  logic                             op_valid,
  input  logic                             op_stream,
  input  logic                             op_swap,
  input  logic [1:0]                       op_load,
  input  logic [8:0]                       op_sel,
  input  logic [TILES*BLOCK_BITS-1:0]      op_data,
  output logic                             op_ready,
  output logic                             op_loaded,

  // write port
  input  logic                             wr_valid,
  input  logic [2:0]                       wr_tile,
  input  logic [4:0]                       wr_row,
  input  logic [3:0]                       wr_blk,
  input  logic [BLOCK_BITS-1:0]            wr_data,
  output logic                             wr_ready,

  // operands at position 1, loads and writes at position 2, towards the spine
  output logic                             out_stream,
  output logic                             out_swap,
  output logic                             out_kind,
  output logic [TILES*BLOCK_BITS-1:0]      out_blocks,
  output logic                             out_load_valid,
  output logic                             out_load_kind,
  output logic [8:0]                       out_load_sel,
  output logic [TILES-1:0]                 out_write_valid,
  output logic                             out_write_first,
  output logic                             out_write_close,
  output logic [4:0]                       out_write_row,
  output logic [3:0]                       out_write_blk,
  output logic [BLOCK_BITS-1:0]            out_write_data,

  // distributed resets
  output logic [TILES-1:0]                 tile_rst,
  output logic [TILES-1:0]                 tile_rst_wr,
  output logic                             spine_rst,
  output logic                             spine_rst_wr,
  output logic                             reduce_rst,
  output logic                             east_rst,
  output logic                             register_rst,

  // core registers
  output logic [3:0]                       core_status,
  output logic [3:0]                       errors,
  output logic [31:0]                      stream_count,
  output logic [31:0]                      write_count,
  input  logic [3:0]                       error_clear
);

  // Reset sequencing

  logic       rst_n_sync;
  logic       stretch_rst;
  logic [6:0] stretch_count;
  logic [WR_RESET_DELAY-1:0] write_delay;
  logic       rst_stage;
  logic       rst_wr_stage;
  logic       rst;
  logic       rst_wr;

  twa_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // stretch the synchronized reset
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stretch_rst <= 1'b1;
      stretch_count <= 7'(RESET_CYCLES - 1);
    end
    else begin
      stretch_rst <= stretch_count != 7'd0;
      if (stretch_count != 7'd0) begin
        stretch_count <= stretch_count - 7'd1;
      end
    end
  end

  // delay the write-path reset
  always_ff @(posedge clk) begin
    write_delay <= {write_delay[WR_RESET_DELAY-2:0], stretch_rst};
  end

  // distribute both resets at equal depth
  always_ff @(posedge clk) begin
    rst_stage <= stretch_rst;
    rst_wr_stage <= write_delay[WR_RESET_DELAY-1];
  end

  always_ff @(posedge clk) begin
    rst <= rst_stage;
    rst_wr <= rst_wr_stage;
    tile_rst <= {TILES{rst_stage}};
    tile_rst_wr <= {TILES{rst_wr_stage}};
    spine_rst <= rst_stage;
    spine_rst_wr <= rst_wr_stage;
    reduce_rst <= rst_stage;
    east_rst <= rst_stage;
    register_rst <= rst_stage;
  end

  // Operand input register

  logic                        op_accept;
  logic                        in_valid;
  logic                        in_new;
  logic                        in_stream;
  logic                        in_swap;
  logic [1:0]                  in_load;
  logic [8:0]                  in_sel;
  logic [TILES*BLOCK_BITS-1:0] in_data;
  logic [TILES-1:0]            operand_clock;

  assign op_accept = op_valid & op_ready;

  // The gates open on op_ready alone, because op_valid arrives too late for a gate's
  // early clock. A cycle with op_ready high never holds a transfer in the register, so a
  // capture without op_valid overwrites nothing that is still needed. Each block has a
  // gate of its own, so that each gated branch of the clock tree stays beside its pins.
  for (genvar block = 0; block < TILES; block++) begin : g_operand
    twa_clock_gate u_gate (
      .clk         (clk),
      .enable      (op_ready | rst),
      .test_enable (scan_en),
      .gclk        (operand_clock[block])
    );

    always_ff @(posedge operand_clock[block]) begin
      in_data[block*BLOCK_BITS +: BLOCK_BITS] <= op_data[block*BLOCK_BITS +: BLOCK_BITS];
    end
  end

  always_ff @(posedge operand_clock[0]) begin
    in_stream <= op_stream;
    in_swap <= op_swap;
    in_load <= op_load;
    in_sel <= op_sel;
  end

  // Write input register

  logic                  w_offered;
  logic                  w_loaded;
  logic                  w_fresh;
  logic                  w_pending;
  logic                  w_yields;
  logic                  w_valid;
  logic [2:0]            w_tile;
  logic [4:0]            w_row;
  logic [3:0]            w_blk;
  logic [BLOCK_BITS-1:0] w_data;
  logic [1:0]            write_clock;

  // The pins go straight into these registers, and every decision is taken on the registered
  // copy. The gates open on wr_ready alone, so a write that cannot leave the register in a
  // cycle with wr_ready high moves to the skid entry at that edge. Each half of the data has a
  // gate of its own, beside its pins above and below the spine.
  for (genvar half = 0; half < 2; half++) begin : g_write
    twa_clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_ready | rst_wr),
      .test_enable (scan_en),
      .gclk        (write_clock[half])
    );

    always_ff @(posedge write_clock[half]) begin
      w_data[half*BLOCK_BITS/2 +: BLOCK_BITS/2] <= wr_data[half*BLOCK_BITS/2 +: BLOCK_BITS/2];
    end
  end

  always_ff @(posedge write_clock[0]) begin
    w_offered <= wr_valid;
    w_tile <= wr_tile;
    w_row <= wr_row;
    w_blk <= wr_blk;
  end

  assign w_valid = w_loaded & w_offered;

  // Skid entry
  // It copies the input register at each edge with wr_ready high and a write in the register,
  // which wr_ready allows only while the entry is empty or issuing. The copy holds a write
  // when the register's write does not issue at that edge.

  logic                  skid_valid;
  logic                  skid_first;
  logic                  skid_close;
  logic                  skid_break;
  logic [2:0]            skid_tile;
  logic [4:0]            skid_row;
  logic [3:0]            skid_blk;
  logic [BLOCK_BITS-1:0] skid_data;
  logic [1:0]            skid_clock;

  logic w_first;
  logic w_close;
  logic w_break;

  for (genvar half = 0; half < 2; half++) begin : g_skid
    twa_clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_ready & w_valid),
      .test_enable (scan_en),
      .gclk        (skid_clock[half])
    );

    always_ff @(posedge skid_clock[half]) begin
      skid_data[half*BLOCK_BITS/2 +: BLOCK_BITS/2] <= w_data[half*BLOCK_BITS/2 +: BLOCK_BITS/2];
    end
  end

  always_ff @(posedge skid_clock[0]) begin
    skid_first <= w_first;
    skid_close <= w_close;
    skid_break <= w_break;
    skid_tile <= w_tile;
    skid_row <= w_row;
    skid_blk <= w_blk;
  end

  // Burst tracking

  logic [TILES-1:0]      burst_open;
  logic [TILES-1:0]      burst_full;
  logic [TILES-1:0][3:0] burst_blk;
  logic [TILES-1:0][4:0] burst_next;
  logic                  any_open;

  assign any_open = |burst_open;

  // classify the write in the input register
  logic w_continue;
  logic w_break_found;
  logic w_first_kept;
  logic w_close_kept;
  logic w_break_kept;
  logic w_parked;
  logic w_apply;

  assign w_continue = burst_open[w_tile] & (burst_blk[w_tile] == w_blk) & (burst_next[w_tile] == w_row);
  assign w_break_found = !w_continue & !((w_row == 5'd0) & !burst_open[w_tile]);

  // A write takes effect in its first cycle in the register, unless it waits for a load
  // that was accepted before it. Its classification is then kept.
  assign w_apply = w_valid & w_pending & !w_parked;
  assign w_first = w_pending ? !w_continue : w_first_kept;
  assign w_close = w_pending ? (w_continue & burst_full[w_tile] & (w_row == 5'd31)) : w_close_kept;
  assign w_break = w_pending ? w_break_found : w_break_kept;

  // drain counters of the tile write engines
  logic [TILES-1:0][4:0] drain;
  logic [TILES-1:0]      idle;
  logic                  all_idle;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      idle[t] = drain[t] == 5'd0;
    end
  end

  assign all_idle = &idle;

  // Issue the oldest write, the skid entry first. An order break waits until its tile is
  // idle, and no write leaves the band less than N + 2 edges after a load did.
  logic       window_clear;
  logic       skid_issue;
  logic       w_issue;
  logic       write_issue;
  logic [2:0] issue_tile;

  assign skid_issue = skid_valid & (!skid_break | idle[skid_tile]) & window_clear;
  assign w_issue = w_valid & !skid_valid & !w_parked & (!w_break | idle[w_tile]) & window_clear;
  assign write_issue = skid_issue | w_issue;
  assign issue_tile = skid_valid ? skid_tile : w_tile;

  // next burst state
  logic [TILES-1:0] open_next;
  logic [TILES-1:0] full_next;
  logic [3:0]       blk_next [TILES];
  logic [4:0]       row_next [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      open_next[t] = burst_open[t];
      full_next[t] = burst_full[t];
      blk_next[t] = burst_blk[t];
      row_next[t] = burst_next[t];
      if (w_apply && (w_tile == 3'(t))) begin
        open_next[t] = w_row != 5'd31;
        full_next[t] = w_continue ? burst_full[t] : (w_row == 5'd0);
        blk_next[t] = w_blk;
        row_next[t] = w_row + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (rst) begin
        burst_open[t] <= 1'b0;
        burst_full[t] <= 1'b0;
      end
      else begin
        burst_open[t] <= open_next[t];
        burst_full[t] <= full_next[t];
      end
      burst_blk[t] <= blk_next[t];
      burst_next[t] <= row_next[t];
    end
  end

  // write register and skid state
  always_ff @(posedge clk) begin
    if (rst_wr) begin
      w_loaded <= 1'b0;
      w_pending <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (wr_ready) begin
      w_loaded <= 1'b1;
      w_pending <= 1'b1;
      skid_valid <= w_valid & !w_issue;
    end
    else begin
      w_loaded <= w_loaded & !w_issue;
      w_pending <= w_pending & !w_apply;
      skid_valid <= skid_valid & !skid_issue;
    end
    w_fresh <= wr_ready;
    if (w_pending) begin
      w_first_kept <= w_first;
      w_close_kept <= w_close;
      w_break_kept <= w_break;
    end
  end

  // count down from the last row of each tile
  logic [4:0] drain_next [TILES];

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      if (write_issue && (issue_tile == 3'(t))) begin
        drain_next[t] = 5'(WR_DRAIN - 1);
      end
      else if (drain[t] != 5'd0) begin
        drain_next[t] = drain[t] - 5'd1;
      end
      else begin
        drain_next[t] = 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (rst_wr) begin
        drain[t] <= 5'd0;
      end
      else begin
        drain[t] <= drain_next[t];
      end
    end
  end

  // Write output register
  // Every write leaves the band from this register, so that the tiles of column 0 and
  // the first spine stage see no burst logic in front of their inputs.
  logic send_clock;

  // The oldest write is taken in every cycle that the band holds one, and again until it
  // issues, with the same values.
  twa_clock_gate u_gate_send (
    .clk         (clk),
    .enable      (w_valid | skid_valid | rst_wr),
    .test_enable (scan_en),
    .gclk        (send_clock)
  );

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (rst_wr) begin
        out_write_valid[t] <= 1'b0;
      end
      else begin
        out_write_valid[t] <= write_issue & (issue_tile == 3'(t));
      end
    end
  end

  always_ff @(posedge send_clock) begin
    if (skid_valid) begin
      out_write_first <= skid_first;
      out_write_close <= skid_close;
      out_write_row <= skid_row;
      out_write_blk <= skid_blk;
      out_write_data <= skid_data;
    end
    else begin
      out_write_first <= w_first;
      out_write_close <= w_close;
      out_write_row <= w_row;
      out_write_blk <= w_blk;
      out_write_data <= w_data;
    end
  end

  // Loads

  logic       load_pending;
  logic       pending_kind;
  logic [8:0] pending_sel;
  logic [4:0] fill_count;
  logic [4:0] block_count;
  logic       loads_idle;
  logic       in_has_load;
  logic       in_held;
  logic       op_proceed;
  logic       proceed_load;
  logic       load_before;
  logic       can_start;
  logic       start_pending;
  logic       start_input;
  logic       load_start;
  logic       start_kind;
  logic [8:0] start_sel;

  assign loads_idle = (fill_count == 5'd0) & !load_pending;
  assign in_has_load = in_valid & ((in_load == LOAD_ROWS) | (in_load == LOAD_COLUMNS));

  // hold a swap while a load is outstanding
  assign in_held = in_valid & in_swap & !loads_idle;
  assign op_proceed = in_valid & !in_held;
  assign proceed_load = op_proceed & in_has_load;

  // A write accepted after a load that waits with no burst open takes effect after the load
  // has started. A load and a write accepted at the same edge keep the write first.
  assign load_before = load_pending | (in_valid & !in_new & in_has_load);
  assign w_parked = w_pending & !rst & (w_fresh ? (load_before & !any_open) : w_yields);

  // start rules
  assign can_start = !any_open & all_idle & !(w_valid & !w_parked) & !skid_valid & (fill_count == 5'd0);
  assign start_pending = load_pending & can_start;
  assign start_input = !load_pending & proceed_load & can_start;
  assign load_start = start_pending | start_input;
  assign start_kind = load_pending ? pending_kind : (in_load == LOAD_COLUMNS);
  assign start_sel = load_pending ? pending_sel : in_sel;

  // read steps of the started load
  logic [11:0] first_column;
  logic [11:0] last_column;
  logic        two_chunks;
  logic [4:0]  steps;
  logic [4:0]  fill_time;

  always_comb begin
    first_column = 12'(start_sel) * 12'(LANES);
    last_column = first_column + 12'(LANES - 1);
    if (last_column > 12'd511) begin
      last_column = 12'd511;
    end
    two_chunks = (first_column < 12'd512) & (first_column[11:4] != last_column[11:4]);
    if (!start_kind) begin
      steps = 5'd2;
      fill_time = 5'(T_FILL_ROWS);
    end
    else if (two_chunks) begin
      steps = 5'd16;
      fill_time = 5'(16 + T_FILL_COLS_OFFSET);
    end
    else begin
      steps = 5'd8;
      fill_time = 5'(8 + T_FILL_COLS_OFFSET);
    end
  end

  // next load state
  logic       pending_next;
  logic [4:0] fill_next;
  logic [4:0] block_next;

  always_comb begin
    pending_next = load_pending & !start_pending;
    if (proceed_load && !start_input) begin
      pending_next = 1'b1;
    end
    // The load leaves the band a cycle after it starts, so the count runs one cycle past
    // T_FILL to keep a held swap behind the complete shadow buffers.
    if (load_start) begin
      fill_next = fill_time;
      block_next = steps;
    end
    else begin
      fill_next = (fill_count != 5'd0) ? fill_count - 5'd1 : 5'd0;
      block_next = (block_count != 5'd0) ? block_count - 5'd1 : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
      fill_count <= 5'd0;
      block_count <= 5'd0;
    end
    else begin
      load_pending <= pending_next;
      fill_count <= fill_next;
      block_count <= block_next;
    end
    if (proceed_load && !start_input) begin
      pending_kind <= in_load == LOAD_COLUMNS;
      pending_sel <= in_sel;
    end
  end

  // A write parked behind the load of a transfer that an early swap holds is released when that
  // load starts after the hold, not when the waiting load ahead of it starts.
  logic held_ahead;
  logic w_behind_held;
  logic release_write;

  assign held_ahead = w_fresh ? (in_valid & !in_new & in_has_load) : w_behind_held;
  assign release_write = load_start & (!held_ahead | start_input);

  // release parked writes and track the write collision window
  always_ff @(posedge clk) begin
    w_yields <= w_parked & !release_write;
    w_behind_held <= held_ahead & in_held;
    window_clear <= (block_next == 5'd0) & (block_count == 5'd0);
  end

  // Active and shadow buffers

  logic active_valid;
  logic active_kind;
  logic shadow_valid;
  logic shadow_kind;
  logic shadow_next;

  always_comb begin
    shadow_next = shadow_valid;
    if (op_proceed && in_swap) begin
      shadow_next = 1'b0;
    end
    if (load_start) begin
      shadow_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
      active_kind <= 1'b0;
      shadow_valid <= 1'b0;
      shadow_kind <= 1'b0;
    end
    else begin
      if (op_proceed && in_swap) begin
        active_valid <= shadow_valid;
        active_kind <= shadow_kind;
      end
      shadow_valid <= shadow_next;
      if (load_start) begin
        shadow_kind <= start_kind;
      end
    end
  end

  // Operand register state

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_new <= 1'b0;
    end
    else begin
      in_valid <= op_accept | in_held;
      in_new <= op_accept;
    end
  end

  // Operand control registers
  // Each is loaded with what the transfer in the input register will send in the next
  // cycle (stream, swap, and the kind after its swap, which selects the routing), so the
  // operand control leaves the band straight from flip-flops at position 1.
  logic       loads_free;
  logic       next_swap;
  logic       next_shadow_kind;
  logic       next_active_valid;
  logic       next_active_kind;
  logic       stream_next;
  logic       swap_next;
  logic       route_next;
  logic       send_stream;
  logic       send_swap;
  logic       send_route;

  assign loads_free = (fill_next == 5'd0) & !pending_next;

  assign stream_next = op_accept ? (op_stream & !(op_swap & !loads_free)) : (in_held & loads_free & in_stream);
  assign swap_next = op_accept ? (op_swap & loads_free) : (in_held & loads_free);

  assign next_swap = op_accept ? op_swap : in_swap;
  assign next_shadow_kind = load_start ? start_kind : shadow_kind;
  assign next_active_valid = (op_proceed & in_swap) ? shadow_valid : active_valid;
  assign next_active_kind = (op_proceed & in_swap) ? shadow_kind : active_kind;
  assign route_next = next_swap ? (shadow_next & next_shadow_kind) : (next_active_valid & next_active_kind);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_stream <= 1'b0;
      send_swap <= 1'b0;
      send_route <= 1'b0;
    end
    else begin
      send_stream <= stream_next;
      send_swap <= swap_next;
      send_route <= route_next;
    end
  end

  // operand fields towards the spine
  assign out_stream = send_stream;
  assign out_swap = send_swap;
  assign out_kind = send_route;
  assign out_blocks[BLOCK_BITS-1:0] = in_data[BLOCK_BITS-1:0];

  for (genvar t = 1; t < TILES; t++) begin : g_route
    assign out_blocks[t*BLOCK_BITS +: BLOCK_BITS] = send_route ? in_data[t*BLOCK_BITS +: BLOCK_BITS]
                                                               : in_data[BLOCK_BITS-1:0];
  end

  // Load output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_load_valid <= 1'b0;
    end
    else begin
      out_load_valid <= load_start;
    end
    if (load_start) begin
      out_load_kind <= start_kind;
      out_load_sel <= start_sel;
    end
  end

  // Ready and loaded outputs
  // The operand pins reach these registers, and the operand control registers above, through
  // a few gates only. What depends on the state alone is formed first, and the pins come
  // last. The write pins reach no register but the input register.

  logic op_is_load;
  logic ready_base;
  logic swap_waits;
  logic ready_next;
  logic loaded_state;
  logic loaded_next;

  assign op_is_load = op_load[0] ^ op_load[1];
  assign ready_base = !rst_stage & !(in_held & !loads_free);
  assign swap_waits = op_ready & !loads_free;
  assign ready_next = ready_base & !(op_valid & op_swap & swap_waits);

  assign loaded_state = !rst_stage & shadow_next & (fill_next <= 5'd1) & !pending_next & !in_held;
  assign loaded_next = loaded_state & !(op_valid & op_ready & (op_swap | op_is_load));

  // The write port closes a cycle after a write that must wait reaches the input register,
  // so the write accepted meanwhile enters behind it and the skid entry takes the older one.
  // It stays closed while a write that will be left in the band is an order break whose
  // tile is not idle, while a load waits with no burst open, and while a load reads.
  logic       waiting_state;
  logic       skid_next_valid;
  logic       skid_next_break;
  logic [2:0] skid_next_tile;
  logic       input_stays;
  logic       input_busy;
  logic       held_next;
  logic       write_next;

  assign waiting_state = pending_next | (in_held & in_has_load);

  assign skid_next_valid = wr_ready ? (w_valid & !w_issue) : (skid_valid & !skid_issue);
  assign skid_next_break = wr_ready ? w_break : skid_break;
  assign skid_next_tile = wr_ready ? w_tile : skid_tile;
  assign input_stays = !wr_ready & w_valid & !w_issue;

  // A write kept in the input register is held while its tile is busy in the next cycle,
  // and behind a skid entry that goes to the same tile.
  assign input_busy = (drain_next[w_tile] != 5'd0) | (skid_next_valid & (skid_next_tile == w_tile));

  assign held_next = (skid_next_valid & skid_next_break & (drain_next[skid_next_tile] != 5'd0))
                   | (input_stays & w_break & input_busy);
  assign write_next = !rst_stage & !rst_wr_stage & !held_next & (block_next == 5'd0)
                    & !(waiting_state & !(|open_next));

  logic loaded_before;

  // Checks begin once the reset has reached the band, because every register may start at
  // any value.
  logic reset_arriving;

  assign reset_arriving = !rst_n | !rst_n_sync | stretch_rst | rst_stage;

  // The input registers' clock gates rely on these rules
  always_ff @(posedge clk) begin
    if (!rst && !reset_arriving) begin
      assert (!(op_ready & in_held));
    end
    if (!rst_wr && !reset_arriving) begin
      assert (!(wr_ready & skid_valid & !skid_issue));
      assert (!(wr_ready & w_valid & w_parked));
    end
  end

  always_ff @(posedge clk) begin
    op_ready <= ready_next;
    op_loaded <= loaded_next;
    wr_ready <= write_next;
    loaded_before <= op_loaded;
  end

  // Errors, counters and status

  logic [3:0] error_set;

  assign error_set[ERR_EARLY_SWAP] = in_new & in_held;
  assign error_set[ERR_UNLOADED_SWAP] = in_new & in_swap & loads_idle & !loaded_before;
  assign error_set[ERR_LOAD_CODE] = in_new & (in_load == 2'd3);
  assign error_set[ERR_ORDER] = w_apply & w_break_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= 4'd0;
    end
    else begin
      errors <= (errors & ~error_clear) | error_set;
    end
  end

  twa_counter u_stream_count (
    .clk       (clk),
    .rst       (rst),
    .increment (in_new & in_stream),
    .count     (stream_count)
  );

  twa_counter u_write_count (
    .clk       (clk),
    .rst       (rst),
    .increment (w_fresh & w_valid),
    .count     (write_count)
  );

  assign core_status[0] = op_loaded;
  assign core_status[1] = !loads_idle | in_has_load;
  assign core_status[2] = any_open;
  assign core_status[3] = in_held;

endmodule
