// Register crossing

module twa_cdc (
  // pclk side
  input  logic        pclk,
  input  logic        prst,
  input  logic        start,
  input  logic        write,
  input  logic [1:0]  index,
  input  logic [3:0]  wdata,
  output logic        idle,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,
  output logic        core_in_reset,

  // clk side
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  core_status,
  input  logic [3:0]  errors,
  input  logic [31:0] stream_count,
  input  logic [31:0] write_count,
  output logic [3:0]  error_clear
);

  // pclk side: request toggle with held fields

  logic       request;
  logic       waiting;
  logic       held_write;
  logic [1:0] held_index;
  logic [3:0] held_wdata;
  logic       acknowledge;
  logic       acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (prst) begin
      request <= 1'b0;
      waiting <= 1'b0;
      held_write <= 1'b0;
      held_index <= 2'd0;
      held_wdata <= 4'd0;
    end
    else if (start) begin
      request <= !request;
      waiting <= 1'b1;
      held_write <= write;
      held_index <= index;
      held_wdata <= wdata;
    end
    else if (done) begin
      waiting <= 1'b0;
    end
  end

  twa_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A request left over from before presetn must be answered before a new one starts.
  assign idle = !waiting & (acknowledge_sync == request);
  assign done = waiting & (acknowledge_sync == request);

  twa_sync u_reset_sync (
    .clk (pclk),
    .d   (rst),
    .q   (core_in_reset)
  );

  // clk side: answer each request once

  logic        request_sync;
  logic        pending;
  logic        answer_error;
  logic [31:0] answer_data;
  logic [31:0] read_value;

  twa_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign pending = request_sync != acknowledge;

  always_comb begin
    case (held_index)
      2'd0: read_value = {28'd0, core_status};
      2'd1: read_value = {28'd0, errors};
      2'd2: read_value = stream_count;
      default: read_value = write_count;
    endcase
  end

  // The acknowledge follows the request during reset, so no request is left open.
  always_ff @(posedge clk) begin
    if (rst || pending) begin
      acknowledge <= request_sync;
    end
    if (pending) begin
      answer_error <= rst;
      answer_data <= (rst || held_write) ? 32'd0 : read_value;
    end
  end

  assign error_clear = (pending && !rst && held_write && (held_index == 2'd1)) ? held_wdata : 4'd0;

  // answer fields are held stable until the next request
  assign error = answer_error;
  assign rdata = answer_data;

endmodule
