diff -ruN a/rtl/bank/whelk_bank.sv b/rtl/bank/whelk_bank.sv
--- a/rtl/bank/whelk_bank.sv
+++ b/rtl/bank/whelk_bank.sv
@@ -146,19 +146,25 @@
   logic [1:0]                    pending_allocations;
   logic [1:0]                    pending_releases;
   logic [1:0]                    pending_net;
-  logic [1:0]                    pending_gain;
   logic                          entry_expected;
-  logic                          line_expected;
   logic                          request_go;
   logic                          request_turn_q;
   logic                          cancel;
   logic                          replay_wait_q;
+  logic                          replay_list_q;
+  logic [1:0]                    replay_need_q;
+  logic [1:0]                    wait_need;
+  logic [1:0]                    wait_gain;
+  logic                          entries_ready;
+  logic                          entry_freed;
+  logic                          wait_over;
 
   // Input stage
   logic                          s1_valid_q;
   logic                          s1_fill_q;
   logic                          s1_found_q;
   logic [4:0]                    s1_entry_q;
+  logic [1:0]                    s1_way_q;
   logic [BANK_FILLQ_INDEX_W-1:0] s1_fill_index_q;
   logic [BANK_INQ_INDEX_W-1:0]   s1_index_q;
   logic                          s1_port_q;
@@ -171,6 +177,7 @@
   logic                          s1_error_q;
   logic                          s1_partial_q;
   logic                          s1_load;
+  logic                          s1_follows;
 
   // Tag stage
   logic                          s2_valid_q;
@@ -204,14 +211,16 @@
   logic                          mshr_merge_full;
   logic [SECTORS-1:0]            mshr_pending_sectors;
   logic [WAYS-1:0]               mshr_pending_ways;
-  logic [5:0]                    mshr_free_more_than;
+  logic [3:0]                    mshr_free_more_than;
   logic [SLOT_W-1:0]             mshr_free_slot;
   logic                          mshr_empty;
   logic                          mshr_match_found;
   logic [4:0]                    mshr_match_index;
+  logic [1:0]                    mshr_match_way;
   logic [SET_W-1:0]              mshr_match_set;
   logic [1:0]                    mshr_release_way;
   logic                          mshr_release_no_install;
+  logic                          mshr_follow_no_install;
   logic [TARGETS_W-1:0]          mshr_release_targets;
   logic [2:0]                    mshr_release_count;
 
@@ -228,8 +237,7 @@
   logic                          no_install;
   logic [SECTORS-1:0]            sector_onehot;
   logic [SECTORS-1:0]            wanted;
-  logic [2:0]                    wanted_count;
-  logic                          wanted_fits;
+  logic                          fetch_fits;
   logic [SECTORS-1:0]            allocate_sectors;
   logic [1:0]                    allocate_way;
   logic                          fill_install;
@@ -244,6 +252,7 @@
   logic                          s3_valid_q;
   logic                          s3_fill_done_q;
   logic                          s3_tag_write_q;
+  logic                          s3_tag_drop_q;
   logic                          s3_data_read_q;
   logic                          s3_data_write_q;
   logic                          s3_partial_write_q;
@@ -398,25 +407,31 @@
   // ---------------------------------------------------------------------------
 
   // Tag port bubble
-  // The input stage holds for a cycle while the data stage writes a tag word.
-  assign s1_stall = s3_tag_write_q;
+  // The input stage holds for a cycle while the data stage writes a tag word
+  // into the macros.
+  assign s1_stall = s3_tag_write_q && !s3_tag_drop_q;
   assign s1_moves = s1_valid_q && !s1_stall;
 
+  // Fills of one line
+  // An install fill drops its tag write when an install fill of the same set
+  // and way moves into the tag stage behind it, since that fill takes the
+  // word by forwarding and writes it one cycle later with its own sector.
+  // The fills of a line then pass one a cycle, with one tag write at the end.
+  assign s1_follows = s1_valid_q && s1_fill_q && s1_found_q && !s1_stall && !mshr_follow_no_install
+                      && (s1_line_q[SET_W-1:0] == s2_line_q[SET_W-1:0]) && (s1_way_q == mshr_release_way);
+
   // A partial store leaves the next issue slot empty for its merge write
   assign s1_free = !s1_valid_q || (!s1_stall && !s1_partial_q);
 
