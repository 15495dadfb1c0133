diff -ruN a/rtl/top/whelk_l1d.sv b/rtl/top/whelk_l1d.sv
--- a/rtl/top/whelk_l1d.sv
+++ b/rtl/top/whelk_l1d.sv
@@ -208,10 +208,9 @@
   logic                            miss_stall;
   logic                            miss_head_idle;
 
-  // Hole requests run west and reserved holes east, and the end bits have no reader
+  // Claims run west, and the west end's claims have no reader
   /* verilator lint_off UNUSEDSIGNAL */
-  logic [BANKS:0]                  stop_wait;
-  logic [BANKS:0]                  seg_reserved;
+  logic [BANKS:0][BANKS-1:0]       stop_claim;
   /* verilator lint_on UNUSEDSIGNAL */
 
   // Fills
@@ -503,19 +502,18 @@
   assign seg_data[0]    = '0;
   assign seg_be[0]      = '0;
   assign seg_tag[0]     = '0;
-  assign stop_wait[BANKS] = 1'b0;
-  assign seg_reserved[0]  = 1'b0;
+  assign stop_claim[BANKS] = '0;
 
   for (genvar stop = 0; stop < BANKS; stop++) begin : g_stop
     localparam int BANK = STOP_BANK[stop];
 
     whelk_miss_stop #(
-      .BANK (BANK)
+      .BANK (BANK),
+      .STOP (stop)
     ) u_stop (
       .clk          (clk),
       .rst_n        (core_rst_n),
       .in_valid     (seg_valid[stop]),
-      .in_reserved  (seg_reserved[stop]),
       .in_write     (seg_write[stop]),
       .in_addr      (seg_addr[stop]),
       .in_sectors   (seg_sectors[stop]),
@@ -523,7 +521,6 @@
       .in_be        (seg_be[stop]),
       .in_tag       (seg_tag[stop]),
       .out_valid    (seg_valid[stop+1]),
-      .out_reserved (seg_reserved[stop+1]),
       .out_write    (seg_write[stop+1]),
       .out_addr     (seg_addr[stop+1]),
       .out_sectors  (seg_sectors[stop+1]),
@@ -531,8 +528,8 @@
       .out_be       (seg_be[stop+1]),
       .out_tag      (seg_tag[stop+1]),
       .stall        (miss_stall),
-      .wait_east    (stop_wait[stop+1]),
-      .wait_out     (stop_wait[stop]),
+      .claim_east   (stop_claim[stop+1]),
+      .claim_out    (stop_claim[stop]),
       .miss_valid   (bank_miss_valid[BANK]),
       .miss_write   (bank_miss_write[BANK]),
       .miss_line    (bank_miss_line[BANK]),
diff -ruN a/rtl/top/whelk_miss_stop.sv b/rtl/top/whelk_miss_stop.sv
--- a/rtl/top/whelk_miss_stop.sv
+++ b/rtl/top/whelk_miss_stop.sv
@@ -4,14 +4,14 @@
 module whelk_miss_stop
   import whelk_pkg::*;
 #(
-  parameter int BANK = 0
+  parameter int BANK = 0,
+  parameter int STOP = 0
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
 
   // Bus from the west
   input  logic                  in_valid,
-  input  logic                  in_reserved,
   input  logic                  in_write,
   input  logic [L2_ADDR_W-1:0]  in_addr,
   input  logic [SECTORS-1:0]    in_sectors,
@@ -21,7 +21,6 @@
 
   // Bus to the east
   output logic                  out_valid,
-  output logic                  out_reserved,
   output logic                  out_write,
   output logic [L2_ADDR_W-1:0]  out_addr,
   output logic [SECTORS-1:0]    out_sectors,
@@ -29,10 +28,10 @@
   output logic [BE_W-1:0]       out_be,
   output logic [L2_TAG_W-1:0]   out_tag,
 
-  // Flow control and fairness
+  // Flow control and fairness: one claim bit for each stop, by position
   input  logic                  stall,
-  input  logic                  wait_east,
-  output logic                  wait_out,
+  input  logic [BANKS-1:0]      claim_east,
+  output logic [BANKS-1:0]      claim_out,
 
   // Bank
   input  logic                  miss_valid,
@@ -47,32 +46,29 @@
   output logic                  idle
 );
 
