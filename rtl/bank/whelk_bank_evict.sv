// ---------------------------------------------------------------------------
// whelk_bank_evict.sv  Eviction record output and its credits
// ---------------------------------------------------------------------------
module whelk_bank_evict
  import whelk_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Credit reservation
  input  logic               reserve,
  input  logic               release_tag,
  input  logic               release_cancel,
  output logic               credit_free,

  // Record from the tag stage
  input  logic               record,
  input  logic [PC_W-1:0]    record_pc,
  input  logic [SECTORS-1:0] record_mask,

  // Port
  output logic               evict_valid,
  output logic [PC_W-1:0]    evict_pc,
  output logic [SECTORS-1:0] evict_mask,
  input  logic               evict_credit
);

  // One record slot in the bank beside the top's queue. Without it a load
  // holds a credit from issue until its tag stage, and two credits let only
  // two loads issue in three cycles.
  localparam int CREDITS = EVICT_Q_DEPTH + 1;

  logic [2:0]         credits_q;
  logic [1:0]         top_q;
  logic               held_q;
  logic [PC_W-1:0]    held_pc_q;
  logic [SECTORS-1:0] held_mask_q;
  logic               send;

  // Reservation credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'(CREDITS);
    end else begin
      credits_q <= credits_q + {2'd0, release_tag} + {2'd0, release_cancel} + {2'd0, evict_credit} - {2'd0, reserve};
    end
  end

  assign credit_free = credits_q != 3'd0;

  // Top queue credits
  assign send = (held_q || record) && (top_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_q <= 2'(EVICT_Q_DEPTH);
    end else begin
      top_q <= top_q + {1'b0, evict_credit} - {1'b0, send};
    end
  end

  // Held record
  // The held record goes first. A new record can meet a full slot only while
  // the held one leaves, because the credits cover the slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= (held_q && !send) || (record && (held_q || !send));
    end
  end

  always_ff @(posedge clk) begin
    if (record && (held_q || !send)) begin
      held_pc_q   <= record_pc;
      held_mask_q <= record_mask;
    end
  end

  // Record register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
      evict_pc    <= '0;
      evict_mask  <= '0;
    end else begin
      evict_valid <= send;
      if (send) begin
        evict_pc   <= held_q ? held_pc_q : record_pc;
        evict_mask <= held_q ? held_mask_q : record_mask;
      end
    end
  end

endmodule