-  // MSHR entries expected at the load's S2
+  // MSHR entry expected at the load's S2
   // Loads in S1 and S2 may take an entry and fills in S1 and S2 free one, all
   // before a load issued now reaches S2. A load waits for one entry rather
-  // than replay, and a whole-line load waits for four, because fewer would
-  // cut its fetch to one sector.
+  // than replay. A whole-line load that finds fewer free entries than its
+  // sectors replays in S2 and waits for them there.
   assign pending_allocations = 2'(s1_valid_q && !s1_fill_q && s1_load) + 2'(s2_load);
   assign pending_releases    = 2'(s1_valid_q && s1_fill_q && s1_found_q) + 2'(release_entry);
   assign pending_net         = pending_allocations - pending_releases;
-  assign pending_gain        = pending_releases - pending_allocations;
   assign entry_expected      = (pending_releases > pending_allocations) || mshr_free_more_than[pending_net];
-  assign line_expected       = (pending_releases >= pending_allocations) ? mshr_free_more_than[3'd3 - 3'(pending_gain)]
-                                                                         : mshr_free_more_than[3'd3 + 3'(pending_net)];
 
   // Fills and requests take turns
   // A request that can reserve its slots takes the issue slot after a fill,
@@ -424,7 +439,7 @@
   // leaves out the late replay term, and a replay in the request's turn costs
   // that slot.
   assign request_ready = next_valid && !hold && !replay_wait_q && rsp_slot_free && miss_slot_free
-                         && (!next_load || (evict_credit_free && (next_whole ? line_expected : entry_expected)));
+                         && (!next_load || (evict_credit_free && entry_expected));
   assign request_first = request_turn_q && request_ready;
   assign fill_pick     = fill_issue_valid && !request_first;
   assign fill_go       = s1_free && fill_pick && !clear_active && !bist_active_q;
@@ -444,18 +459,34 @@
   assign cancel  = replay && s1_valid_q && !s1_fill_q;
   assign s1_load = !s1_error_q && !s1_op_q[0];
 
-  // Requests wait after a replay until an entry frees. A fill that issues
-  // with a matching entry ends the wait at once, because any request issued
-  // behind it reaches S2 after the fill has freed the entry.
+  // Replay wait
+  // After a replay for want of entries, requests wait until the free entries
+  // and those that found fills in S1, in S2 and issuing now will free cover
+  // the replayed load's fetch. No request is in S1 or S2 meanwhile, so the
+  // load finds them when it issues again. A fill counts from its issue,
+  // because a request issued behind it reaches S2 after the entry is free.
+  // A whole-line load waits for four entries, the most that its fetch takes,
+  // also as a no-install miss, since a victim way can come free while it
+  // waits. After a replay for a full target list, requests wait until an
+  // entry frees.
+  assign wait_need     = replay ? (s2_whole_q ? 2'd3 : 2'd0) : replay_need_q;
+  assign wait_gain     = 2'(s1_valid_q && s1_fill_q && s1_found_q) + 2'(release_entry) + 2'(fill_go && mshr_match_found);
+  assign entries_ready = (wait_gain > wait_need) || mshr_free_more_than[wait_need - wait_gain];
+  assign entry_freed   = release_entry || (fill_go && mshr_match_found);
+  assign wait_over     = (replay ? mshr_merge_found : replay_list_q) ? entry_freed : entries_ready;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       replay_wait_q <= 1'b0;
-    end else if (fill_go && mshr_match_found) begin
-      replay_wait_q <= 1'b0;
-    end else if (replay) begin
-      replay_wait_q <= 1'b1;
-    end else if (release_entry) begin
-      replay_wait_q <= 1'b0;
+    end else begin
+      replay_wait_q <= (replay || replay_wait_q) && !wait_over;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (replay) begin
+      replay_list_q <= mshr_merge_found;
+      replay_need_q <= wait_need;
     end
   end
 
