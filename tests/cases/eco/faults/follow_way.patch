deliberate test bug: the input stage's way of a fill of MSHR entry 7 has bit 0 inverted (bank mutant 30, in match_way)
--- a/rtl/bank/whelk_bank_mshr.sv
+++ b/rtl/bank/whelk_bank_mshr.sv
@@ -216,7 +216,7 @@
       fill_match[entry] = valid_q[entry] && (slot_q[entry] == match_slot) && (sector_q[entry] == match_sector);
       if (fill_match[entry]) begin
         match_index = match_index | 5'(entry);
-        match_way   = match_way | way_q[entry];
+        match_way   = match_way | (way_q[entry] ^ 2'(entry == 7));
         match_set   = match_set | line_q[entry][SET_W-1:0];
       end
     end
