deliberate test bug: the no-install bit of the fill in S1 reads 0 for MSHR entry 7 (top mutant 94, the compare of follow_index)
--- a/rtl/bank/whelk_bank_mshr.sv
+++ b/rtl/bank/whelk_bank_mshr.sv
@@ -228,7 +228,7 @@
   always_comb begin
     follow_no_install = 1'b0;
     for (int entry = 0; entry < ENTRIES; entry++) begin
-      if (follow_index == 5'(entry)) begin
+      if ((follow_index == 5'(entry)) && (entry != 7)) begin
         follow_no_install = follow_no_install | no_install_q[entry];
       end
     end
