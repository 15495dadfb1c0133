// ---------------------------------------------------------------------------
// whelk_bank_mode.sv  Bank enable, tag clear and idle control
// ---------------------------------------------------------------------------
module whelk_bank_mode
  import whelk_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cfg_enable,
  input  logic             bist_active,
  input  logic             drained,
  input  logic             quiet,

  output logic             enabled,
  output logic             clear_active,
  output logic [SET_W-1:0] clear_index,
  output logic             hold,
  output logic             idle,
  output logic             clearing
);

  logic             enabled_q;
  logic             clear_q;
  logic [SET_W-1:0] index_q;
  logic             bist_seen_q;
  logic             idle_q;
  logic             switch_pending;
  logic             bist_done;
  logic             start;

  // Clear requests
  // A clear runs after reset, after a BIST run and before every change of mode.
  // The mode changes only once the clear is done, when the MSHRs and the
  // pipeline are empty in both modes.
  assign switch_pending = (cfg_enable != enabled_q) && !clear_q;
  assign bist_done      = bist_seen_q && !bist_active;
  assign start          = !clear_q && (bist_done || (switch_pending && drained && !bist_active));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled_q   <= 1'b1;
      clear_q     <= 1'b1;
      index_q     <= '0;
      bist_seen_q <= 1'b0;
    end else begin
      bist_seen_q <= bist_active;
      if (clear_q) begin
        index_q <= index_q + 1'b1;
        if (index_q == SET_W'(SETS - 1)) begin
          clear_q   <= 1'b0;
          enabled_q <= cfg_enable;
        end
      end else if (start) begin
        clear_q <= 1'b1;
        index_q <= '0;
      end
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= quiet && !clear_q && !switch_pending && !start;
    end
  end

  assign enabled      = enabled_q;
  assign clear_active = clear_q;
  assign clear_index  = index_q;
  assign hold         = clear_q || bist_active || switch_pending;
  assign idle         = idle_q;
  assign clearing     = clear_q;

endmodule
