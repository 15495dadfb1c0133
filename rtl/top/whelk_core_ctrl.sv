// ---------------------------------------------------------------------------
// whelk_core_ctrl.sv  Core-domain start-up, configuration and port gating
// ---------------------------------------------------------------------------
module whelk_core_ctrl
  import whelk_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              link_rst_n,

  // Configuration from the fabric crossing
  input  logic              cfg_valid,
  input  logic [2:0]        cfg_dense,
  input  logic [2:0]        cfg_sparse,
  input  logic [2:0]        cfg_line,
  input  logic [BANKS-1:0]  cfg_bank_enable,
  input  logic [PC_W-1:0]   cfg_pred_index,

  // Banks
  input  logic [BANKS-1:0]  bank_clearing,
  input  logic [BANKS-1:0]  bank_idle,
  output logic [BANKS-1:0]  bank_enable,

  // BIST
  input  logic              bist_block,
  input  logic              bist_active,
  input  logic              units_idle,
  output logic              system_idle,

  // Units
  output logic              port_enable,
  output logic              link_up,
  output logic              l2_link_up,
  output logic [2:0]        dense_threshold,
  output logic [2:0]        sparse_threshold,
  output logic [2:0]        line_threshold,
  output logic [PC_W-1:0]   pred_index,

  // Status
  output logic [BANKS-1:0]  status_bank_idle,
  output logic [BANKS-1:0]  status_bank_enabled
);

  logic [BANKS-1:0] clearing_q;
  logic [BANKS-1:0] clear_pending;
  logic [BANKS-1:0] clear_done;
  logic             bist_active_q;
  logic             bist_end;
  logic             link_q;
  logic             link_port_q;
  logic             enable_q;
  logic             cfg_seen;

  // Each bank must be seen to finish a tag clear after reset and after BIST
  assign bist_end   = bist_active_q & ~bist_active;
  assign clear_done = clearing_q & ~bank_clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q    <= '0;
      clear_pending <= '1;
      bist_active_q <= 1'b0;
    end
    else begin
      clearing_q    <= bank_clearing;
      bist_active_q <= bist_active;
      if (bist_end) begin
        clear_pending <= '1;
      end
      else begin
        clear_pending <= clear_pending & ~clear_done;
      end
    end
  end

  // Link and port enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_q      <= 1'b0;
      link_port_q <= 1'b0;
      enable_q    <= 1'b0;
      cfg_seen    <= 1'b0;
    end
    else begin
      if (cfg_valid) begin
        cfg_seen <= 1'b1;
      end
      if (clear_pending == '0) begin
        link_q      <= 1'b1;
        link_port_q <= 1'b1;
      end
      enable_q <= link_q & cfg_seen & ~bist_block & ~bist_active & ~bist_end & (clear_pending == '0);
    end
  end

  // The link falls at once when the reset synchronizer asserts. The port copy
  // is gated by a synchronizer of its own, since the core reset net is too
  // large to reach the port gate in a cycle.
  assign link_up     = link_q & rst_n;
  assign l2_link_up  = link_port_q & link_rst_n;
  assign port_enable = enable_q;

  // Applied configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable      <= '1;
      dense_threshold  <= DENSE_RESET;
      sparse_threshold <= SPARSE_RESET;
      line_threshold   <= LINE_RESET;
      pred_index       <= '0;
    end
    else begin
      bank_enable      <= cfg_bank_enable;
      dense_threshold  <= cfg_dense;
      sparse_threshold <= cfg_sparse;
      line_threshold   <= cfg_line;
      pred_index       <= cfg_pred_index;
    end
  end

  // Idle and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      system_idle      <= 1'b0;
      status_bank_idle <= '0;
    end
    else begin
      system_idle      <= units_idle & (bank_idle == '1);
      status_bank_idle <= bank_idle;
    end
  end

  assign status_bank_enabled = bank_enable;

endmodule