@@ -479,6 +510,7 @@
       s1_fill_q       <= fill_pick;
       s1_found_q      <= mshr_match_found;
       s1_entry_q      <= mshr_match_index;
+      s1_way_q        <= mshr_match_way;
       s1_fill_index_q <= fill_issue_index;
       s1_index_q      <= next_index;
       s1_port_q       <= next_port;
@@ -546,6 +578,7 @@
     .read_enable     (s1_moves),
     .read_set        (s1_line_q[SET_W-1:0]),
     .write_enable    (s3_tag_write_q),
+    .write_drop      (s3_tag_drop_q),
     .write_way       (s3_way_q),
     .write_set       (s3_set_q),
     .write_word      (s3_tag_word_q),
@@ -600,11 +633,14 @@
     .match_sector        (fill_issue_sector),
     .match_found         (mshr_match_found),
     .match_index         (mshr_match_index),
+    .match_way           (mshr_match_way),
     .match_set           (mshr_match_set),
     .release_entry       (release_entry),
     .release_index       (s2_entry_q),
     .release_way         (mshr_release_way),
     .release_no_install  (mshr_release_no_install),
+    .follow_index        (s1_entry_q),
+    .follow_no_install   (mshr_follow_no_install),
     .release_targets     (mshr_release_targets),
     .release_count       (mshr_release_count)
   );
@@ -616,29 +652,28 @@
   assign s2_errored = s2_request && s2_error_q;
 
   // Load outcome
-  // Replay needs no tag result beyond the hit, so the MSHR search stays off the
-  // compare path.
+  // A miss replays when the free entries are fewer than its fetch may take,
+  // four for a whole-line load whatever its missing sectors, so that the
+  // replay stays off the compare's sector logic.
   assign s2_present_hit = tag_line_hit && tag_sector_valid;
   assign load_hit       = s2_load && s2_present_hit;
   assign load_miss      = s2_load && !s2_present_hit;
-  assign replay         = load_miss && (mshr_merge_found ? mshr_merge_full : !mshr_free_more_than[0]);
-  assign allocate       = load_miss && !mshr_merge_found && mshr_free_more_than[0];
+  assign replay         = load_miss && (mshr_merge_found ? mshr_merge_full : !fetch_fits);
+  assign allocate       = load_miss && !mshr_merge_found && fetch_fits;
   assign install_new    = !tag_line_hit && tag_victim_found;
   assign no_install     = !tag_line_hit && !tag_victim_found;
 
   // Fetch mask