-  localparam logic [BANK_W-1:0] BANK_ID = BANK_W'(BANK);
-  localparam int                COUNT_W = $clog2(BANKS);
+  localparam logic [BANK_W-1:0] BANK_ID    = BANK_W'(BANK);
+  localparam int                COUNT_W    = $clog2(BANKS);
+
+  // A stop keeps its claim for CLAIM_HOLD cycles after its bank last
+  // presented a message. That is longer than the 15 cycles in which a claim
+  // from the east end reaches the west end and the first slot left for it
+  // comes back, so a bank whose messages come with shorter gaps keeps its
+  // share instead of waiting that round trip for each message.
+  localparam int                CLAIM_HOLD = 16;
+  localparam int                HOLD_W     = $clog2(CLAIM_HOLD);
 
   logic               stall_q;
-  logic               own_pending;
-  logic               own_sent;
-  logic               turn;
-  logic [COUNT_W-1:0] ahead_count;
-  logic [COUNT_W-1:0] owed_count;
-  logic [COUNT_W-1:0] east_count;
-  logic               east_any;
-  logic               wait_west_q;
-
-  logic               arrive;
-  logic               mine;
-  logic               open_slot;
-  logic               east_waiting;
+  logic [HOLD_W-1:0]  hold_count;
+  logic               claim;
+  logic [BANKS-1:0]   claim_q;
+  logic [COUNT_W-1:0] claimants;
+  logic [COUNT_W-1:0] claimants_q;
+  logic [COUNT_W-1:0] yield_count;
+
+  logic               empty_slot;
+  logic               take;
   logic               insert;
-  logic               reserve;
-  logic               raise;
-  logic               own_now;
-  logic               forward;
-  logic               forward_own;
-  logic               forward_east;
-  logic [COUNT_W-1:0] owed_left;
-  logic [COUNT_W-1:0] east_next;
+  logic               yield;
 
   // Local copy of the spine stall, so the wire from the centre ends at one flop
   always_ff @(posedge clk) begin
@@ -85,69 +81,77 @@
   end
 
   // ===========================================================================
-  // Slot use
+  // Claims
   // ===========================================================================
 
