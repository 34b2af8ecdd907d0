// Tile write path

module twa_wbuf (
  input  logic              clk,
  input  logic              rst_wr,
  input  logic              scan_en,

  input  logic              wr_valid,
  input  logic              wr_first,
  input  logic              wr_close,
  input  logic [4:0]        wr_row,
  input  logic [3:0]        wr_blk,
  input  logic [263:0]      wr_data,

  output logic [3:0]        weight_write,
  output logic [3:0][7:0]   weight_write_addr,
  output logic [127:0]      weight_data_even,
  output logic [127:0]      weight_data_odd,
  output logic              row_scale_write,
  output logic [7:0]        row_scale_write_addr,
  output logic [31:0]       row_scale_data,
  output logic              column_scale_write,
  output logic [7:0]        column_scale_write_addr,
  output logic [31:0]       column_scale_data
);

  logic [7:0] row_scale;

  assign row_scale = wr_data[263:256];

  // Second stage of a row
  logic         late_valid;
  logic         late_first;
  logic         late_close;
  logic [4:0]   late_row;
  logic [3:0]   late_blk;
  logic [127:0] late_data;
  logic [255:0] candidate;
  logic         late_clock;

  twa_clock_gate u_gate_late (
    .clk         (clk),
    .enable      (wr_valid | rst_wr),
    .test_enable (scan_en),
    .gclk        (late_clock)
  );

  always_ff @(posedge clk) begin
    if (rst_wr) begin
      late_valid <= 1'b0;
    end
    else begin
      late_valid <= wr_valid;
    end
  end

  always_ff @(posedge late_clock) begin
    late_first <= wr_first;
    late_close <= wr_close;
    late_row <= wr_row;
    late_blk <= wr_blk;
    late_data <= wr_data[255:128];
  end

  // Column scale candidates of a row
  // A NaN element or a NaN row scale gives 255, above every clamped
  // exponent, so the running maximum keeps the NaN without a flag.
  // The offset is at most 17, so only the low five scale bits take a real
  // subtraction and the upper three are chosen by its borrow.
  function automatic logic [7:0] scale_candidate(input logic [6:0] element,
                                                 input logic [7:0] scale,
                                                 input logic [2:0] scale_high_less);
    logic [4:0] offset;
    logic [5:0] low;
    if (element[6:3] == 4'd0) begin
      if (element[2]) begin
        offset = 5'd15;
      end
      else if (element[1]) begin
        offset = 5'd16;
      end
      else begin
        offset = 5'd17;
      end
    end
    else begin
      offset = {1'b0, ~element[6:3]};
    end
    low = {1'b0, scale[4:0]} - {1'b0, offset};
    if (scale == 8'hFF || element == 7'h7F) begin
      scale_candidate = 8'hFF;
    end
    else if (element == 7'h00 || (low[5] && scale[7:5] == 3'd0)) begin
      scale_candidate = 8'h00;
    end
    else if (low[5]) begin
      scale_candidate = {scale_high_less, low[4:0]};
    end
    else begin
      scale_candidate = {scale[7:5], low[4:0]};
    end
  endfunction

  logic [2:0] scale_high_less;

  assign scale_high_less = row_scale[7:5] - 3'd1;

  always_ff @(posedge late_clock) begin
    for (int column = 0; column < 32; column++) begin
      candidate[8*column +: 8] <= scale_candidate(wr_data[8*column +: 7], row_scale, scale_high_less);
    end
  end

  // Running maxima and final scales
  logic [255:0] maxima;
  logic [255:0] maxima_next;
  logic [255:0] finals;
  logic         maxima_clock;
  logic         finals_clock;

  always_comb begin
    for (int column = 0; column < 32; column++) begin
      if (late_first || candidate[8*column +: 8] > maxima[8*column +: 8]) begin
        maxima_next[8*column +: 8] = candidate[8*column +: 8];
      end
      else begin
        maxima_next[8*column +: 8] = maxima[8*column +: 8];
      end
    end
  end

  twa_clock_gate u_gate_maxima (
    .clk         (clk),
    .enable      (late_valid | rst_wr),
    .test_enable (scan_en),
    .gclk        (maxima_clock)
  );

  twa_clock_gate u_gate_finals (
    .clk         (clk),
    .enable      ((late_valid & late_close) | rst_wr),
    .test_enable (scan_en),
    .gclk        (finals_clock)
  );

  always_ff @(posedge maxima_clock) begin
    maxima <= maxima_next;
  end

  always_ff @(posedge finals_clock) begin
    finals <= maxima_next;
  end

  // Weight writes, first chunk then second chunk
  logic even_load;
  logic odd_load;
  logic even_clock;
  logic odd_clock;

  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      if (wr_valid && wr_row[1:0] == sram[1:0]) begin
        weight_write[sram] = 1'b1;
        weight_write_addr[sram] = {wr_row[4:2], wr_blk, 1'b0};
      end
      else begin
        weight_write[sram] = late_valid && late_row[1:0] == sram[1:0];
        weight_write_addr[sram] = {late_row[4:2], late_blk, 1'b1};
      end
    end
  end

  assign even_load = (wr_valid & ~wr_row[0]) | (late_valid & ~late_row[0]);
  assign odd_load = (wr_valid & wr_row[0]) | (late_valid & late_row[0]);

  twa_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (even_load | rst_wr),
    .test_enable (scan_en),
    .gclk        (even_clock)
  );

  twa_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (odd_load | rst_wr),
    .test_enable (scan_en),
    .gclk        (odd_clock)
  );

  // Consecutive rows alternate in parity, so one row's second chunk and the
  // next row's first chunk always land in different data registers.
  always_ff @(posedge even_clock) begin
    if (wr_valid && !wr_row[0]) begin
      weight_data_even <= wr_data[127:0];
    end
    else begin
      weight_data_even <= late_data;
    end
  end

  always_ff @(posedge odd_clock) begin
    if (wr_valid && wr_row[0]) begin
      weight_data_odd <= wr_data[127:0];
    end
    else begin
      weight_data_odd <= late_data;
    end
  end

  // Row scale word of the burst
  assign row_scale_write = wr_valid;
  assign row_scale_write_addr = {1'b0, wr_row[4:2], wr_blk};

  always_ff @(posedge late_clock) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (slot[1:0] == wr_row[1:0]) begin
        row_scale_data[8*slot +: 8] <= row_scale;
      end
      else if (wr_first || slot[1:0] > wr_row[1:0]) begin
        row_scale_data[8*slot +: 8] <= 8'hFF;
      end
    end
  end

  // Column scale queue
  // Each entry writes the eight words of one block, NaN marks or finals, so
  // two entries hold the finals of a closing burst and the marks of the next.
  logic [1:0]      entry_valid;
  logic [1:0]      entry_final;
  logic [1:0][3:0] entry_blk;
  logic [2:0]      entry_word;
  logic [1:0]      valid_next;
  logic [1:0]      final_next;
  logic [1:0][3:0] blk_next;
  logic            push;
  logic            pop;
  logic            data_clock;

  assign push = late_valid & (late_first | late_close);
  assign pop = entry_valid[0] & (entry_word == 3'd7);

  always_comb begin
    valid_next = entry_valid;
    final_next = entry_final;
    blk_next = entry_blk;
    if (pop) begin
      valid_next = {1'b0, entry_valid[1]};
      final_next = {1'b0, entry_final[1]};
      blk_next = {4'd0, entry_blk[1]};
    end
    if (push && !valid_next[0]) begin
      valid_next[0] = 1'b1;
      final_next[0] = late_close;
      blk_next[0] = late_blk;
    end
    else if (push) begin
      valid_next[1] = 1'b1;
      final_next[1] = late_close;
      blk_next[1] = late_blk;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_wr) begin
      entry_valid <= 2'b00;
      entry_word <= 3'd0;
    end
    else begin
      entry_valid <= valid_next;
      if (entry_valid[0]) begin
        entry_word <= entry_word + 3'd1;
      end
    end
    entry_final <= final_next;
    entry_blk <= blk_next;
  end

  assign column_scale_write = entry_valid[0];
  assign column_scale_write_addr = {1'b0, entry_blk[0], entry_word};

  twa_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (entry_valid[0] | rst_wr),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (entry_final[0]) begin
      column_scale_data <= finals[32*entry_word +: 32];
    end
    else begin
      column_scale_data <= 32'hFFFF_FFFF;
    end
  end

endmodule
