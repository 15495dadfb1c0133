diff -ruN a/tb/whelk_tb.sv b/tb/whelk_tb.sv
--- a/tb/whelk_tb.sv
+++ b/tb/whelk_tb.sv
@@ -58,6 +58,14 @@
   localparam int          STORE_MISSQ    = 5;
   localparam int          STORE_HEAD     = 4;
 
+  // The banks that hold messages share the miss port equally, so two banks
+  // that each store at full rate get half of its cycles. A bank whose
+  // misses need less than an equal share keeps their rate while another
+  // bank stores, as the bench's shared fill queue check asks of two banks.
+  localparam int          SHARE_WINDOW   = 3000;
+  localparam real         SHARE_LOW      = 0.45;
+  localparam real         SHARE_KEEP     = 0.95;
+
   // Ways of leaving test mode
   localparam int          LEAVE_SCAN_SETUP = 0;
   localparam int          LEAVE_TRST       = 1;
@@ -354,6 +362,7 @@
   longint      window_sectors   = 0;
   int          window_reads     = 0;
   longint      window_writes    = 0;
+  longint      window_port [2]  = '{0, 0};
 
   // Stores answered less write messages sent, from a quiet cache
   bit          holding_stores   = 0;
@@ -398,6 +407,8 @@
     if (measuring) begin
       window_cycles++;
       window_sectors += longint'(ls0_rsp_valid === 1'b1) + longint'(ls1_rsp_valid === 1'b1);
+      window_port[0] += longint'(ls0_rsp_valid === 1'b1);
+      window_port[1] += longint'(ls1_rsp_valid === 1'b1);
       if (l2_miss_valid === 1'b1 && l2_miss_write === 1'b0) window_reads++;
       if (l2_miss_valid === 1'b1 && l2_miss_write === 1'b1) window_writes++;
     end
@@ -473,7 +484,7 @@
   initial begin : watchdog
     #1;
     case (test_name)
-      "workload":     watchdog_ns = 60000;
+      "workload":     watchdog_ns = 110000;
       "random":       watchdog_ns = 60000;
       "predictor":    watchdog_ns = 45000;
       "ordering":     watchdog_ns = 100000;
@@ -487,6 +498,7 @@
       "stray_fill":   watchdog_ns = 20000;
       "bist_abort":   watchdog_ns = 600000;
       "store_stream": watchdog_ns = 45000;
+      "miss_share":   watchdog_ns = 60000;
       default:        watchdog_ns = 20000;
     endcase
     void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
@@ -1103,6 +1115,7 @@
       $display("FIGURE stream_hit_sectors_per_cycle %0.3f", own < half ? own : half);
     end
     store_streams();
+    miss_shares();
   endtask
 
   // ==========================================================================
@@ -1175,6 +1188,145 @@
   endtask
 
   // ==========================================================================
