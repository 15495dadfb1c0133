diff -ruN a/rtl/bank/whelk_bank.sv b/rtl/bank/whelk_bank.sv
--- a/rtl/bank/whelk_bank.sv
+++ b/rtl/bank/whelk_bank.sv
@@ -4,7 +4,7 @@
 module whelk_bank
   import whelk_pkg::*;
 #(
-  parameter int MSHR_ENTRIES = 12
+  parameter int MSHR_ENTRIES = BANK_MSHRS
 ) (
   input  logic                clk,
   input  logic                rst_n,
@@ -132,6 +132,7 @@
   logic                          rsp_slot_free;
   logic                          miss_slot_free;
   logic                          evict_credit_free;
+  logic                          evict_held;
   logic                          response_queue_empty;
   logic                          miss_queue_empty;
 
@@ -315,7 +316,8 @@
   // ---------------------------------------------------------------------------
 
   assign drained = !s1_valid_q && !s2_valid_q && !s3_valid_q && !s4_respond_q && !s4_partial_write_q && mshr_empty;
-  assign quiet   = drained && input_queue_empty && fill_queue_empty && response_queue_empty && miss_queue_empty && !evict_valid;
+  assign quiet   = drained && input_queue_empty && fill_queue_empty && response_queue_empty && miss_queue_empty
+                   && !evict_held && !evict_valid;
 
   whelk_bank_mode u_mode (
     .clk          (clk),
@@ -864,7 +866,8 @@
     .evict_valid    (evict_valid),
     .evict_pc       (evict_pc),
     .evict_mask     (evict_mask),
-    .evict_credit   (evict_credit)
+    .evict_credit   (evict_credit),
+    .held           (evict_held)
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/bank/whelk_bank_evict.sv b/rtl/bank/whelk_bank_evict.sv
--- a/rtl/bank/whelk_bank_evict.sv
+++ b/rtl/bank/whelk_bank_evict.sv
@@ -22,7 +22,9 @@
   output logic               evict_valid,
   output logic [PC_W-1:0]    evict_pc,
   output logic [SECTORS-1:0] evict_mask,
-  input  logic               evict_credit
+  input  logic               evict_credit,
+
+  output logic               held
 );
 
   // One record slot in the bank beside the top's queue. Without it a load
@@ -70,6 +72,8 @@
     end
   end
 
+  assign held = held_q;
+
   always_ff @(posedge clk) begin
     if (record && (held_q || !send)) begin
       held_pc_q   <= record_pc;
diff -ruN a/rtl/pkg/whelk_pkg.sv b/rtl/pkg/whelk_pkg.sv
--- a/rtl/pkg/whelk_pkg.sv
+++ b/rtl/pkg/whelk_pkg.sv
@@ -26,6 +26,7 @@
   localparam int SECTORS       = 4;
   localparam int TARGETS       = 4;
   localparam int SLOT_W        = 5;
+  localparam int BANK_MSHRS    = 12;
   localparam int L2_TAG_W      = BANK_W + SLOT_W;
 
   // Queue depths
diff -ruN a/rtl/top/whelk_bist_ctrl.sv b/rtl/top/whelk_bist_ctrl.sv
--- a/rtl/top/whelk_bist_ctrl.sv
+++ b/rtl/top/whelk_bist_ctrl.sv
@@ -4,19 +4,20 @@
 module whelk_bist_ctrl
   import whelk_pkg::*;
 (
-  input  logic       clk,
-  input  logic       rst_n,
-  input  logic       run,
-  input  logic       system_idle,
-  output logic       block_requests,
-  output logic       bist_active,
-  output logic [1:0] bist_op,
-  output logic [7:0] bist_addr,
-  output logic       bist_data,
-  output logic       bist_clear,
-  output logic       bank_clear,
-  output logic       done,
-  output logic       running
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             run,
+  input  logic             system_idle,
+  input  logic [BANKS-1:0] bank_clearing,
+  output logic             block_requests,
+  output logic             bist_active,
+  output logic [1:0]       bist_op,
+  output logic [7:0]       bist_addr,
+  output logic             bist_data,
+  output logic             bist_clear,
+  output logic             bank_clear,
+  output logic             done,
+  output logic             running
 );
 
   localparam logic [4:0] IDLE_CYCLES     = 5'd16;
@@ -31,26 +32,30 @@
     BIST_HANDOVER,
     BIST_MARCH,
     BIST_FLUSH,
-    BIST_RECOVER
+    BIST_RECOVER,
+    BIST_CLEAR
   } bist_state_t;
 
