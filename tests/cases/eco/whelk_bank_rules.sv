// ---------------------------------------------------------------------------
// whelk_bank_rules.sv  Issue and replay rules of release 1.2
// ---------------------------------------------------------------------------
module whelk_bank_rules
  import whelk_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic                        clear_active,
  input logic                        hold,

  // Issue
  input logic                        next_valid,
  input logic                        next_load,
  input logic [BANK_INQ_INDEX_W-1:0] next_index,
  input logic                        replay_wait_q,
  input logic                        rsp_slot_free,
  input logic                        miss_slot_free,
  input logic                        evict_credit_free,
  input logic                        request_ready,

  // Input stage
  input logic                        s1_valid_q,
  input logic                        s1_fill_q,
  input logic                        s1_found_q,
  input logic                        s1_load,

  // Tag stage
  input logic                        s2_request,
  input logic                        s2_load,
  input logic                        release_entry,
  input logic                        s2_whole_q,
  input logic [SECTOR_W-1:0]         s2_sector_q,
  input logic [BANK_INQ_INDEX_W-1:0] s2_index_q,
  input logic                        load_hit,
  input logic                        load_miss,
  input logic                        replay,
  input logic                        allocate,
  input logic [SECTORS-1:0]          allocate_sectors,
  input logic                        no_install,
  input logic                        tag_line_hit,
  input logic [SECTORS-1:0]          tag_hit_mask,
  input logic [SECTORS-1:0]          mshr_pending_sectors,
  input logic                        mshr_merge_found,
  input logic [ENTRIES-1:0]          mshr_valid,

  // Tag word of a fill in the data stage
  input logic                        fill_install,
  input logic [SET_W-1:0]            s2_set,
  input logic [1:0]                  mshr_release_way,
  input logic                        s3_tag_write_q,
  input logic                        s3_tag_drop_q,
  input logic [SET_W-1:0]            s3_set_q,
  input logic [1:0]                  s3_way_q
);

  import whelk_ref_pkg::*;

  localparam int QUEUE = 1 << BANK_INQ_INDEX_W;

  // ==========================================================================
  // Counts, read by the benches
  // ==========================================================================
  longint cycles               = 0;
  longint entry_held           = 0;
  longint entry_held_free      = 0;
  longint hits                 = 0;
  longint held_hits            = 0;
  longint held_hit_cycles      = 0;
  longint free_held_hits       = 0;
  int     held_hit_max         = 0;
  longint whole_allocations    = 0;
  longint cut_loads            = 0;
  longint entry_replays        = 0;
  longint repeated_replays     = 0;
  longint early_replays        = 0;
  longint dropped_writes       = 0;

  int     held      [QUEUE];
  int     held_free [QUEUE];
  int     replays   [QUEUE];
  bit     told_held = 0;

  // With +load_entry_wait a load may wait at issue while no MSHR entry is
  // expected free at its S2, and only a hold with one expected fails
  bit     entry_wait = 0;

  initial entry_wait = $test$plusargs("load_entry_wait");

  // ==========================================================================
  // Terms of one cycle
  // ==========================================================================
  // Issue rule: a load at the head of the requests not yet issued is ready
  // whenever the bank is neither held nor in the replay wait and its three
  // reservations can be made. No MSHR entry count takes part.
  logic               load_may_issue;
  logic               entry_hold;
  logic               free_hold;
  int                 expected;
  logic [SECTORS-1:0] onehot;
  logic [SECTORS-1:0] missing;
  int                 free;
  int                 need;
  int                 need_exact;
  logic               entry_replay;

  assign load_may_issue = next_valid === 1'b1 && next_load === 1'b1 && hold === 1'b0 && replay_wait_q === 1'b0
                          && rsp_slot_free === 1'b1 && miss_slot_free === 1'b1 && evict_credit_free === 1'b1;
  assign entry_hold     = load_may_issue && request_ready !== 1'b1;
  assign free_hold      = entry_hold && expected > 0;

  always_comb begin
    onehot              = '0;
    onehot[s2_sector_q] = 1'b1;
  end

  // Sectors of the line that are neither valid nor pending, the requested one included
  assign missing      = onehot | (tag_line_hit ? ~(tag_hit_mask | mshr_pending_sectors) : '1);
  assign free         = ENTRIES - $countones(mshr_valid);

  // Entries expected free at the S2 of a load issued now: loads in S1 and S2
  // may take one each, and fills in S1 and S2 that found their entry free one
  assign expected     = free - int'(s1_valid_q === 1'b1 && s1_fill_q === 1'b0 && s1_load === 1'b1)
                        - int'(s2_load === 1'b1)
                        + int'(s1_valid_q === 1'b1 && s1_fill_q === 1'b1 && s1_found_q === 1'b1)
                        + int'(release_entry === 1'b1);
  assign need_exact   = (s2_whole_q && !no_install) ? $countones(missing) : 1;
  assign need         = s2_whole_q ? SECTORS : 1;
  assign entry_replay = replay === 1'b1 && load_miss === 1'b1 && mshr_merge_found === 1'b0;

  function automatic void fail(string message);
    if (scoreboard != null) scoreboard.fail(message);
    else $error("%s", message);
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(negedge clk) begin
    if (rst_n !== 1'b1 || clear_active === 1'b1) begin
      held      = '{default: 0};
      held_free = '{default: 0};
      replays   = '{default: 0};
    end else begin
      cycles++;

      // Cycles each queued load spent ready but held by the entry count
      if (entry_hold) begin
        entry_held++;
        held[next_index]++;
        if (free_hold) begin
          entry_held_free++;
          held_free[next_index]++;
        end
        if (!told_held && (free_hold || !entry_wait)) begin
          fail($sformatf("%m: load %0d held at issue, reservations free, no replay wait, %0d free, %0d expected",
                         next_index, free, expected));
          told_held = 1;
        end
      end

      // A whole-line load that allocates fetches every missing sector
      if (allocate === 1'b1 && s2_whole_q === 1'b1 && no_install === 1'b0) begin
        whole_allocations++;
        if (allocate_sectors !== missing) begin
          cut_loads++;
          fail($sformatf("%m: whole-line load %0d fetched sectors %b of the missing %b", s2_index_q,
                         allocate_sectors, missing));
        end
      end

      // Replay for want of entries
      // A whole-line install may count four entries rather than its missing
      // sectors, so its replay is early only with four free. Each queue entry
      // replays so at most once before it commits.
      if (entry_replay) begin
        entry_replays++;
        if (free >= need) begin
          early_replays++;
          fail($sformatf("%m: load %0d replayed with %0d free entries for a fetch of %0d", s2_index_q, free,
                         need_exact));
        end
        replays[s2_index_q]++;
        if (replays[s2_index_q] > 1) begin
          repeated_replays++;
          fail($sformatf("%m: load %0d replayed for want of entries %0d times", s2_index_q, replays[s2_index_q]));
        end
      end

      // A tag word whose write was dropped goes on in the install fill of
      // its set and way that moved into the tag stage behind it
      if (s3_tag_write_q === 1'b1 && s3_tag_drop_q === 1'b1) begin
        dropped_writes++;
        if (fill_install !== 1'b1 || s2_set !== s3_set_q || mshr_release_way !== s3_way_q) begin
          fail($sformatf("%m: tag write of set %0d way %0d dropped with no install fill of it in the tag stage",
                         s3_set_q, s3_way_q));
        end
      end

      // Hits and the cycles they were held
      if (load_hit === 1'b1) begin
        hits++;
        held_hit_cycles += held[s2_index_q];
        if (held[s2_index_q] > 0) held_hits++;
        if (held_free[s2_index_q] > 0) free_held_hits++;
        if (held[s2_index_q] > held_hit_max) held_hit_max = held[s2_index_q];
      end

      // A commit frees the queue entry
      if (s2_request === 1'b1 && replay !== 1'b1) begin
        held[s2_index_q]      = 0;
        held_free[s2_index_q] = 0;
        replays[s2_index_q]   = 0;
      end
    end
  end

endmodule

bind whelk_bank whelk_bank_rules #(
  .ENTRIES (MSHR_ENTRIES)
) u_rules (
  .clk                  (clk),
  .rst_n                (rst_n),
  .clear_active         (clear_active),
  .hold                 (hold),
  .next_valid           (next_valid),
  .next_load            (next_load),
  .next_index           (next_index),
  .replay_wait_q        (replay_wait_q),
  .rsp_slot_free        (rsp_slot_free),
  .miss_slot_free       (miss_slot_free),
  .evict_credit_free    (evict_credit_free),
  .request_ready        (request_ready),
  .s1_valid_q           (s1_valid_q),
  .s1_fill_q            (s1_fill_q),
  .s1_found_q           (s1_found_q),
  .s1_load              (s1_load),
  .s2_request           (s2_request),
  .s2_load              (s2_load),
  .release_entry        (release_entry),
  .s2_whole_q           (s2_whole_q),
  .s2_sector_q          (s2_sector_q),
  .s2_index_q           (s2_index_q),
  .load_hit             (load_hit),
  .load_miss            (load_miss),
  .replay               (replay),
  .allocate             (allocate),
  .allocate_sectors     (allocate_sectors),
  .no_install           (no_install),
  .tag_line_hit         (tag_line_hit),
  .tag_hit_mask         (tag_hit_mask),
  .mshr_pending_sectors (mshr_pending_sectors),
  .mshr_merge_found     (mshr_merge_found),
  .mshr_valid           (u_mshr.valid_q),
  .fill_install         (fill_install),
  .s2_set               (s2_line_q[SET_W-1:0]),
  .mshr_release_way     (mshr_release_way),
  .s3_tag_write_q       (s3_tag_write_q),
  .s3_tag_drop_q        (s3_tag_drop_q),
  .s3_set_q             (s3_set_q),
  .s3_way_q             (s3_way_q)
);