-  // A whole-line fetch takes every sector that is neither valid nor pending,
-  // or the requested sector alone when the free entries are too few.
+  // A whole-line fetch takes every sector that is neither valid nor pending.
   always_comb begin
     sector_onehot = '0;
     sector_onehot[s2_sector_q] = 1'b1;
   end
 
   assign wanted       = sector_onehot | (tag_line_hit ? ~(tag_hit_mask | mshr_pending_sectors) : '1);
-  assign wanted_count = 3'(wanted[0]) + 3'(wanted[1]) + 3'(wanted[2]) + 3'(wanted[3]);
-  assign wanted_fits  = mshr_free_more_than[wanted_count[1:0] - 2'd1] || (wanted_count == 3'd0);
+  assign fetch_fits   = s2_whole_q ? mshr_free_more_than[3] : mshr_free_more_than[0];
 
-  assign allocate_sectors = (s2_whole_q && !no_install && wanted_fits) ? wanted : sector_onehot;
+  assign allocate_sectors = (s2_whole_q && !no_install) ? wanted : sector_onehot;
   assign allocate_way     = tag_line_hit ? tag_hit_way : tag_victim_way;
 
   // Side effects
@@ -655,23 +690,25 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      s3_valid_q         <= 1'b0;
-      s3_fill_done_q     <= 1'b0;
-      s3_tag_write_q     <= 1'b0;
-      s3_data_read_q     <= 1'b0;
-      s3_data_write_q    <= 1'b0;
-      s3_partial_write_q <= 1'b0;
-      s3_miss_push_q     <= 1'b0;
-      s3_respond_q       <= 1'b0;
+      s3_valid_q          <= 1'b0;
+      s3_fill_done_q      <= 1'b0;
+      s3_tag_write_q      <= 1'b0;
+      s3_tag_drop_q       <= 1'b0;
+      s3_data_read_q      <= 1'b0;
+      s3_data_write_q     <= 1'b0;
+      s3_partial_write_q  <= 1'b0;
+      s3_miss_push_q      <= 1'b0;
+      s3_respond_q        <= 1'b0;
     end else begin
-      s3_valid_q         <= s2_valid_q && !replay;
-      s3_fill_done_q     <= s2_valid_q && s2_fill_q;
-      s3_tag_write_q     <= fill_install || (allocate && install_new);
-      s3_data_read_q     <= load_hit || (store_hit && s2_partial_q);
-      s3_data_write_q    <= fill_install || (store_hit && !s2_partial_q);
-      s3_partial_write_q <= store_hit && s2_partial_q;
-      s3_miss_push_q     <= allocate || s2_store;
-      s3_respond_q       <= load_hit || s2_store || s2_errored;
+      s3_valid_q          <= s2_valid_q && !replay;
+      s3_fill_done_q      <= s2_valid_q && s2_fill_q;
+      s3_tag_write_q      <= fill_install || (allocate && install_new);
+      s3_tag_drop_q       <= fill_install && s1_follows;
+      s3_data_read_q      <= load_hit || (store_hit && s2_partial_q);
+      s3_data_write_q     <= fill_install || (store_hit && !s2_partial_q);
+      s3_partial_write_q  <= store_hit && s2_partial_q;
+      s3_miss_push_q      <= allocate || s2_store;
+      s3_respond_q        <= load_hit || s2_store || s2_errored;
     end
   end
 
diff -ruN a/rtl/bank/whelk_bank_mshr.sv b/rtl/bank/whelk_bank_mshr.sv
--- a/rtl/bank/whelk_bank_mshr.sv
+++ b/rtl/bank/whelk_bank_mshr.sv
@@ -18,7 +18,7 @@
   output logic                        merge_full,
   output logic [SECTORS-1:0]          pending_sectors,
   output logic [WAYS-1:0]             pending_ways,
-  output logic [5:0]                  free_more_than,
+  output logic [3:0]                  free_more_than,
   output logic [SLOT_W-1:0]           free_slot,
   output logic                        empty,
 
@@ -38,6 +38,7 @@
   input  logic [SECTOR_W-1:0]         match_sector,
   output logic                        match_found,
   output logic [4:0]                  match_index,
+  output logic [1:0]                  match_way,
   output logic [SET_W-1:0]            match_set,
 
   // Fill in the tag stage
@@ -46,7 +47,11 @@
   output logic [1:0]                  release_way,
   output logic                        release_no_install,
   output logic [TARGETS*(ID_W+1)-1:0] release_targets,
-  output logic [2:0]                  release_count
+  output logic [2:0]                  release_count,
+
+  // Fill in the input stage behind it
+  input  logic [4:0]                  follow_index,
+  output logic                        follow_no_install
 );
 
   localparam int TARGET_W = ID_W + 1;
@@ -70,7 +75,7 @@
   logic [ENTRIES-1:0]  closing;
   logic [ENTRIES-1:0]  fill_match;
   logic [ENTRIES-1:0]  release_select;
-  logic [ENTRIES-1:0]  free_pick [6];
+  logic [ENTRIES-1:0]  free_pick [4];
   logic [ENTRIES-1:0]  allocated;
   logic [ENTRIES-1:0]  fresh;
   logic [ENTRIES-1:0]  first;
@@ -114,13 +119,12 @@
   assign empty       = !(|valid_q);
 
   // Free entries
