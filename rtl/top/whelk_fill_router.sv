// ---------------------------------------------------------------------------
// whelk_fill_router.sv  Top fill queue, fill credits and fill bus
// ---------------------------------------------------------------------------
module whelk_fill_router
  import whelk_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_up,

  // L2 fill port
  input  logic                      l2_valid,
  input  logic [L2_TAG_W-1:0]       l2_tag,
  input  logic [SECTOR_W-1:0]       l2_sector,
  input  logic [DATA_W-1:0]         l2_data,
  output logic                      l2_credit,

  // Fill bus
  output logic [BANKS-1:0]          fill_valid,
  output logic [SLOT_W-1:0]         fill_slot,
  output logic [SECTOR_W-1:0]       fill_sector,
  output logic [DATA_W-1:0]         fill_data,
  input  logic [BANKS-1:0]          fill_credit,

  output logic                      idle
);

  localparam int DEPTH        = TOP_FILLQ_DEPTH;
  localparam int ENTRY_W      = L2_TAG_W + SECTOR_W + DATA_W;
  localparam int BANK_CREDIT_W = $clog2(BANK_FILLQ_DEPTH + 1);
  localparam int PENDING_W    = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]                   valid;
  logic [DEPTH-1:0][ENTRY_W-1:0]      entry;
  logic [DEPTH-1:0][DEPTH-1:0]        older;
  logic [DEPTH-1:0][BANKS-1:0]        entry_bank;
  logic [DEPTH-1:0]                   eligible;
  logic [DEPTH-1:0]                   select;
  logic [DEPTH-1:0]                   allocate;
  logic [DEPTH-1:0]                   valid_next;
  logic [DEPTH-1:0]                   free_lower;
  logic [DEPTH-1:0]                   free_slot;
  logic                               push;
  logic                               pop;
  logic [ENTRY_W-1:0]                 selected;
  logic [BANKS-1:0][BANK_CREDIT_W-1:0] bank_credit;
  logic [BANKS-1:0]                   bank_ready;
  logic [BANKS-1:0]                   dispatch;
  logic [PENDING_W-1:0]               pending;
  logic                               credit_out;

  // Router stage of the fill bus, before the spine centre stage
  logic [BANKS-1:0]                   send_valid;
  logic [SLOT_W-1:0]                  send_slot;
  logic [SECTOR_W-1:0]                send_sector;
  logic [DATA_W-1:0]                  send_data;

  // Fills are ignored while the link is down
  assign push = l2_valid & link_up;

  // The lowest free entry is chosen a cycle ahead, so an arriving fill meets a
  // registered one-hot write select. The L2 sends only with a credit, so that entry is free.
  assign allocate   = free_slot & {DEPTH{push}};
  assign valid_next = (valid | allocate) & ~select;

  always_comb begin
    free_lower = '0;
    for (int index = 1; index < DEPTH; index++) begin
      free_lower[index] = free_lower[index-1] | ~valid_next[index-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot <= DEPTH'(1);
    end
    else begin
      free_slot <= ~valid_next & ~free_lower;
    end
  end

  // Oldest entry whose bank has a credit, so a blocked bank holds back only its own fills
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_ready
    assign bank_ready[bank] = (bank_credit[bank] != '0);
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_select
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_decode
      assign entry_bank[index][bank] = (entry[index][ENTRY_W-1 -: BANK_W] == BANK_W'(bank));
    end

    assign eligible[index] = valid[index] & |(entry_bank[index] & bank_ready);
    assign select[index]   = eligible[index] & ~|(eligible & older[index]);
  end

  assign pop = |select;

  always_comb begin
    selected = '0;
    for (int index = 0; index < DEPTH; index++) begin
      selected = selected | (entry[index] & {ENTRY_W{select[index]}});
    end
  end

  // Queue entries and age matrix, where older[i][j] marks entry j as older than entry i
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      older <= '0;
    end
    else begin
      valid <= valid_next;
      for (int index = 0; index < DEPTH; index++) begin
        if (allocate[index]) begin
          older[index] <= valid & ~select;
        end
        for (int other = 0; other < DEPTH; other++) begin
          if (allocate[other]) begin
            older[index][other] <= 1'b0;
          end
        end
      end
    end
  end

  // A free entry may take the port's word in any cycle, and only a valid fill marks it
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (free_slot[index]) begin
        entry[index] <= {l2_tag, l2_sector, l2_data};
      end
    end
  end

  // Bank fill credits
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    always_comb begin
      dispatch[bank] = 1'b0;
      for (int index = 0; index < DEPTH; index++) begin
        dispatch[bank] = dispatch[bank] | (select[index] & entry_bank[index][bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_credit[bank] <= BANK_CREDIT_W'(BANK_FILLQ_DEPTH);
        send_valid[bank]  <= 1'b0;
      end
      else begin
        bank_credit[bank] <= bank_credit[bank] + BANK_CREDIT_W'(fill_credit[bank]) - BANK_CREDIT_W'(dispatch[bank]);
        send_valid[bank]  <= dispatch[bank];
      end
    end
  end

  // Broadcast fill bus, registered once at the router and again at the spine
  // centre, so no cycle spans the whole spine. A bank credit is spent at
  // dispatch and comes back only when the bank frees the entry, so the extra
  // cycle in flight never overfills a bank's queue.
  always_ff @(posedge clk) begin
    send_slot   <= selected[ENTRY_W-BANK_W-1 -: SLOT_W];
    send_sector <= selected[DATA_W +: SECTOR_W];
    send_data   <= selected[DATA_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
    end
    else begin
      fill_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot   <= send_slot;
    fill_sector <= send_sector;
    fill_data   <= send_data;
  end

  // Fill credits, the whole queue after link-up and then one per entry freed
  assign credit_out = link_up & (pending != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= PENDING_W'(DEPTH);
      l2_credit <= 1'b0;
    end
    else begin
      pending   <= pending + PENDING_W'(pop) - PENDING_W'(credit_out);
      l2_credit <= credit_out;
    end
  end

  assign idle = ~|valid & ~|send_valid & ~|fill_valid;

endmodule
