// ---------------------------------------------------------------------------
// whelk_evict_arb.sv  Eviction record queues and round-robin arbiter
// ---------------------------------------------------------------------------
module whelk_evict_arb
  import whelk_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Banks
  input  logic [BANKS-1:0]                  evict_valid,
  input  logic [BANKS-1:0][PC_W-1:0]        evict_pc,
  input  logic [BANKS-1:0][SECTORS-1:0]     evict_mask,
  output logic [BANKS-1:0]                  evict_credit,

  // Predictor update
  input  logic [2:0]                        dense_threshold,
  input  logic [2:0]                        sparse_threshold,
  output logic                              update_valid,
  output logic [PC_W-1:0]                   update_pc,
  output logic                              update_increment,
  output logic                              update_decrement,

  output logic                              idle
);

  localparam int RECORD_W = PC_W + SECTORS;

  logic [BANKS-1:0][RECORD_W-1:0] head;
  logic [BANKS-1:0][RECORD_W-1:0] tail;
  logic [BANKS-1:0][1:0]          count;
  logic [BANKS-1:0]               occupied;
  logic [BANKS-1:0]               grant;
  logic [BANK_W-1:0]              pointer;
  logic [BANK_W-1:0]              winner;
  logic                           found;
  logic [BANKS-1:0]               head_increment;
  logic [BANKS-1:0]               head_decrement;

  // Per-bank queues, head in its own flops
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    logic push;
    logic pop;

    assign push           = evict_valid[bank];
    assign pop            = grant[bank];
    assign occupied[bank] = (count[bank] != 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[bank]        <= 2'd0;
        evict_credit[bank] <= 1'b0;
      end
      else begin
        count[bank]        <= count[bank] + {1'b0, push} - {1'b0, pop};
        evict_credit[bank] <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        if (count[bank] == 2'd2) begin
          head[bank] <= tail[bank];
        end
        else if (push) begin
          head[bank] <= {evict_pc[bank], evict_mask[bank]};
        end
      end
      else if (push && count[bank] == 2'd0) begin
        head[bank] <= {evict_pc[bank], evict_mask[bank]};
      end

      if (push && (count[bank] == 2'd2 || (count[bank] == 2'd1 && !pop))) begin
        tail[bank] <= {evict_pc[bank], evict_mask[bank]};
      end
    end
  end

  // Round-robin pick, starting at the pointer
  always_comb begin
    winner = pointer;
    found  = 1'b0;
    for (int offset = BANKS - 1; offset >= 0; offset--) begin
      if (occupied[pointer + BANK_W'(offset)]) begin
        winner = pointer + BANK_W'(offset);
        found  = 1'b1;
      end
    end
  end

  always_comb begin
    grant = '0;
    if (found) begin
      grant[winner] = 1'b1;
    end
  end

  // Training direction of every head from its accessed-sector count, beside the pick
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_direction
    logic [SECTORS-1:0] mask;
    logic [2:0]         popcount;

    assign mask = head[bank][SECTORS-1:0];

    always_comb begin
      popcount = 3'd0;
      for (int sector = 0; sector < SECTORS; sector++) begin
        popcount = popcount + {2'd0, mask[sector]};
      end
    end

    assign head_increment[bank] = (popcount >= dense_threshold);
    assign head_decrement[bank] = (popcount < dense_threshold) & (popcount <= sparse_threshold);
  end

  // Registered record to the predictor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer      <= '0;
      update_valid <= 1'b0;
    end
    else begin
      update_valid <= found;
      if (found) begin
        pointer <= winner + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      update_pc        <= head[winner][RECORD_W-1:SECTORS];
      update_increment <= head_increment[winner];
      update_decrement <= head_decrement[winner];
    end
  end

  assign idle = ~|occupied & ~update_valid;

endmodule
