diff -ruN a/rtl/top/whelk_l1d.sv b/rtl/top/whelk_l1d.sv
--- a/rtl/top/whelk_l1d.sv
+++ b/rtl/top/whelk_l1d.sv
@@ -208,7 +208,10 @@
   logic                            miss_stall;
   logic                            miss_head_idle;
 
-  // Claims run west, and the west end's claims have no reader
+  logic [BANKS:0]                  seg_ready;
+
+  // Claims run east, and the east end's claims and the west end's ready
+  // have no reader
   /* verilator lint_off UNUSEDSIGNAL */
   logic [BANKS:0][BANKS-1:0]       stop_claim;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -502,7 +505,8 @@
   assign seg_data[0]    = '0;
   assign seg_be[0]      = '0;
   assign seg_tag[0]     = '0;
-  assign stop_claim[BANKS] = '0;
+  assign stop_claim[0]  = '0;
+  assign seg_ready[BANKS] = 1'b1;
 
   for (genvar stop = 0; stop < BANKS; stop++) begin : g_stop
     localparam int BANK = STOP_BANK[stop];
@@ -520,6 +524,7 @@
       .in_data      (seg_data[stop]),
       .in_be        (seg_be[stop]),
       .in_tag       (seg_tag[stop]),
+      .in_ready     (seg_ready[stop]),
       .out_valid    (seg_valid[stop+1]),
       .out_write    (seg_write[stop+1]),
       .out_addr     (seg_addr[stop+1]),
@@ -527,9 +532,10 @@
       .out_data     (seg_data[stop+1]),
       .out_be       (seg_be[stop+1]),
       .out_tag      (seg_tag[stop+1]),
+      .out_ready    (seg_ready[stop+1]),
       .stall        (miss_stall),
-      .claim_east   (stop_claim[stop+1]),
-      .claim_out    (stop_claim[stop]),
+      .claim_west   (stop_claim[stop]),
+      .claim_out    (stop_claim[stop+1]),
       .miss_valid   (bank_miss_valid[BANK]),
       .miss_write   (bank_miss_write[BANK]),
       .miss_line    (bank_miss_line[BANK]),
diff -ruN a/rtl/top/whelk_miss_stop.sv b/rtl/top/whelk_miss_stop.sv
--- a/rtl/top/whelk_miss_stop.sv
+++ b/rtl/top/whelk_miss_stop.sv
@@ -10,7 +10,8 @@
   input  logic                  clk,
   input  logic                  rst_n,
 
-  // Bus from the west
+  // Bus from the west. in_ready comes from a register: this stop takes the
+  // west's message in any cycle without a stall in which it is high.
   input  logic                  in_valid,
   input  logic                  in_write,
   input  logic [L2_ADDR_W-1:0]  in_addr,
@@ -18,8 +19,9 @@
   input  logic [DATA_W-1:0]     in_data,
   input  logic [BE_W-1:0]       in_be,
   input  logic [L2_TAG_W-1:0]   in_tag,
+  output logic                  in_ready,
 
-  // Bus to the east
+  // Bus to the east, held while out_ready is low
   output logic                  out_valid,
   output logic                  out_write,
   output logic [L2_ADDR_W-1:0]  out_addr,
@@ -27,10 +29,11 @@
   output logic [DATA_W-1:0]     out_data,
   output logic [BE_W-1:0]       out_be,
   output logic [L2_TAG_W-1:0]   out_tag,
+  input  logic                  out_ready,
 
   // Flow control and fairness: one claim bit for each stop, by position
   input  logic                  stall,
-  input  logic [BANKS-1:0]      claim_east,
+  input  logic [BANKS-1:0]      claim_west,
   output logic [BANKS-1:0]      claim_out,
 
   // Bank
@@ -50,10 +53,10 @@
   localparam int                COUNT_W    = $clog2(BANKS);
 
   // A stop keeps its claim for CLAIM_HOLD cycles after its bank last
-  // presented a message. That is longer than the 15 cycles in which a claim
-  // from the east end reaches the west end and the first slot left for it
-  // comes back, so a bank whose messages come with shorter gaps keeps its
-  // share instead of waiting that round trip for each message.
+  // presented a message, so that a bank whose messages come with gaps keeps
+  // its weight at the stops east of it. A claim only weights the choice
+  // between two messages that are both there, so a claim kept too long or
+  // seen late moves shares for a while and never leaves a slot empty.
   localparam int                CLAIM_HOLD = 16;
   localparam int                HOLD_W     = $clog2(CLAIM_HOLD);
 
@@ -63,12 +66,23 @@
   logic [BANKS-1:0]   claim_q;
   logic [COUNT_W-1:0] claimants;
   logic [COUNT_W-1:0] claimants_q;
-  logic [COUNT_W-1:0] yield_count;
+  logic [COUNT_W-1:0] pass_count;
 
-  logic               empty_slot;
-  logic               take;
+  // Passing message held while the bus to the east is taken
+  logic               skid_valid;
+  logic               skid_write;
+  logic [L2_ADDR_W-1:0] skid_addr;
+  logic [SECTORS-1:0] skid_sectors;
+  logic [DATA_W-1:0]  skid_data;
+  logic [BE_W-1:0]    skid_be;
+  logic [L2_TAG_W-1:0] skid_tag;
+
+  logic               move;
+  logic               take_in;
+  logic               pass_valid;
+  logic               own_turn;
   logic               insert;
-  logic               yield;
+  logic               forward;
 
   // Local copy of the spine stall, so the wire from the centre ends at one flop
   always_ff @(posedge clk) begin
@@ -84,8 +98,8 @@
   // Claims
   // ===========================================================================
 
