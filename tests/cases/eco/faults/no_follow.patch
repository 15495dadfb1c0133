deliberate test bug: an install fill never drops its tag write (bank mutant 26, s1_follows stuck at 0)
--- a/rtl/bank/whelk_bank.sv
+++ b/rtl/bank/whelk_bank.sv
@@ -418,7 +418,7 @@
   // and way moves into the tag stage behind it, since that fill takes the
   // word by forwarding and writes it one cycle later with its own sector.
   // The fills of a line then pass one a cycle, with one tag write at the end.
-  assign s1_follows = s1_valid_q && s1_fill_q && s1_found_q && !s1_stall && !mshr_follow_no_install
+  assign s1_follows = 1'b0
                       && (s1_line_q[SET_W-1:0] == s2_line_q[SET_W-1:0]) && (s1_way_q == mshr_release_way);
 
   // A partial store leaves the next issue slot empty for its merge write
