diff -ruN a/tb/whelk_tb.sv b/tb/whelk_tb.sv
--- a/tb/whelk_tb.sv	2026-12-27 06:08:35.471531151 +0000
+++ b/tb/whelk_tb.sv	2026-12-27 06:08:35.621813150 +0000
@@ -1082,16 +1082,20 @@
   endfunction
 
   task automatic stream_phase(int bank0, int bank1, output real rate);
+    longint start_ns;
     stream_bank = '{bank0, bank1};
     gen_step    = 0;
     gen_mode    = GEN_STREAM;
     cycles(200);
+    start_ns       = longint'($realtime);
     window_cycles  = 0;
     window_sectors = 0;
     window_reads   = 0;
     measuring      = 1;
     cycles(STREAM_WINDOW);
     measuring      = 0;
+    $display("FIGURE stream_%0d_%0d_start_ns %0d", bank0, bank1, start_ns);
+    $display("FIGURE stream_%0d_%0d_end_ns %0d", bank0, bank1, longint'($realtime));
     gen_mode       = GEN_OFF;
     wait_quiet();
     rate = real'(window_sectors) / real'(window_cycles);