+  // Shares of the miss port
+  // ==========================================================================
+  // Four lines of each bank given are loaded whole, then port 0 stores to
+  // those of its bank and port 1 to those of its own, full and partial
+  // stores, so every store hits and sends one write message. Both ports
+  // present a request in every cycle, the L2 returns a miss credit every
+  // cycle and answers in 2 cycles. Returns the stores answered a cycle on
+  // each port over the window.
+  int          share_sets [4] = '{2, 11, 20, 29};
+  logic [24:0] share_tag      = 25'h0A_6E15;
+
+  task automatic share_lines(int bank, int port);
+    for (int line = 0; line < 4; line++) load(port, make_addr(share_tag, share_sets[line], bank, 0), 8'h16);
+  endtask
+
+  function automatic void share_store(int port, int bank);
+    store(port, make_addr(share_tag, share_sets[rng.below(4)], bank, rng.below(4)), rng.sector(),
+          rng.chance(90) ? '1 : rng.enables());
+  endfunction
+
+  task automatic share_stores(int bank0, int bank1, output real share [2]);
+    int bank [2] = '{bank0, bank1};
+    set_thresholds(3, 1, 0);
+    l2_latency(2, 2);
+    u_l2.credit_limit = 255;
+    share_lines(bank0, 0);
+    share_lines(bank1, 1);
+    wait_quiet();
+    for (int i = 0; i < STORE_LEAD + SHARE_WINDOW; i++) begin
+      if (i == STORE_LEAD) begin
+        window_cycles = 0;
+        window_port   = '{0, 0};
+        window_reads  = 0;
+        window_writes = 0;
+        measuring     = 1;
+      end
+      for (int port = 0; port < 2; port++)
+        while (depth(port) < 3) share_store(port, bank[port]);
+      @(posedge clk);
+    end
+    measuring = 0;
+    wait_quiet();
+    for (int port = 0; port < 2; port++) share[port] = real'(window_port[port]) / real'(window_cycles);
+    $display("miss share: stores of banks %0d and %0d, %0.3f and %0.3f answered a cycle, %0d writes in %0d cycles",
+             bank0, bank1, share[0], share[1], window_writes, window_cycles);
+    if (window_reads != 0) fail($sformatf("miss share of banks %0d and %0d: %0d L2 reads", bank0, bank1, window_reads));
+    if (window_writes != window_cycles)
+      fail($sformatf("miss share of banks %0d and %0d: no write on l2_miss_ in %0d of %0d cycles", bank0, bank1,
+                     window_cycles - window_writes, window_cycles));
+    for (int port = 0; port < 2; port++)
+      if (share[port] < SHARE_LOW)
+        fail($sformatf("miss share: bank %0d stores %0.3f a cycle beside bank %0d, below %0.2f", bank[port], share[port],
+                       bank[1 - port], SHARE_LOW));
+  endtask
+
+  // Port 1 loads absent sectors of bank 7, each a miss of its own, behind an
+  // L2 that answers every read 30 cycles after its message, first alone and
+  // then with port 0 storing to four lines of bank 0. Returns the fill bytes
+  // a cycle of bank 7 and the stores answered a cycle on port 0.
+  task automatic share_misses(bit storing, logic [24:0] tag_base, output real rate, output real stores);
+    int next = 0;
+    fill_count = '{default: 0};
+    for (int i = 0; i < STORE_LEAD + SHARE_WINDOW; i++) begin
+      if (i == STORE_LEAD) begin
+        fill_count     = '{default: 0};
+        counting_fills = 1;
+        window_cycles  = 0;
+        window_port    = '{0, 0};
+        window_reads   = 0;
+        window_writes  = 0;
+        measuring      = 1;
+      end
+      if (depth(1) < 4) begin
+        int n = next++;
+        load(1, make_addr(tag_base + 25'(n / 128), (n / 4) % 32, 7, n % 4), 8'hF4);
+      end
+      if (storing)
+        while (depth(0) < 3) share_store(0, 0);
+      @(posedge clk);
+    end
+    counting_fills = 0;
+    measuring      = 0;
+    rate   = real'(fill_count[7]) * 32.0 / real'(window_cycles);
+    stores = real'(window_port[0]) / real'(window_cycles);
+    $display("miss share: bank 7 misses %s, %0d reads and %0d writes on l2_miss_ in %0d cycles",
+             storing ? "with bank 0 storing" : "alone", window_reads, window_writes, window_cycles);
+    wait_quiet();
+  endtask
+
+  task automatic miss_shares();
+    real share [2];
+    real alone;
+    real together;
+    real stores;
+    real low = 1.0;
+    int  latency_min = u_l2.latency_min;
+    int  latency_max = u_l2.latency_max;
+    share_stores(0, 7, share);
+    if (share[0] < low) low = share[0];
+    if (share[1] < low) low = share[1];
+    share_stores(4, 3, share);
+    if (share[0] < low) low = share[0];
+    if (share[1] < low) low = share[1];
+    share_stores(0, 4, share);
+    if (share[0] < low) low = share[0];
+    if (share[1] < low) low = share[1];
+    $display("FIGURE miss_share_stores_low %0.3f", low);
+
+    share_lines(0, 0);
+    wait_quiet();
+    set_thresholds(7, 1, 7);
+    scoreboard.sector_only = 1;
+    l2_latency(MISS_L2_CYCLES, MISS_L2_CYCLES);
+    u_l2.credit_limit = 255;
+    share_misses(0, 25'h0B_0000, alone, stores);
+    share_misses(1, 25'h0B_4000, together, stores);
+    $display("miss share: bank 7 misses %0.2f B a cycle alone, %0.2f with bank 0 storing %0.3f a cycle",
+             alone, together, stores);
+    $display("FIGURE miss_share_misses_kept %0.3f", together / alone);
+    if (together < SHARE_KEEP * alone)
+      fail($sformatf("miss share: bank 7 misses %0.2f B a cycle with bank 0 storing, below %0.0f%% of %0.2f alone",
+                     together, 100.0 * SHARE_KEEP, alone));
+    if (stores < SHARE_LOW)
+      fail($sformatf("miss share: bank 0 stores %0.3f a cycle beside bank 7's misses, below %0.2f", stores, SHARE_LOW));
+    scoreboard.sector_only = 0;
+    u_l2.credit_limit = 32;
+    l2_latency(latency_min, latency_max);
+    set_thresholds(3, 1, 4);
+  endtask
+
+  // ==========================================================================
+  // Run: shares of the miss port, alone
+  // ==========================================================================
+  task automatic run_miss_share();
+    power_on();
+    miss_shares();
+  endtask
+
+  // ==========================================================================
   // Run: store streams, alone
   // ==========================================================================
   task automatic run_store_stream();
@@ -3210,6 +3362,7 @@
       "stray_fill":   run_stray_fill();
       "bist_abort":   run_bist_abort();
       "store_stream": run_store_stream();
+      "miss_share":   run_miss_share();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
