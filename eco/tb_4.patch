diff -ruN a/tb/whelk_tb.sv b/tb/whelk_tb.sv
--- a/tb/whelk_tb.sv	2026-12-27 08:06:58.836865748 +0000
+++ b/tb/whelk_tb.sv	2026-12-27 08:10:22.554083351 +0000
@@ -1697,6 +1697,9 @@
     line_fills(0);
     line_fills(7);
     stray_timing();
+
+    // Closed entries of bank 0, whose logic the mutant check alters
+    closed_entries(0, 1);
   endtask
 
   // Sector misses to distinct sectors, one stream a port, each port on a bank
@@ -1961,9 +1964,15 @@
   // In a disabled bank loads merge into open no-install entries, so only the
   // closed flag keeps a load behind a store from merging into a fetch that
   // started before the store. Each MSHR entry in turn holds that fetch: k
-  // other held reads take the entries below it.
-  task automatic closed_entries(int bank);
-    logic [39:0] target;
+  // other held reads take the entries below it. The load behind the store
+  // must send a read of its own, which the L2 answers after the store's
+  // write. A full-sector store also makes a merged load return the fetch's
+  // stale data in every byte.
+  task automatic closed_entries(int bank, bit full_store = 0);
+    logic [39:0]  target;
+    logic [255:0] data;
+    logic [31:0]  enables;
+    int           reads;
     set_thresholds(3, 1, 7);
     set_banks(8'hFF ^ (8'h01 << bank));
     for (int k = 0; k < 12; k++) begin
@@ -1974,11 +1983,18 @@
       wait_held(k + 1, 300);
       if (u_l2.pending_fills() != k + 1)
         fail($sformatf("closed entries: %0d of %0d reads held for bank %0d", u_l2.pending_fills(), k + 1, bank));
-      store(0, target, rng.sector(), rng.enables());
+      reads = u_l2.reads;
+      data  = rng.sector();
+      if (full_store) enables = '1;
+      else enables = rng.enables();
+      store(0, target, data, enables);
       load(0, target, 8'hBA);
       cycles(40);
       u_l2.hold = 0;
       wait_quiet(8);
+      if (u_l2.reads != reads + 1)
+        fail($sformatf("closed entries: the load behind the store into the fetch on MSHR entry %0d of bank %0d sent %0d L2 reads, expected 1",
+                       k, bank, u_l2.reads - reads));
     end
     set_banks(8'hFF);
   endtask