-  bist_state_t state;
-  logic        run_sync;
-  logic        run_taken;
-  logic        completed;
-  logic [4:0]  idle_count;
-  logic [3:0]  wait_count;
-  logic [2:0]  element;
-  logic [7:0]  count;
-  logic        step;
-
-  logic        start;
-  logic        abort;
-  logic        single_op;
-  logic        last_op;
-  logic        descending;
-  logic        march_write;
-  logic        march_data;
+  bist_state_t      state;
+  logic             run_sync;
+  logic             run_taken;
+  logic             completed;
+  logic [4:0]       idle_count;
+  logic [3:0]       wait_count;
+  logic [2:0]       element;
+  logic [7:0]       count;
+  logic             step;
+  logic [BANKS-1:0] clearing_q;
+  logic [BANKS-1:0] clear_pending;
+  logic             cleared;
+
+  logic             start;
+  logic             abort;
+  logic             single_op;
+  logic             last_op;
+  logic             descending;
+  logic             march_write;
+  logic             march_data;
 
   // The run bit comes from the TAP on tck
   whelk_sync u_run_sync (
@@ -76,10 +81,25 @@
   // Control
   // ===========================================================================
 
+  // A fall of the run bit is an abort in every state up to done
   assign start = (state == BIST_IDLE) && run_sync && !run_taken;
-  assign abort = !run_sync
-              && ((state == BIST_DRAIN) || (state == BIST_HANDOVER)
-               || (state == BIST_MARCH) || (state == BIST_FLUSH));
+  assign abort = !run_sync && (state != BIST_IDLE);
+
+  // Bank clears
+  // clear_pending repeats the core control's count of the banks' clears.
+  // cleared and done match the core's two registers before ls*_req_ready,
+  // so done rises at the same clk edge as ls*_req_ready.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clearing_q    <= '0;
+      clear_pending <= '0;
+      cleared       <= 1'b1;
+    end else begin
+      clearing_q    <= bank_clearing;
+      clear_pending <= bist_active ? '1 : (clear_pending & ~(clearing_q & ~bank_clearing));
+      cleared       <= (clear_pending == '0);
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -98,6 +118,10 @@
       end
 
       if (abort) begin
+        completed <= 1'b0;
+      end
+
+      if (abort && (state != BIST_RECOVER) && (state != BIST_CLEAR)) begin
         state      <= BIST_RECOVER;
         wait_count <= 4'd0;
       end else begin
@@ -164,13 +188,19 @@
 
           BIST_RECOVER: begin
             if (wait_count == RECOVER_CYCLES - 4'd1) begin
-              state <= BIST_IDLE;
-              done  <= completed;
+              state <= BIST_CLEAR;
             end else begin
               wait_count <= wait_count + 4'd1;
             end
           end
 
+          BIST_CLEAR: begin
+            if (cleared) begin
+              state <= BIST_IDLE;
+              done  <= completed && !abort;
+            end
+          end
+
           default: begin
             state <= BIST_IDLE;
           end
@@ -194,8 +224,8 @@
       bist_addr      <= 8'd0;
       bist_data      <= 1'b0;
     end else begin
-      block_requests <= (state != BIST_IDLE);
-      running        <= (state != BIST_IDLE) && (state != BIST_RECOVER);
+      block_requests <= (state != BIST_IDLE) && (state != BIST_CLEAR);
+      running        <= (state != BIST_IDLE) && (state != BIST_RECOVER) && (state != BIST_CLEAR);
       bist_active    <= !abort
                      && ((state == BIST_HANDOVER) || (state == BIST_MARCH) || (state == BIST_FLUSH));
       bist_clear     <= !abort && (state == BIST_HANDOVER) && (wait_count == 4'd0);
diff -ruN a/rtl/top/whelk_fill_router.sv b/rtl/top/whelk_fill_router.sv
--- a/rtl/top/whelk_fill_router.sv
+++ b/rtl/top/whelk_fill_router.sv
@@ -15,6 +15,11 @@
   input  logic [DATA_W-1:0]         l2_data,
   output logic                      l2_credit,
 
+  // Reads leaving on the L2 miss port
+  input  logic                      read_valid,
+  input  logic [L2_TAG_W-1:0]       read_tag,
+  input  logic [SECTORS-1:0]        read_mask,
+
   // Fill bus
   output logic [BANKS-1:0]          fill_valid,
   output logic [SLOT_W-1:0]         fill_slot,
@@ -38,6 +43,7 @@
   logic [DEPTH-1:0]                   select;
   logic [DEPTH-1:0]                   allocate;
   logic [DEPTH-1:0]                   valid_next;
+  logic [DEPTH-1:0]                   held_next;
   logic [DEPTH-1:0]                   free_lower;
   logic [DEPTH-1:0]                   free_slot;
   logic                               push;
@@ -49,6 +55,23 @@
   logic [PENDING_W-1:0]               pending;
   logic                               credit_out;
 
+  // Outstanding reads by bank, slot and sector, for the slots that the
+  // hardened banks' MSHRs use. A fill to any other slot is a stray.
+  logic [BANKS-1:0][BANK_MSHRS-1:0][SECTORS-1:0] outstanding;
+  logic                               known_slot;
+  logic                               left_q;
+  logic [L2_TAG_W-1:0]                left_tag_q;
+  logic [SECTORS-1:0]                 left_mask_q;
+  logic                               arrival_q;
+  logic [DEPTH-1:0]                   arrived_q;
+  logic [L2_TAG_W-1:0]                arrived_tag_q;
+  logic [SECTOR_W-1:0]                arrived_sector_q;
+  logic                               stray;
+  logic                               squash;
+  logic [DEPTH-1:0]                   drop;
+  logic                               dropped_q;
+  logic [BANKS-1:0]                   refund_q;
+
   // Router stage of the fill bus, before the spine centre stage
   logic [BANKS-1:0]                   send_valid;
   logic [SLOT_W-1:0]                  send_slot;
@@ -61,12 +84,16 @@
   // The lowest free entry is chosen a cycle ahead, so an arriving fill meets a
   // registered one-hot write select. The L2 sends only with a credit, so that entry is free.
   assign allocate   = free_slot & {DEPTH{push}};
-  assign valid_next = (valid | allocate) & ~select;
+  assign held_next  = (valid | allocate) & ~select;
+  assign valid_next = held_next & ~drop;
 
+  // A dropped stray counts as held for one more cycle, which keeps the table
+  // lookup off the free entry pick. Its fill credit is returned later still,
+  // so no fill can need the entry before the pick sees it free.
   always_comb begin
     free_lower = '0;
     for (int index = 1; index < DEPTH; index++) begin
-      free_lower[index] = free_lower[index-1] | ~valid_next[index-1];
+      free_lower[index] = free_lower[index-1] | ~held_next[index-1];
     end
   end
 
@@ -75,7 +102,75 @@
       free_slot <= DEPTH'(1);
     end
     else begin
-      free_slot <= ~valid_next & ~free_lower;
+      free_slot <= ~held_next & ~free_lower;
+    end
+  end
+
+  // Outstanding reads
+  // A read is entered a cycle after it leaves and a fill is looked up a cycle
+  // after it arrives, both from registers, so a read that leaves in the
+  // fill's own arrival cycle is not yet outstanding for it. The lookup also
+  // takes the fill, so a second fill of the sector finds no read.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      left_q    <= 1'b0;
+      arrival_q <= 1'b0;
+      arrived_q <= '0;
+    end
+    else begin
+      left_q    <= read_valid;
+      arrival_q <= push;
+      arrived_q <= allocate;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    left_tag_q       <= read_tag;
+    left_mask_q      <= read_mask;
+    arrived_tag_q    <= l2_tag;
+    arrived_sector_q <= l2_sector;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      outstanding <= '0;
+    end
+    else begin
+      for (int bank = 0; bank < BANKS; bank++) begin
+        for (int slot = 0; slot < BANK_MSHRS; slot++) begin
+          for (int sector = 0; sector < SECTORS; sector++) begin
+            if (left_q && (left_tag_q == {BANK_W'(bank), SLOT_W'(slot)}) && left_mask_q[sector]) begin
+              outstanding[bank][slot][sector] <= 1'b1;
+            end
+            else if (arrival_q && (arrived_tag_q == {BANK_W'(bank), SLOT_W'(slot)})
+                     && (arrived_sector_q == SECTOR_W'(sector))) begin
+              outstanding[bank][slot][sector] <= 1'b0;
+            end
+          end
+        end
+      end
+    end
+  end
+
+  // Stray fills
+  // A new entry can be chosen in the cycle of its lookup. A stray chosen then
+  // is popped without a send, and one not chosen is dropped. The bank credit
+  // of a popped stray and the fill credit of a dropped one are counted a
+  // cycle later, so that the lookup ends at registers and not in the counters.
+  assign known_slot = (arrived_tag_q[SLOT_W-1:0] < SLOT_W'(BANK_MSHRS));
+  assign stray      = arrival_q
+                    & ~(known_slot & outstanding[arrived_tag_q[L2_TAG_W-1 -: BANK_W]][arrived_tag_q[SLOT_W-1:0]][arrived_sector_q]);
+  assign squash = stray & |(select & arrived_q);
+  assign drop   = arrived_q & ~select & {DEPTH{stray}};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      dropped_q <= 1'b0;
+      refund_q  <= '0;
+    end
+    else begin
+      dropped_q <= |drop;
+      refund_q  <= dispatch & {BANKS{squash}};
     end
   end
 
@@ -147,8 +242,9 @@
         send_valid[bank]  <= 1'b0;
       end
       else begin
-        bank_credit[bank] <= bank_credit[bank] + BANK_CREDIT_W'(fill_credit[bank]) - BANK_CREDIT_W'(dispatch[bank]);
-        send_valid[bank]  <= dispatch[bank];
+        bank_credit[bank] <= bank_credit[bank] + BANK_CREDIT_W'(fill_credit[bank]) + BANK_CREDIT_W'(refund_q[bank])
+                             - BANK_CREDIT_W'(dispatch[bank]);
+        send_valid[bank]  <= dispatch[bank] & ~squash;
       end
     end
   end
@@ -187,7 +283,7 @@
       l2_credit <= 1'b0;
     end
     else begin
-      pending   <= pending + PENDING_W'(pop) - PENDING_W'(credit_out);
+      pending   <= pending + PENDING_W'(pop) + PENDING_W'(dropped_q) - PENDING_W'(credit_out);
       l2_credit <= credit_out;
     end
   end
diff -ruN a/rtl/top/whelk_l1d.sv b/rtl/top/whelk_l1d.sv
--- a/rtl/top/whelk_l1d.sv
+++ b/rtl/top/whelk_l1d.sv
@@ -204,14 +204,14 @@
   logic [BANKS:0][DATA_W-1:0]      seg_data;
   logic [BANKS:0][BE_W-1:0]        seg_be;
   logic [BANKS:0][L2_TAG_W-1:0]    seg_tag;
-  logic [BANKS-1:0]                stop_token;
   logic [BANKS-1:0]                stop_idle;
   logic                            miss_stall;
   logic                            miss_head_idle;
 
-  // Wait flags run west, and the first stop's flag has no reader
+  // Hole requests run west and reserved holes east, and the end bits have no reader
   /* verilator lint_off UNUSEDSIGNAL */
   logic [BANKS:0]                  stop_wait;
+  logic [BANKS:0]                  seg_reserved;
   /* verilator lint_on UNUSEDSIGNAL */
 
   // Fills
@@ -352,6 +352,7 @@
     .rst_n          (core_rst_n),
     .run            (tap_bist_run),
     .system_idle    (system_idle),
+    .bank_clearing  (bank_clearing),
     .block_requests (bist_block),
     .bist_active    (bist_active),
     .bist_op        (bist_op),
@@ -503,17 +504,18 @@
   assign seg_be[0]      = '0;
   assign seg_tag[0]     = '0;
   assign stop_wait[BANKS] = 1'b0;
+  assign seg_reserved[0]  = 1'b0;
 
   for (genvar stop = 0; stop < BANKS; stop++) begin : g_stop
     localparam int BANK = STOP_BANK[stop];
 
     whelk_miss_stop #(
-      .BANK        (BANK),
-      .FIRST_TOKEN (stop == 0)
+      .BANK (BANK)
     ) u_stop (
       .clk          (clk),
       .rst_n        (core_rst_n),
       .in_valid     (seg_valid[stop]),
+      .in_reserved  (seg_reserved[stop]),
       .in_write     (seg_write[stop]),
       .in_addr      (seg_addr[stop]),
       .in_sectors   (seg_sectors[stop]),
@@ -521,6 +523,7 @@
       .in_be        (seg_be[stop]),
       .in_tag       (seg_tag[stop]),
       .out_valid    (seg_valid[stop+1]),
+      .out_reserved (seg_reserved[stop+1]),
       .out_write    (seg_write[stop+1]),
       .out_addr     (seg_addr[stop+1]),
       .out_sectors  (seg_sectors[stop+1]),
@@ -528,8 +531,6 @@
       .out_be       (seg_be[stop+1]),
       .out_tag      (seg_tag[stop+1]),
       .stall        (miss_stall),
-      .token_in     (stop_token[(stop + BANKS - 1) % BANKS]),
-      .token_out    (stop_token[stop]),
       .wait_east    (stop_wait[stop+1]),
       .wait_out     (stop_wait[stop]),
       .miss_valid   (bank_miss_valid[BANK]),
@@ -580,6 +581,9 @@
     .l2_sector   (l2_fill_sector),
     .l2_data     (l2_fill_data),
     .l2_credit   (l2_fill_credit),
+    .read_valid  (l2_miss_valid & ~l2_miss_write),
+    .read_tag    (l2_miss_tag),
+    .read_mask   (l2_miss_sectors),
     .fill_valid  (bank_fill_valid),
     .fill_slot   (fill_slot),
     .fill_sector (fill_sector),
diff -ruN a/rtl/top/whelk_miss_stop.sv b/rtl/top/whelk_miss_stop.sv
--- a/rtl/top/whelk_miss_stop.sv
+++ b/rtl/top/whelk_miss_stop.sv
@@ -4,14 +4,14 @@
 module whelk_miss_stop
   import whelk_pkg::*;
 #(
-  parameter int BANK        = 0,
-  parameter bit FIRST_TOKEN = 1'b0
+  parameter int BANK = 0
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
 
   // Bus from the west
   input  logic                  in_valid,
+  input  logic                  in_reserved,
   input  logic                  in_write,
   input  logic [L2_ADDR_W-1:0]  in_addr,
   input  logic [SECTORS-1:0]    in_sectors,
@@ -21,6 +21,7 @@
 
   // Bus to the east
   output logic                  out_valid,
+  output logic                  out_reserved,
   output logic                  out_write,
   output logic [L2_ADDR_W-1:0]  out_addr,
   output logic [SECTORS-1:0]    out_sectors,
@@ -30,8 +31,6 @@
 
   // Flow control and fairness
   input  logic                  stall,
-  input  logic                  token_in,
-  output logic                  token_out,
   input  logic                  wait_east,
   output logic                  wait_out,
 
@@ -49,13 +48,31 @@
 );
 
   localparam logic [BANK_W-1:0] BANK_ID = BANK_W'(BANK);
+  localparam int                COUNT_W = $clog2(BANKS);
 
-  logic token_q;
-  logic wait_q;
-  logic wait_west_q;
-  logic stall_q;
-  logic open_slot;
-  logic insert;
+  logic               stall_q;
+  logic               own_pending;
+  logic               own_sent;
+  logic               turn;
+  logic [COUNT_W-1:0] ahead_count;
+  logic [COUNT_W-1:0] owed_count;
+  logic [COUNT_W-1:0] east_count;
+  logic               east_any;
+  logic               wait_west_q;
+
+  logic               arrive;
+  logic               mine;
+  logic               open_slot;
+  logic               east_waiting;
+  logic               insert;
+  logic               reserve;
+  logic               raise;
+  logic               own_now;
+  logic               forward;
+  logic               forward_own;
+  logic               forward_east;
+  logic [COUNT_W-1:0] owed_left;
+  logic [COUNT_W-1:0] east_next;
 
   // Local copy of the spine stall, so the wire from the centre ends at one flop
   always_ff @(posedge clk) begin
@@ -67,42 +84,83 @@
     end
   end
 
-  // A stop inserts into an empty slot unless a stop east of it is waiting
-  assign open_slot  = ~stall_q & ~in_valid & ~wait_east;
-  assign miss_ready = open_slot;
-  assign insert     = miss_valid & open_slot;
-
-  // Round-robin token and registered wait flag. The flag moves one stop west a
-  // cycle, so a west stop may still insert for a few cycles after a stop east of
-  // it starts to wait.
+  // ===========================================================================
+  // Slot use
+  // ===========================================================================
+
+  // An empty slot goes to this stop's own request first, then to the
+  // requests from the east, which leave it empty and reserved. A reserved
+  // slot passes unless it is this stop's turn, and is released to the east
+  // when the turn comes with no message left.
+  assign arrive       = ~stall_q & in_reserved;
+  assign mine         = in_reserved & turn;
+  assign open_slot    = ~stall_q & ~in_valid & (~in_reserved | turn);
+  assign east_waiting = east_any | wait_east;
+  assign miss_ready   = open_slot & (own_pending | mine | ~east_waiting);
+  assign insert       = miss_valid & miss_ready;
+  assign reserve      = open_slot & east_waiting & ~insert;
+
+  // ===========================================================================
+  // Hole requests
+  // ===========================================================================
+
+  // A request moves west only in a cycle whose slot this stop cannot use.
+  // Slots always arrive empty at the west end, so none leaves the bus there.
+  assign raise        = ~stall_q & miss_valid & ~insert & ~own_pending & ~own_sent;
+  assign own_now      = own_pending | raise;
+  assign forward      = ~stall_q & ~open_slot & (own_now | east_waiting);
+  assign forward_own  = forward & own_now;
+  assign forward_east = forward & ~own_now;
+  assign owed_left    = owed_count - COUNT_W'(arrive);
+  assign east_next    = east_count + COUNT_W'(wait_east) - COUNT_W'(reserve) - COUNT_W'(forward_east);
+
+  // Holes return in a different order from their requests, so the k-th hole
+  // to arrive is given to the k-th request sent west. Each stop has at most
+  // one request out, so no count passes BANKS - 1.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      token_q     <= FIRST_TOKEN;
-      wait_q      <= 1'b0;
+      own_pending <= 1'b0;
+      own_sent    <= 1'b0;
+      turn        <= 1'b0;
+      ahead_count <= '0;
+      owed_count  <= '0;
+      east_count  <= '0;
+      east_any    <= 1'b0;
       wait_west_q <= 1'b0;
     end
     else begin
-      token_q     <= token_in;
-      wait_west_q <= wait_q | wait_east;
-      if (insert) begin
-        wait_q <= 1'b0;
+      own_pending <= own_now & ~forward & ~(insert & own_pending);
+      own_sent    <= forward_own | (own_sent & ~(arrive & mine));
+      owed_count  <= owed_left + COUNT_W'(forward);
+      east_count  <= east_next;
+      east_any    <= (east_next != '0);
+      wait_west_q <= forward;
+
+      if (forward_own) begin
+        ahead_count <= owed_left;
+        turn        <= (owed_left == '0);
       end
-      else if (token_q && miss_valid) begin
-        wait_q <= 1'b1;
+      else if (arrive && own_sent) begin
+        ahead_count <= ahead_count - 1'b1;
+        turn        <= (ahead_count == COUNT_W'(1));
       end
     end
   end
 
-  assign token_out = token_q;
-  assign wait_out  = wait_west_q;
+  assign wait_out = wait_west_q;
 
+  // ===========================================================================
   // Bus register
+  // ===========================================================================
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      out_valid <= 1'b0;
+      out_valid    <= 1'b0;
+      out_reserved <= 1'b0;
     end
     else if (!stall_q) begin
-      out_valid <= in_valid | insert;
+      out_valid    <= in_valid | insert;
+      out_reserved <= reserve | (in_reserved & ~mine);
     end
   end
 
@@ -127,6 +185,7 @@
     end
   end
 
-  assign idle = ~out_valid;
+  assign idle = ~out_valid & ~out_reserved & ~own_pending & ~own_sent & ~east_any & ~wait_west_q
+              & (owed_count == '0);
 
 endmodule