-  // Each stop's claim moves west one stop a cycle, so a stop knows which
-  // stops east of it hold messages or held one lately
+  // Each stop's claim moves east one stop a cycle, so a stop knows which
+  // stops west of it hold messages or held one lately
   assign claim = miss_valid | (hold_count != '0);
 
   always_ff @(posedge clk) begin
@@ -100,24 +114,27 @@
       else if (hold_count != '0) begin
         hold_count <= hold_count - 1'b1;
       end
-      claim_q       <= claim_east;
+      claim_q       <= claim_west;
       claim_q[STOP] <= claim;
     end
   end
 
   assign claim_out = claim_q;
 
-  // Stops east of this one that claim a share
+  // Stops west of this one that claim a share, at least one
   always_comb begin
     claimants = '0;
-    for (int east = STOP + 1; east < BANKS; east++) begin
-      claimants = claimants + COUNT_W'(claim_east[east]);
+    for (int west = 0; west < STOP; west++) begin
+      claimants = claimants + COUNT_W'(claim_west[west]);
+    end
+    if (claimants == '0) begin
+      claimants = COUNT_W'(1);
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      claimants_q <= '0;
+      claimants_q <= COUNT_W'(1);
     end
     else begin
       claimants_q <= claimants;
@@ -125,31 +142,77 @@
   end
 
   // ===========================================================================
-  // Slot use
+  // Choice between the bank's message and the passing one
   // ===========================================================================
 
-  // After each message that it inserts, a stop lets one empty slot pass for
-  // each stop east of it that claims before it takes another. A stop that
-  // always has a message then takes one of every n + 1 empty slots that reach
-  // it with n stops east of it claiming, so the stops that claim share the
-  // bus equally, and the east end takes every empty slot. Slots that pass
-  // while the stop has no message count too, so a stop whose messages come
-  // with gaps loses no cycle to the claims.
-  assign empty_slot = ~stall_q & ~in_valid;
-  assign take       = (yield_count >= claimants_q);
-  assign miss_ready = empty_slot & take;
+  // The bus to the east moves in any cycle without a stall in which its
+  // register is empty or the next stop takes it. The passing message is the
+  // held one, else the west's. When both are there, a stop takes its bank's
+  // message only after as many passing messages since its last as there are
+  // stops west of it claiming, at least one. A stop with n stops west of it
+  // claiming, each of which always has a message, then takes one of every
+  // n + 1 cycles in which it moves, and the stops that claim share the port
+  // equally. When only one is there, it goes, so the bus moves a message in
+  // every cycle in which a stop has one and the head takes it.
+  assign move       = ~stall_q & (~out_valid | out_ready);
+  assign take_in    = ~stall_q & in_valid & ~skid_valid;
+  assign pass_valid = skid_valid | in_valid;
+  assign own_turn   = ~pass_valid | (pass_count >= claimants_q);
+  assign miss_ready = move & own_turn;
   assign insert     = miss_valid & miss_ready;
-  assign yield      = empty_slot & ~insert & (yield_count != '1);
+  assign forward    = move & pass_valid & ~insert;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      yield_count <= '1;
+      pass_count <= '1;
     end
     else if (insert) begin
-      yield_count <= '0;
+      pass_count <= '0;
+    end
+    else if (forward && pass_count != '1) begin
+      pass_count <= pass_count + 1'b1;
+    end
+  end
+
+  // The held message goes before the west's next one, so the messages of
+  // each bank stay in order. The west's message is taken while nothing is
+  // held, and is held when it does not go east in the same cycle.
+  assign in_ready = ~skid_valid;
+
+  if (STOP == 0) begin : g_west_end
+    // Nothing reaches the west end from the west, so it holds nothing
+    assign skid_valid   = 1'b0;
+    assign skid_write   = 1'b0;
+    assign skid_addr    = '0;
+    assign skid_sectors = '0;
+    assign skid_data    = '0;
+    assign skid_be      = '0;
+    assign skid_tag     = '0;
+  end
+  else begin : g_hold
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        skid_valid <= 1'b0;
+      end
+      else if (!stall_q) begin
+        if (skid_valid) begin
+          skid_valid <= ~forward;
+        end
+        else begin
+          skid_valid <= take_in & ~forward;
+        end
+      end
     end
-    else if (yield) begin
-      yield_count <= yield_count + 1'b1;
+
+    always_ff @(posedge clk) begin
+      if (take_in && !forward) begin
+        skid_write   <= in_write;
+        skid_addr    <= in_addr;
+        skid_sectors <= in_sectors;
+        skid_data    <= in_data;
+        skid_be      <= in_be;
+        skid_tag     <= in_tag;
+      end
     end
   end
 
@@ -161,13 +224,13 @@
     if (!rst_n) begin
       out_valid <= 1'b0;
     end
-    else if (!stall_q) begin
-      out_valid <= in_valid | insert;
+    else if (move) begin
+      out_valid <= insert | forward;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (!stall_q) begin
+    if (move) begin
       if (insert) begin
         out_write   <= miss_write;
         out_addr    <= {miss_line, BANK_ID};
@@ -176,6 +239,14 @@
         out_be      <= miss_be;
         out_tag     <= miss_write ? '0 : {BANK_ID, miss_slot};
       end
+      else if (skid_valid) begin
+        out_write   <= skid_write;
+        out_addr    <= skid_addr;
+        out_sectors <= skid_sectors;
+        out_data    <= skid_data;
+        out_be      <= skid_be;
+        out_tag     <= skid_tag;
+      end
       else if (in_valid) begin
         out_write   <= in_write;
         out_addr    <= in_addr;
@@ -187,6 +258,6 @@
     end
   end
 
-  assign idle = ~out_valid;
+  assign idle = ~out_valid & ~skid_valid;
 
 endmodule
