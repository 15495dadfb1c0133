// ---------------------------------------------------------------------------
// whelk_bank_tag.sv  Tag macros, compare, victim choice and PLRU
// ---------------------------------------------------------------------------
module whelk_bank_tag
  import whelk_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // Memory BIST
  input  logic                             bist_active,
  input  logic [1:0]                       bist_op,
  input  logic [7:0]                       bist_addr,
  input  logic                             bist_data,
  input  logic                             bist_clear,
  output logic [WAYS-1:0]                  bist_fail,
  output logic [8*WAYS-1:0]                bist_fail_addr,

  // Clear
  input  logic                             clear_active,
  input  logic [SET_W-1:0]                 clear_index,

  // Read for the input stage
  input  logic                             read_enable,
  input  logic [SET_W-1:0]                 read_set,

  // Write from the data stage
  input  logic                             write_enable,
  input  logic [1:0]                       write_way,
  input  logic [SET_W-1:0]                 write_set,
  input  logic [TAG_WORD_W-1:TW_PC_LSB]    write_word,
  input  logic                             write_set_match,

  // Lookup in the tag stage
  input  logic [SET_W-1:0]                 lookup_set,
  input  logic [TAG_W-1:0]                 lookup_tag,
  input  logic [SECTOR_W-1:0]              lookup_sector,
  input  logic [WAYS-1:0]                  pending_ways,
  input  logic                             enabled,
  input  logic [1:0]                       fill_way,
  output logic                             line_hit,
  output logic [1:0]                       hit_way,
  output logic                             sector_valid,
  output logic [SECTORS-1:0]               hit_mask,
  output logic                             victim_found,
  output logic [1:0]                       victim_way,
  output logic                             victim_valid,
  output logic [PC_W-1:0]                  victim_pc,
  output logic [SECTORS-1:0]               victim_accessed,
  output logic [TAG_WORD_W-1:TW_PC_LSB]    fill_word,

  // Access update at the end of the tag stage
  input  logic                             update_enable,
  input  logic                             update_allocate,
  input  logic [1:0]                       update_way
);

  localparam int MASK_MSB = TW_TAG_LSB - 1;
  localparam int TAG_MSB  = TW_VALID - 1;
  localparam int PC_MSB   = TW_MASK_LSB - 1;

  logic [TAG_WORD_W-1:0]         read_word [WAYS];
  logic [TAG_WORD_W-1:TW_PC_LSB] word      [WAYS];
  logic [WAYS-1:0]               macro_ce;
  logic [WAYS-1:0]               macro_we;
  logic [SET_W-1:0]              macro_addr;
  logic [TAG_WORD_W-1:0]         macro_wd;
  logic [WAYS-1:0]               way_hit;
  logic [WAYS-1:0]               way_sector;
  logic [WAYS-1:0]               eligible;
  logic [WAYS-1:0]               open_way;
  logic [1:0]                    lowest_open;
  logic [1:0]                    plru_way;
  logic                          left_ok;
  logic                          right_ok;
  logic                          go_right;
  logic                          pair_low_ok;
  logic                          pair_high_ok;
  logic                          pick_high;
  logic [WAYS*SECTORS-1:0]       accessed_q [SETS];
  logic [2:0]                    plru_q     [SETS];
  logic [WAYS*SECTORS-1:0]       accessed_row;
  logic [2:0]                    plru_row;
  logic [WAYS*SECTORS-1:0]       accessed_next;
  logic [2:0]                    plru_next;

  // Macro control
  // The input stage does not read in a cycle in which the data stage writes,
  // so one address serves all four macros.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      macro_we[way] = clear_active || (write_enable && (write_way == 2'(way)));
      macro_ce[way] = macro_we[way] || read_enable;
    end
  end

  assign macro_addr = clear_active ? clear_index : (write_enable ? write_set : read_set);
  assign macro_wd   = clear_active ? '0 : {write_word, 8'd0};

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    sram_32x46 u_sram (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .ce             (macro_ce[way]),
      .we             (macro_we[way]),
      .addr           (macro_addr),
      .wd             (macro_wd),
      .rd             (read_word[way]),
      .bist_active    (bist_active),
      .bist_op        (bist_op),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[way]),
      .bist_fail_addr (bist_fail_addr[8*way +: 8])
    );
  end

  // Write forwarding
  // A word written by the data stage in this cycle was not yet in the macro
  // when the request now in the tag stage read it. The set match comes from a
  // register so that the select is ready before the macro output.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (write_enable && (write_way == 2'(way)) && write_set_match) begin
        word[way] = write_word;
      end else begin
        word[way] = read_word[way][TAG_WORD_W-1:TW_PC_LSB];
      end
    end
  end

  // Compare
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_hit[way]    = word[way][TW_VALID] && (word[way][TAG_MSB:TW_TAG_LSB] == lookup_tag);
      way_sector[way] = word[way][TW_MASK_LSB + 32'(lookup_sector)];
    end
  end

  assign line_hit     = |way_hit;
  assign hit_way      = {way_hit[3] || way_hit[2], way_hit[3] || way_hit[1]};
  assign sector_valid = |(way_hit & way_sector);

  always_comb begin
    hit_mask = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (way_hit[way]) begin
        hit_mask = hit_mask | word[way][MASK_MSB:TW_MASK_LSB];
      end
    end
  end

  // Victim choice
  // Ways with a pending install entry are never chosen. The lowest invalid way
  // goes first, else the tree is followed unless its side has no eligible way.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      eligible[way] = enabled && !pending_ways[way];
      open_way[way] = eligible[way] && !word[way][TW_VALID];
    end
  end

  assign lowest_open = open_way[0] ? 2'd0 : open_way[1] ? 2'd1 : open_way[2] ? 2'd2 : 2'd3;

  assign left_ok      = eligible[0] || eligible[1];
  assign right_ok     = eligible[2] || eligible[3];
  assign go_right     = plru_row[0] ? right_ok : !left_ok;
  assign pair_low_ok  = go_right ? eligible[2] : eligible[0];
  assign pair_high_ok = go_right ? eligible[3] : eligible[1];
  assign pick_high    = (go_right ? plru_row[2] : plru_row[1]) ? pair_high_ok : !pair_low_ok;
  assign plru_way     = {go_right, pick_high};

  assign victim_found    = |eligible;
  assign victim_way      = (|open_way) ? lowest_open : plru_way;
  assign victim_valid    = word[victim_way][TW_VALID];
  assign victim_pc       = word[victim_way][PC_MSB:TW_PC_LSB];
  assign victim_accessed = accessed_row[4*victim_way +: 4];

  // Fill word: the entry's way with its sector marked valid
  always_comb begin
    fill_word = word[fill_way];
    fill_word[TW_MASK_LSB + 32'(lookup_sector)] = 1'b1;
  end

  // Accessed masks and PLRU
  // Each PLRU bit points at the side to replace next (0 low, 1 high).
  assign accessed_row = accessed_q[lookup_set];
  assign plru_row     = plru_q[lookup_set];

  always_comb begin
    accessed_next = accessed_row;
    if (update_allocate) begin
      accessed_next[4*update_way +: 4] = '0;
    end
    accessed_next[4*update_way + 32'(lookup_sector)] = 1'b1;

    plru_next    = plru_row;
    plru_next[0] = !update_way[1];
    if (update_way[1]) begin
      plru_next[2] = !update_way[0];
    end else begin
      plru_next[1] = !update_way[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (clear_active && (clear_index == SET_W'(set))) begin
        accessed_q[set] <= '0;
        plru_q[set]     <= '0;
      end else if (update_enable && (lookup_set == SET_W'(set))) begin
        accessed_q[set] <= accessed_next;
        plru_q[set]     <= plru_next;
      end
    end
  end

endmodule