-  // An empty slot goes to this stop's own request first, then to the
-  // requests from the east, which leave it empty and reserved. A reserved
-  // slot passes unless it is this stop's turn, and is released to the east
-  // when the turn comes with no message left.
-  assign arrive       = ~stall_q & in_reserved;
-  assign mine         = in_reserved & turn;
-  assign open_slot    = ~stall_q & ~in_valid & (~in_reserved | turn);
-  assign east_waiting = east_any | wait_east;
-  assign miss_ready   = open_slot & (own_pending | mine | ~east_waiting);
-  assign insert       = miss_valid & miss_ready;
-  assign reserve      = open_slot & east_waiting & ~insert;
-
-  // ===========================================================================
-  // Hole requests
-  // ===========================================================================
-
-  // A request moves west only in a cycle whose slot this stop cannot use.
-  // Slots always arrive empty at the west end, so none leaves the bus there.
-  assign raise        = ~stall_q & miss_valid & ~insert & ~own_pending & ~own_sent;
-  assign own_now      = own_pending | raise;
-  assign forward      = ~stall_q & ~open_slot & (own_now | east_waiting);
-  assign forward_own  = forward & own_now;
-  assign forward_east = forward & ~own_now;
-  assign owed_left    = owed_count - COUNT_W'(arrive);
-  assign east_next    = east_count + COUNT_W'(wait_east) - COUNT_W'(reserve) - COUNT_W'(forward_east);
-
-  // Holes return in a different order from their requests, so the k-th hole
-  // to arrive is given to the k-th request sent west. Each stop has at most
-  // one request out, so no count passes BANKS - 1.
+  // Each stop's claim moves west one stop a cycle, so a stop knows which
+  // stops east of it hold messages or held one lately
+  assign claim = miss_valid | (hold_count != '0);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      own_pending <= 1'b0;
-      own_sent    <= 1'b0;
-      turn        <= 1'b0;
-      ahead_count <= '0;
-      owed_count  <= '0;
-      east_count  <= '0;
-      east_any    <= 1'b0;
-      wait_west_q <= 1'b0;
+      hold_count <= '0;
+      claim_q    <= '0;
     end
     else begin
-      own_pending <= own_now & ~forward & ~(insert & own_pending);
-      own_sent    <= forward_own | (own_sent & ~(arrive & mine));
-      owed_count  <= owed_left + COUNT_W'(forward);
-      east_count  <= east_next;
-      east_any    <= (east_next != '0);
-      wait_west_q <= forward;
-
-      if (forward_own) begin
-        ahead_count <= owed_left;
-        turn        <= (owed_left == '0);
+      if (miss_valid) begin
+        hold_count <= HOLD_W'(CLAIM_HOLD - 1);
       end
-      else if (arrive && own_sent) begin
-        ahead_count <= ahead_count - 1'b1;
-        turn        <= (ahead_count == COUNT_W'(1));
+      else if (hold_count != '0) begin
+        hold_count <= hold_count - 1'b1;
       end
+      claim_q       <= claim_east;
+      claim_q[STOP] <= claim;
+    end
+  end
+
+  assign claim_out = claim_q;
+
+  // Stops east of this one that claim a share
+  always_comb begin
+    claimants = '0;
+    for (int east = STOP + 1; east < BANKS; east++) begin
+      claimants = claimants + COUNT_W'(claim_east[east]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      claimants_q <= '0;
+    end
+    else begin
+      claimants_q <= claimants;
     end
   end
 
-  assign wait_out = wait_west_q;
+  // ===========================================================================
+  // Slot use
+  // ===========================================================================
+
+  // After each message that it inserts, a stop lets one empty slot pass for
+  // each stop east of it that claims before it takes another. A stop that
+  // always has a message then takes one of every n + 1 empty slots that reach
+  // it with n stops east of it claiming, so the stops that claim share the
+  // bus equally, and the east end takes every empty slot. Slots that pass
+  // while the stop has no message count too, so a stop whose messages come
+  // with gaps loses no cycle to the claims.
+  assign empty_slot = ~stall_q & ~in_valid;
+  assign take       = (yield_count >= claimants_q);
+  assign miss_ready = empty_slot & take;
+  assign insert     = miss_valid & miss_ready;
+  assign yield      = empty_slot & ~insert & (yield_count != '1);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      yield_count <= '1;
+    end
+    else if (insert) begin
+      yield_count <= '0;
+    end
+    else if (yield) begin
+      yield_count <= yield_count + 1'b1;
+    end
+  end
 
   // ===========================================================================
   // Bus register
@@ -155,12 +159,10 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      out_valid    <= 1'b0;
-      out_reserved <= 1'b0;
+      out_valid <= 1'b0;
     end
     else if (!stall_q) begin
-      out_valid    <= in_valid | insert;
-      out_reserved <= reserve | (in_reserved & ~mine);
+      out_valid <= in_valid | insert;
     end
   end
 
@@ -185,7 +187,6 @@
     end
   end
 
-  assign idle = ~out_valid & ~out_reserved & ~own_pending & ~own_sent & ~east_any & ~wait_west_q
-              & (owed_count == '0);
+  assign idle = ~out_valid;
 
 endmodule
