diff -ruN a/tb/whelk_tb.sv b/tb/whelk_tb.sv
--- a/tb/whelk_tb.sv
+++ b/tb/whelk_tb.sv
@@ -88,6 +88,10 @@
   // of other entries are checked, longer than a whole miss at 30 cycles
   localparam int          TAKEN_L2_CYCLES = 120;
 
+  // Cycles from the store to the second load of a closed-entry round, longer
+  // than a request takes from the port to the MSHR lookup in S2
+  localparam int          CLOSED_LOAD_GAP = 16;
+
   // Cycles by which the core may use a configuration write before STATUS[17]
   // reads 1: 4 hclk cycles for the acknowledge's synchronizer, 1 for the
   // STATUS bit, 1 for the read data register and 3 for one STATUS read of
@@ -2141,6 +2145,11 @@
       else enables = rng.enables();
       store(0, target, data, enables);
       load(0, target, 8'hBA);
+      // A second load well after the store: the entry stays closed until
+      // its fill, so this load too may merge only into the first load's
+      // fetch
+      cycles(CLOSED_LOAD_GAP);
+      load(0, target, 8'hBA);
       cycles(40);
       u_l2.hold = 0;
       wait_quiet(8);