-  // free_pick[k] is the k-th lowest free entry, one-hot. Ranks 4 and 5 only
-  // count, for the issue check of a whole-line load.
+  // free_pick[k] is the k-th lowest free entry, one-hot.
   always_comb begin
     logic [ENTRIES-1:0] remaining;
     logic               seen;
     remaining = ~valid_q;
-    for (int rank = 0; rank < 6; rank++) begin
+    for (int rank = 0; rank < 4; rank++) begin
       seen = 1'b0;
       for (int entry = 0; entry < ENTRIES; entry++) begin
         free_pick[rank][entry] = remaining[entry] && !seen;
@@ -206,11 +210,13 @@
   // Fill search
   always_comb begin
     match_index = '0;
+    match_way   = '0;
     match_set   = '0;
     for (int entry = 0; entry < ENTRIES; entry++) begin
       fill_match[entry] = valid_q[entry] && (slot_q[entry] == match_slot) && (sector_q[entry] == match_sector);
       if (fill_match[entry]) begin
         match_index = match_index | 5'(entry);
+        match_way   = match_way | way_q[entry];
         match_set   = match_set | line_q[entry][SET_W-1:0];
       end
     end
@@ -218,6 +224,16 @@
 
   assign match_found = |fill_match;
 
+  // Fill behind the tag stage
+  always_comb begin
+    follow_no_install = 1'b0;
+    for (int entry = 0; entry < ENTRIES; entry++) begin
+      if (follow_index == 5'(entry)) begin
+        follow_no_install = follow_no_install | no_install_q[entry];
+      end
+    end
+  end
+
   // Fill read
   always_comb begin
     release_way        = '0;
diff -ruN a/rtl/bank/whelk_bank_tag.sv b/rtl/bank/whelk_bank_tag.sv
--- a/rtl/bank/whelk_bank_tag.sv
+++ b/rtl/bank/whelk_bank_tag.sv
@@ -27,6 +27,7 @@
 
   // Write from the data stage
   input  logic                             write_enable,
+  input  logic                             write_drop,
   input  logic [1:0]                       write_way,
   input  logic [SET_W-1:0]                 write_set,
   input  logic [TAG_WORD_W-1:TW_PC_LSB]    write_word,
@@ -63,6 +64,7 @@
   logic [TAG_WORD_W-1:0]         read_word [WAYS];
   logic [TAG_WORD_W-1:TW_PC_LSB] word      [WAYS];
   logic [WAYS-1:0]               macro_ce;
+  logic                          macro_write;
   logic [WAYS-1:0]               macro_we;
   logic [SET_W-1:0]              macro_addr;
   logic [TAG_WORD_W-1:0]         macro_wd;
@@ -87,15 +89,18 @@
 
   // Macro control
   // The input stage does not read in a cycle in which the data stage writes,
-  // so one address serves all four macros.
+  // so one address serves all four macros. A dropped write leaves the word to
+  // the fill behind, and the macros are free for a read.
+  assign macro_write = write_enable && !write_drop;
+
   always_comb begin
     for (int way = 0; way < WAYS; way++) begin
-      macro_we[way] = clear_active || (write_enable && (write_way == 2'(way)));
+      macro_we[way] = clear_active || (macro_write && (write_way == 2'(way)));
       macro_ce[way] = macro_we[way] || read_enable;
     end
   end
 
-  assign macro_addr = clear_active ? clear_index : (write_enable ? write_set : read_set);
+  assign macro_addr = clear_active ? clear_index : (macro_write ? write_set : read_set);
   assign macro_wd   = clear_active ? '0 : {write_word, 8'd0};
 
   for (genvar way = 0; way < WAYS; way++) begin : g_way
@@ -121,7 +126,8 @@
   // Write forwarding
   // A word written by the data stage in this cycle was not yet in the macro
   // when the request now in the tag stage read it. The set match comes from a
-  // register so that the select is ready before the macro output.
+  // register so that the select is ready before the macro output. A word
+  // whose write was dropped is forwarded all the same.
   always_comb begin
     for (int way = 0; way < WAYS; way++) begin
       if (write_enable && (write_way == 2'(way)) && write_set_match) begin
