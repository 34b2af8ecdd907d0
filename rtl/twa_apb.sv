// APB register slave

module twa_apb
  import twa_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core registers through the crossing
  output logic        prst,
  output logic        core_start,
  output logic        core_write,
  output logic [1:0]  core_index,
  output logic [3:0]  core_wdata,
  input  logic        core_idle,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata,
  input  logic        core_in_reset
);

  // synchronize presetn
  logic presetn_sync;

  twa_sync u_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  assign prst = !presetn_sync;

  // decode the address
  logic        aligned;
  logic        local_register;
  logic        core_register;
  logic        read_only;
  logic        refused;
  logic [31:0] local_value;

  assign aligned = apb_paddr[1:0] == 2'd0;
  assign local_register = aligned & (apb_paddr[11:4] == 8'd0);
  assign core_register = aligned & (apb_paddr[11:4] == 8'd1);
  assign read_only = (apb_paddr != ADDR_SCRATCH) & (apb_paddr != ADDR_ERRORS);
  assign refused = !(local_register | core_register) | (apb_pwrite & read_only);

  logic [31:0] scratch;

  always_comb begin
    case (apb_paddr[3:2])
      2'd0: local_value = ID_VALUE;
      2'd1: local_value = {24'd0, 4'd8, 4'(LANES)};
      2'd2: local_value = scratch;
      default: local_value = {31'd0, core_in_reset};
    endcase
  end

  // transfer state
  logic taken;
  logic complete;
  logic core_busy;
  logic core_sent;

  assign complete = apb_psel & apb_penable & apb_pready;
  assign core_start = core_busy & !core_sent & core_idle;

  always_ff @(posedge pclk) begin
    if (prst) begin
      taken <= 1'b0;
      core_busy <= 1'b0;
      core_sent <= 1'b0;
      core_write <= 1'b0;
      core_index <= 2'd0;
      core_wdata <= 4'd0;
      scratch <= 32'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end
    else begin
      if (complete) begin
        taken <= 1'b0;
        apb_pready <= 1'b0;
      end

      // take a new transfer
      if (apb_psel && !taken && !apb_pready) begin
        taken <= 1'b1;
        if (refused || (core_register && core_in_reset)) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
        end
        else if (local_register) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b0;
          apb_prdata <= apb_pwrite ? 32'd0 : local_value;
          if (apb_pwrite) begin
            scratch <= apb_pwdata;
          end
        end
        else begin
          core_busy <= 1'b1;
          core_write <= apb_pwrite;
          core_index <= apb_paddr[3:2];
          core_wdata <= apb_pwdata[3:0];
        end
      end

      // core register access
      if (core_start) begin
        core_sent <= 1'b1;
      end
      if (core_sent && core_done) begin
        core_busy <= 1'b0;
        core_sent <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= core_error;
        apb_prdata <= (core_error || core_write) ? 32'd0 : core_rdata;
      end
    end
  end

endmodule
