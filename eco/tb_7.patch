diff -ruN a/tb/whelk_tb.sv b/tb/whelk_tb.sv
--- a/tb/whelk_tb.sv
+++ b/tb/whelk_tb.sv
@@ -51,8 +51,9 @@
   // cycle, so an all-store stream on both ports sends a write in every
   // cycle and answers one store a cycle. The answered count of a window
   // differs from its writes by the change in the stores answered but not
-  // yet written. Those wait in the bank's miss queue (5 a bank), in a stop
-  // of the bus (8) or in the head FIFO (4), which sets the tolerance.
+  // yet written. Those wait in the bank's miss queue (5 a bank), in the two
+  // registers of a stop of the bus (16) or in the head FIFO (4), which sets
+  // the tolerance.
   localparam int          STORE_LEAD     = 300;
   localparam int          STORE_WINDOW   = 3000;
   localparam int          STORE_MISSQ    = 5;
@@ -1128,20 +1129,70 @@
   // Port 0 stores to banks 0 to n - 1 and port 1 to banks 4 to 3 + n, one
   // bank a request in turn, full and partial stores to lines loaded before,
   // so every store hits. Both ports present a request in every cycle, and
-  // the L2 returns a miss credit every cycle.
+  // the L2 returns a miss credit every cycle. The other patterns store full
+  // sectors: port 0 to bank 0 and port 1 to banks 0 and 7 in turn; both
+  // ports to random banks of all eight; port 0 to random banks 0 to 3 and
+  // port 1 to random banks 4 to 7.
+  localparam int STORE_ROUND   = 0;
+  localparam int STORE_SHARED  = 1;
+  localparam int STORE_RANDOM  = 2;
+  localparam int STORE_HALVES  = 3;
+  localparam real STORE_STREAM_LOW = 0.99;
+
   logic [24:0] store_tag       = 25'h1D_A5C3;
   int          store_banks     = 4;
+  int          store_pattern   = STORE_ROUND;
   int          store_sent [2]  = '{0, 0};
 
   function automatic void store_step();
     for (int port = 0; port < 2; port++)
       while (depth(port) < 3) begin
-        int bank = 4 * port + store_sent[port] % store_banks;
-        store(port, make_addr(store_tag, wl_sets[rng.below(8)], bank, rng.below(4)), rng.sector(), rng.enables());
+        int bank;
+        case (store_pattern)
+          STORE_SHARED: bank = (port == 0 || store_sent[port] % 2 == 0) ? 0 : 7;
+          STORE_RANDOM: bank = rng.below(8);
+          STORE_HALVES: bank = 4 * port + rng.below(4);
+          default:      bank = 4 * port + store_sent[port] % store_banks;
+        endcase
+        store(port, make_addr(store_tag, wl_sets[rng.below(8)], bank, rng.below(4)), rng.sector(),
+              store_pattern == STORE_ROUND ? rng.enables() : '1);
         store_sent[port]++;
       end
   endfunction
 
+  // One sector a cycle from an all-store stream whatever its banks: the
+  // stores answered a cycle over the window and the cycles with a write
+  task automatic store_patterns();
+    string name [4] = '{"round", "bank0_shared_with_bank7", "random_banks", "random_halves"};
+    real   rate;
+    real   writes;
+    for (int pattern = STORE_SHARED; pattern <= STORE_HALVES; pattern++) begin
+      store_pattern  = pattern;
+      store_sent     = '{0, 0};
+      gen_mode       = GEN_STORES;
+      cycles(STORE_LEAD);
+      window_cycles  = 0;
+      window_sectors = 0;
+      window_reads   = 0;
+      window_writes  = 0;
+      measuring      = 1;
+      cycles(STORE_WINDOW);
+      measuring      = 0;
+      gen_mode       = GEN_OFF;
+      wait_quiet();
+      rate   = real'(window_sectors) / real'(window_cycles);
+      writes = real'(window_writes) / real'(window_cycles);
+      $display("store stream %s: %0d stores answered and %0d writes in %0d cycles", name[pattern], window_sectors,
+               window_writes, window_cycles);
+      $display("FIGURE store_sectors_per_cycle_%s %0.3f", name[pattern], rate);
+      if (window_reads != 0) fail($sformatf("store stream %s: %0d L2 reads", name[pattern], window_reads));
+      if (rate < STORE_STREAM_LOW || writes < STORE_STREAM_LOW)
+        fail($sformatf("store stream %s: %0.3f stores answered and %0.3f writes a cycle, below %0.2f", name[pattern],
+                       rate, writes, STORE_STREAM_LOW));
+    end
+    store_pattern = STORE_ROUND;
+  endtask
+
   task automatic store_streams();
     real rate;
     int  tolerance;
@@ -1174,7 +1225,7 @@
 
       // A write in every cycle, and one store answered a cycle within the
       // stores held
-      tolerance = 2 * banks * STORE_MISSQ + BANKS + STORE_HEAD;
+      tolerance = 2 * banks * STORE_MISSQ + 2 * BANKS + STORE_HEAD;
       rate      = real'(window_sectors) / real'(window_cycles);
       $display("store stream: %0d banks a port, %0d stores answered and %0d writes in %0d cycles, %0d to %0d held",
                banks, window_sectors, window_writes, window_cycles, held_low, held_high);
@@ -1187,6 +1238,7 @@
         fail($sformatf("store stream on %0d banks a port: %0d stores answered in %0d cycles, tolerance %0d", banks,
                        window_sectors, window_cycles, tolerance));
     end
+    store_patterns();
     u_l2.credit_limit = 32;
     set_thresholds(3, 1, 4);
   endtask
