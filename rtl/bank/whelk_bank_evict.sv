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

  logic [2:0] credits_q;

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'(EVICT_Q_DEPTH);
    end else begin
      credits_q <= credits_q + {2'd0, release_tag} + {2'd0, release_cancel} + {2'd0, evict_credit} - {2'd0, reserve};
    end
  end

  assign credit_free = credits_q != 3'd0;

  // Record register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
      evict_pc    <= '0;
      evict_mask  <= '0;
    end else begin
      evict_valid <= record;
      if (record) begin
        evict_pc   <= record_pc;
        evict_mask <= record_mask;
      end
    end
  end

endmodule
