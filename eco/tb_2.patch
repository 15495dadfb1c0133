diff -ruN a/tb/whelk_tb.sv b/tb/whelk_tb.sv
--- a/tb/whelk_tb.sv
+++ b/tb/whelk_tb.sv
@@ -35,6 +35,7 @@
   localparam int          GEN_WORKLOAD = 2;
   localparam int          GEN_SAME     = 3;
   localparam int          GEN_STREAM   = 4;
+  localparam int          GEN_STORES   = 5;
 
   // Load hit latency with its bank and port otherwise idle, from the
   // specification's hit pipeline table
@@ -46,6 +47,17 @@
   localparam int          MISS_WINDOW    = 1200;
   localparam int          STREAM_WINDOW  = 1200;
 
+  // Every store sends one write message and the miss port moves one a
+  // cycle, so an all-store stream on both ports sends a write in every
+  // cycle and answers one store a cycle. The answered count of a window
+  // differs from its writes by the change in the stores answered but not
+  // yet written. Those wait in the bank's miss queue (5 a bank), in a stop
+  // of the bus (8) or in the head FIFO (4), which sets the tolerance.
+  localparam int          STORE_LEAD     = 300;
+  localparam int          STORE_WINDOW   = 3000;
+  localparam int          STORE_MISSQ    = 5;
+  localparam int          STORE_HEAD     = 4;
+
   // Ways of leaving test mode
   localparam int          LEAVE_SCAN_SETUP = 0;
   localparam int          LEAVE_TRST       = 1;
@@ -341,6 +353,13 @@
   longint      window_cycles    = 0;
   longint      window_sectors   = 0;
   int          window_reads     = 0;
+  longint      window_writes    = 0;
+
+  // Stores answered less write messages sent, from a quiet cache
+  bit          holding_stores   = 0;
+  longint      stores_held      = 0;
+  longint      held_low         = 0;
+  longint      held_high        = 0;
   longint      figure_latency   = 0;
 
   // Fills counted per bank
@@ -380,6 +399,13 @@
       window_cycles++;
       window_sectors += longint'(ls0_rsp_valid === 1'b1) + longint'(ls1_rsp_valid === 1'b1);
       if (l2_miss_valid === 1'b1 && l2_miss_write === 1'b0) window_reads++;
+      if (l2_miss_valid === 1'b1 && l2_miss_write === 1'b1) window_writes++;
+    end
+    if (holding_stores) begin
+      stores_held += longint'(ls0_rsp_valid === 1'b1) + longint'(ls1_rsp_valid === 1'b1)
+                   - longint'(l2_miss_valid === 1'b1 && l2_miss_write === 1'b1);
+      if (measuring && stores_held < held_low)  held_low  = stores_held;
+      if (measuring && stores_held > held_high) held_high = stores_held;
     end
     if (counting_fills && l2_fill_valid === 1'b1) fill_count[l2_fill_tag[7:5]]++;
     if (timing_credits && l2_fill_credit === 1'b1) credit_cycles.push_back(cycle);
@@ -447,17 +473,20 @@
   initial begin : watchdog
     #1;
     case (test_name)
-      "workload":     watchdog_ns = 20000;
+      "workload":     watchdog_ns = 60000;
       "random":       watchdog_ns = 60000;
       "predictor":    watchdog_ns = 45000;
-      "ordering":     watchdog_ns = 40000;
+      "ordering":     watchdog_ns = 100000;
       "reset_core":   watchdog_ns = 30000;
       "reset_fabric": watchdog_ns = 20000;
       "reset_tap":    watchdog_ns = 60000;
       "reset_all":    watchdog_ns = 35000;
-      "bist":         watchdog_ns = 250000;
+      "bist":         watchdog_ns = 800000;
       "bist_stuck":   watchdog_ns = 100000;
       "ahb_tap":      watchdog_ns = 65000;
+      "stray_fill":   watchdog_ns = 20000;
+      "bist_abort":   watchdog_ns = 600000;
+      "store_stream": watchdog_ns = 45000;
       default:        watchdog_ns = 20000;
     endcase
     void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
@@ -658,6 +687,7 @@
       GEN_WORKLOAD: workload_step();
       GEN_SAME:     same_step();
       GEN_STREAM:   stream_step();
+      GEN_STORES:   store_step();
       default:      ;
     endcase
   end
@@ -1072,6 +1102,84 @@
       stream_phase(1, 5, half);
       $display("FIGURE stream_hit_sectors_per_cycle %0.3f", own < half ? own : half);
     end
+    store_streams();
+  endtask
+
+  // ==========================================================================
+  // Store streams on both ports
+  // ==========================================================================
+  // Port 0 stores to banks 0 to n - 1 and port 1 to banks 4 to 3 + n, one
+  // bank a request in turn, full and partial stores to lines loaded before,
+  // so every store hits. Both ports present a request in every cycle, and
+  // the L2 returns a miss credit every cycle.
+  logic [24:0] store_tag       = 25'h1D_A5C3;
+  int          store_banks     = 4;
+  int          store_sent [2]  = '{0, 0};
+
+  function automatic void store_step();
+    for (int port = 0; port < 2; port++)
+      while (depth(port) < 3) begin
+        int bank = 4 * port + store_sent[port] % store_banks;
+        store(port, make_addr(store_tag, wl_sets[rng.below(8)], bank, rng.below(4)), rng.sector(), rng.enables());
+        store_sent[port]++;
+      end
+  endfunction
+
+  task automatic store_streams();
+    real rate;
+    int  tolerance;
+    set_thresholds(3, 1, 0);
+    l2_latency(2, 2);
+    u_l2.credit_limit = 255;
+    for (int s = 0; s < 8; s++)
+      for (int b = 0; b < 8; b++) load(b < 4 ? 0 : 1, make_addr(store_tag, wl_sets[s], b, 0), 8'h12);
+    wait_quiet();
+    for (int banks = 1; banks <= 4; banks++) begin
+      store_banks    = banks;
+      store_sent     = '{0, 0};
+      stores_held    = 0;
+      holding_stores = 1;
+      gen_mode       = GEN_STORES;
+      cycles(STORE_LEAD);
+
+      window_cycles  = 0;
+      window_sectors = 0;
+      window_reads   = 0;
+      window_writes  = 0;
+      held_low       = stores_held;
+      held_high      = stores_held;
+      measuring      = 1;
+      cycles(STORE_WINDOW);
+      measuring      = 0;
+      gen_mode       = GEN_OFF;
+      wait_quiet();
+      holding_stores = 0;
+
+      // A write in every cycle, and one store answered a cycle within the
+      // stores held
+      tolerance = 2 * banks * STORE_MISSQ + BANKS + STORE_HEAD;
+      rate      = real'(window_sectors) / real'(window_cycles);
+      $display("store stream: %0d banks a port, %0d stores answered and %0d writes in %0d cycles, %0d to %0d held",
+               banks, window_sectors, window_writes, window_cycles, held_low, held_high);
+      $display("FIGURE store_sectors_per_cycle_%0d_banks %0.3f", banks, rate);
+      if (window_reads != 0) fail($sformatf("store stream on %0d banks a port: %0d L2 reads", banks, window_reads));
+      if (window_writes != window_cycles)
+        fail($sformatf("store stream on %0d banks a port: no write on l2_miss_ in %0d of %0d cycles", banks,
+                       window_cycles - window_writes, window_cycles));
+      if (window_sectors < window_cycles - tolerance || window_sectors > window_cycles + tolerance)
+        fail($sformatf("store stream on %0d banks a port: %0d stores answered in %0d cycles, tolerance %0d", banks,
+                       window_sectors, window_cycles, tolerance));
+    end
+    u_l2.credit_limit = 32;
+    set_thresholds(3, 1, 4);
+  endtask
+
+  // ==========================================================================
+  // Run: store streams, alone
+  // ==========================================================================
+  task automatic run_store_stream();
+    power_on();
+    store_streams();
   endtask
 
   // Each port held on a bank of its own
@@ -1579,11 +1687,12 @@
     conflict_alternation(5);
     disable_with_misses();
     stray_fills();
-    stray_credit_loop();
+    fill_credit_loop();
     closed_entries(4);
     miss_bandwidth(0, 5);
     line_fills(0);
     line_fills(7);
+    stray_timing();
   endtask
 
   // Sector misses to distinct sectors, one stream a port, each port on a bank
@@ -1780,25 +1889,53 @@
     wait_quiet(8);
   endtask
 
-  // Eight fills that answer no read, sent back to back to one idle bank. Four
-  // leave the top fill queue at once on the bank's credits, and the other
-  // four wait for those credits. A fill that answers no read writes no tag
-  // word, so the bank issues the four in consecutive cycles, and each entry
-  // frees in the cycle after its S3 with no response to send. Each credit
-  // then comes back to the L2 exactly one credit loop after the one four
-  // places before it.
-  task automatic stray_credit_loop();
+  // Eight fills of two lines fetched whole, sent back to back to one idle
+  // bank. Four leave the top fill queue at once on the bank's credits, and
+  // the other four wait for those credits. The fills of a line pass the tag
+  // port one a cycle, since only the last writes the tag word, and each has
+  // at most one target, so its entry frees in the cycle after its S3. Each
+  // credit then comes back to the L2 exactly one credit loop after the one
+  // four places before it.
+  task automatic fill_credit_loop();
+    logic [39:0] lines [2];
+    int          base;
+    set_thresholds(7, 1, 0);
     for (int bank = 0; bank < BANKS; bank++) begin
       wait_quiet(8);
       cycles(16);
       if (u_l2.fill_credits != TOP_FILLQ_DEPTH)
         fail($sformatf("credit loop: the L2 holds %0d fill credits before the fills to bank %0d",
                        u_l2.fill_credits, bank));
+
+      // Both reads held until they have left
+      u_l2.hold = 1;
+      for (int i = 0; i < 2; i++) begin
+        lines[i] = make_addr(25'h1C_6000 + 25'(2 * bank + i), 26 + i, bank, 0);
+        load(0, lines[i], 8'hB6);
+      end
+      wait_held(TOP_FILLQ_DEPTH, 300);
+      if (u_l2.pending_fills() != TOP_FILLQ_DEPTH) begin
+        fail($sformatf("credit loop: %0d of %0d fills held for bank %0d", u_l2.pending_fills(), TOP_FILLQ_DEPTH,
+                       bank));
+        u_l2.hold = 0;
+        continue;
+      end
+
+      // Line by line, lowest sector first
+      base = u_l2.fills.size() - TOP_FILLQ_DEPTH;
+      for (int i = 0; i < TOP_FILLQ_DEPTH; i++) begin
+        if (u_l2.fills[base + i].sector != 2'(i % 4) || u_l2.fills[base + i].tag != u_l2.fills[base + i / 4 * 4].tag
+            || u_l2.fills[base].tag == u_l2.fills[base + 4].tag)
+          fail($sformatf("credit loop: bench: fill %0d for bank %0d is sector %0d of tag %h", i, bank,
+                         u_l2.fills[base + i].sector, u_l2.fills[base + i].tag));
+        u_l2.fills[base + i].due = cycle - TOP_FILLQ_DEPTH + i;
+      end
       credit_cycles.delete();
       timing_credits = 1;
-      for (int i = 0; i < TOP_FILLQ_DEPTH; i++) u_l2.stray({3'(bank), 5'(i)}, 2'(i % 4), rng.sector());
+      u_l2.hold      = 0;
       cycles(TOP_FILLQ_DEPTH + 4 * FILL_LOOP_CYCLES);
       timing_credits = 0;
+
       if (credit_cycles.size() != TOP_FILLQ_DEPTH) begin
         fail($sformatf("credit loop: %0d of %0d fill credits returned for the fills to bank %0d",
                        credit_cycles.size(), TOP_FILLQ_DEPTH, bank));
@@ -1814,6 +1951,7 @@
                          i + 1, bank, credit_cycles[i] - credit_cycles[i - BANK_FILLQ_DEPTH],
                          i - BANK_FILLQ_DEPTH + 1, FILL_LOOP_CYCLES));
     end
+    set_thresholds(3, 1, 4);
   endtask
 
   // In a disabled bank loads merge into open no-install entries, so only the
@@ -2030,6 +2168,148 @@
   endtask
 
   // ==========================================================================
+  // Run: fills that meet a read before it leaves, alone
+  // ==========================================================================
+  task automatic run_stray_fill();
+    power_on();
+    stray_timing();
+  endtask
+
+  // ==========================================================================
+  // Fills that meet a read before it leaves
+  // ==========================================================================
+  // A read is outstanding for a sector from the cycle after it leaves on
+  // l2_miss_, so a fill of its tag and sector taken at the edge at which the
+  // read leaves, or earlier, answers no read and must be dropped. Port 0
+  // loads a sector of an absent line, and the L2 sends a fill with the tag
+  // {bank, 0} that the load's read will carry, from edges before the
+  // handshake to the edge at which the read leaves. Slot 0 was used and
+  // answered before, so the L2 sees it free.
+  task automatic stray_timing();
+    int reach;
+    int seen;
+    set_thresholds(7, 1, 7);
+    l2_latency(MISS_L2_CYCLES, MISS_L2_CYCLES);
+
+    // Edges from the handshake to the read leaving, with no stray
+    stray_case("stray timing, reference", make_addr(25'h1D_8000, 4, 2, 1), 0, 0, 2'd0, reach);
+    $display("stray timing: the read of a sector miss leaves %0d edges after the handshake", reach);
+    if (reach < 1) begin
+      fail($sformatf("stray timing: read left %0d edges after the handshake", reach));
+      return;
+    end
+    for (int offset = -4; offset <= reach; offset++)
+      if (offset != 0)
+        stray_case($sformatf("stray timing, sector miss, fill at handshake %0d", offset),
+                   make_addr(25'h1D_8001 + 25'(offset + 4), 5 + offset, 2, 3), 1, offset, 2'd3, seen);
+    stray_case("stray timing, sector miss on bank 7, fill at handshake 1", make_addr(25'h1D_8100, 9, 7, 0), 1, 1,
+               2'd0, seen);
+
+    // A whole-line read, the fill naming the requested sector or another
+    set_thresholds(7, 1, 0);
+    stray_case("stray timing, line reference", make_addr(25'h1D_8200, 12, 2, 2), 0, 0, 2'd0, reach);
+    $display("stray timing: a whole-line read leaves %0d edges after the handshake", reach);
+    for (int offset = 1; offset <= reach; offset++)
+      stray_case($sformatf("stray timing, whole line, fill of sector %0d at handshake %0d", offset % 4, offset),
+                 make_addr(25'h1D_8201 + 25'(offset), 13 + offset % 16, 2, 2), 1, offset, 2'(offset % 4), seen);
+    set_thresholds(3, 1, 4);
+  endtask
+
+  // One load of an absent line, with a stray fill offset edges after its
+  // handshake when send is set. Returns the edges from the handshake to the
+  // edge at which its read leaves.
+  task automatic stray_case(string kind, logic [39:0] addr, bit send, int offset, logic [1:0] sector,
+                            output int reach);
+    logic [7:0]  tag    = {addr[9:7], 5'd0};
+    logic [39:0] lines [$];
+    logic [11:0] id;
+    longint      stray_edge = 0;
+    longint      taken;
+    longint      answered;
+    longint      filled;
+    bit          early;
+    int          reads;
+    reach = 0;
+    wait_quiet(8);
+    cycles(16);
+    if (u_l2.fill_credits != TOP_FILLQ_DEPTH)
+      fail($sformatf("%s: the L2 holds %0d fill credits before the load", kind, u_l2.fill_credits));
+    reads = u_l2.reads;
+
+    // A load queued just after a falling edge is taken at the second rising
+    // edge after it, with ready high and the port idle. A stray due at cycle
+    // c reaches the cache at edge c + 1.
+    @(negedge clk);
+    #(0.1);
+    if (send && offset > 0) begin
+      stray_edge = cycle + 2 + offset;
+      u_l2.stray(tag, sector, rng.sector(), stray_edge - 1);
+    end else if (send) begin
+      stray_edge = cycle + 2;
+      u_l2.stray(tag, sector, rng.sector(), stray_edge - 1);
+      repeat (-offset) @(negedge clk);
+      #(0.1);
+    end
+    id = push(0, OP_LOAD, addr, 8'hC2, '0, '0);
+    wait_quiet(8);
+    cycles(16);
+    if (!u_port0.answered_at.exists(id)) begin
+      fail($sformatf("%s: the load was not answered", kind));
+      return;
+    end
+    answered = u_port0.answered_at[id];
+    taken    = answered - u_port0.latency_of[id];
+    if (u_l2.reads != reads + 1 || !u_l2.read_edge.exists(tag)) begin
+      fail($sformatf("%s: %0d L2 reads for one miss", kind, u_l2.reads - reads));
+      return;
+    end
+    reach  = int'(u_l2.read_edge[tag] - taken);
+    filled = u_l2.fill_edge.exists({tag, addr[6:5]}) ? u_l2.fill_edge[{tag, addr[6:5]}] : -1;
+    if (filled <= taken) filled = -1;
+
+    // The stray is placed as planned and is still a stray
+    if (send && stray_edge - taken != offset)
+      fail($sformatf("%s: bench: the stray reached the cache %0d edges after the handshake", kind,
+                     stray_edge - taken));
+    if (send && stray_edge > u_l2.read_edge[tag])
+      fail($sformatf("%s: bench: the stray reached the cache at edge %0d, after the read left at edge %0d", kind,
+                     stray_edge, u_l2.read_edge[tag]));
+
+    // Only the read's own fill completes the load, and every credit is back
+    early = filled < 0 || answered <= filled;
+    if (filled < 0)
+      fail($sformatf("%s: no fill of sector %0d on bank %0d after the handshake", kind, addr[6:5], addr[9:7]));
+    else if (early)
+      fail($sformatf("%s: load of sector %0d on bank %0d answered at edge %0d, before its fill at edge %0d",
+                     kind, addr[6:5], addr[9:7], answered, filled));
+    if (u_l2.fill_credits != TOP_FILLQ_DEPTH)
+      fail($sformatf("%s: the L2 holds %0d fill credits after the fills", kind, u_l2.fill_credits));
+
+    // The real fills installed the line, and the stray changed nothing. A
+    // sector whose load was answered early is not loaded again, since the
+    // scoreboard has already reported its data.
+    if (send) begin
+      for (int s = 0; s < 4; s++)
+        if (s == addr[6:5] ? !early : u_l2.fill_edge.exists({tag, 2'(s)}) && u_l2.fill_edge[{tag, 2'(s)}] > taken)
+          lines.push_back({addr[39:7], 2'(s), 5'd0});
+      expect_stray_hits(kind, lines);
+    end
+  endtask
+
+  // Each sector loaded alone by port 0 must hit
+  task automatic expect_stray_hits(string kind, logic [39:0] lines [$]);
+    int reads;
+    foreach (lines[i]) begin
+      reads = u_l2.reads;
+      load(0, lines[i], 8'hC2);
+      wait_response(0);
+      if (u_port0.last_latency != HIT_LATENCY || u_l2.reads != reads)
+        fail($sformatf("%s: sector %0d answered after %0d cycles with %0d L2 reads, expected a hit", kind,
+                       lines[i][6:5], u_port0.last_latency, u_l2.reads - reads));
+    end
+  endtask
+
+  // ==========================================================================
   // Run: core reset
   // ==========================================================================
   task automatic run_reset_core();
@@ -2464,6 +2744,209 @@
                        fault_from_ns));
       bist_stuck_bits();
     end
+    bist_aborts();
+  endtask
+
+  // ==========================================================================
+  // BIST runs aborted late
+  // ==========================================================================
+  // done means that the last run finished and the banks have cleared, so
+  // trst_n or a cleared run bit before done aborts the run and done then
+  // reads 0. Each abort is placed by the clk cycles left before
+  // ls*_req_ready would rise in a run that is not aborted, from the banks'
+  // clear after bist_active falls back into the flush. The controller sees
+  // the run bit through a two-flop synchronizer, and done and ready may be
+  // set some cycles apart, so the nearest abort is 10 cycles ahead.
+  task automatic bist_aborts();
+    int          trst_leads [8]  = '{10, 15, 20, 24, 28, 33, 41, 48};
+    int          clear_leads [3] = '{12, 24, 37};
+    logic [39:0] held            = make_addr(25'h1D_9000, 10, 3, 1);
+    longint      length;
+    longint      span;
+    logic        run;
+    logic        done;
+
+    // Runs that are not aborted end with done set
+    wait_quiet();
+    bist_timed_run(length);
+    bist_peek(run, done);
+    $display("bist abort: ls*_req_ready back %0d cycles after the run started, done %b", length, done);
+    if (done !== 1'b1) fail("BIST run not aborted: done reads 0 once ls*_req_ready is back");
+    bist_held_run(held, span);
+    bist_peek(run, done);
+    $display("bist abort: ls*_req_ready back %0d cycles after a held read was answered, done %b", span, done);
+    if (done !== 1'b1) fail("BIST run that waited for a held read not aborted: done reads 0 once ls*_req_ready is back");
+
+    foreach (trst_leads[i]) bist_trst_abort(trst_leads[i], length);
+    foreach (clear_leads[i]) bist_clear_abort(clear_leads[i], span, {held[39:15] + 25'(i + 1), held[14:0]});
+  endtask
+
+  // Run and done as captured, read with no update. The scan stops in
+  // Pause-DR and trst_n ends it, which also leaves the run bit clear.
+  task automatic bist_peek(output logic run, output logic done);
+    tap_instruction(IR_BIST);
+    u_tap.clock(1'b1);
+    u_tap.clock(1'b0);
+    u_tap.clock(1'b0);
+    u_tap.step(1'b0, 1'b0, run);
+    u_tap.step(1'b1, 1'b0, done);
+    u_tap.clock(1'b0);
+    tap_reset_pulse();
+    u_tap.clock(1'b0);
+  endtask
+
+  // Cycle of the first falling clk edge at which both ports are ready
+  // again after the run has held them
+  task automatic bist_ready_back(output longint back);
+    bit dropped = 0;
+    back = -1;
+    for (int count = 0; count < 8000; count++) begin
+      @(negedge clk);
+      if (ls0_req_ready !== 1'b1 || ls1_req_ready !== 1'b1) dropped = 1;
+      else if (dropped) begin
+        back = cycle;
+        return;
+      end
+    end
+    fail($sformatf("bist abort: ls*_req_ready not back within 8000 cycles (%s)", dropped ? "held" : "never dropped"));
+  endtask
+
+  // A run from an idle cache, timed from the end of the scan that starts it
+  task automatic bist_timed_run(output longint length);
+    logic [BIST_LEN-1:0] status;
+    longint              start;
+    longint              back;
+    tap_instruction(IR_BIST);
+    bist_scan(1'b1, status);
+    @(negedge clk);
+    start = cycle;
+    bist_ready_back(back);
+    length = back - start;
+  endtask
+
+  // trst_n for one tck cycle, lead cycles before ls*_req_ready would rise
+  task automatic bist_trst_abort(int lead, longint length);
+    logic [BIST_LEN-1:0] status;
+    longint              start;
+    longint              back;
+    logic                run;
+    logic                done;
+    wait_quiet();
+    tap_instruction(IR_BIST);
+    bist_scan(1'b1, status);
+    @(negedge clk);
+    start = cycle;
+    fork
+      bist_ready_back(back);
+      begin
+        while (cycle < start + length - lead) @(negedge clk);
+        #(0.2);
+        trst_n = 1'b0;
+        #(TCK_NS);
+        trst_n = 1'b1;
+        u_tap.interrupted = 0;
+        u_tap.clock(1'b0);
+      end
+    join
+    cycles(64);
+    bist_peek(run, done);
+    $display("bist abort: trst_n %0d cycles before ls*_req_ready would rise, back after %0d, done %b", lead,
+             back - start - length + lead, done);
+    if (done !== 1'b0)
+      fail($sformatf("BIST aborted by trst_n %0d cycles before ls*_req_ready would rise: done reads %b", lead, done));
+  endtask
+
+  // A run held in its drain by a read that the L2 holds. Returns the cycles
+  // from the read's release to ls*_req_ready.
+  task automatic bist_held_run(logic [39:0] held, output longint span);
+    logic [BIST_LEN-1:0] status;
+    longint              released;
+    longint              back;
+    wait_quiet();
+    u_l2.hold = 1;
+    load(0, held, 8'hC4);
+    wait_held(1, 200);
+    tap_instruction(IR_BIST);
+    bist_scan(1'b1, status);
+    cycles(200);
+    @(negedge clk);
+    #(0.1);
+    u_l2.hold = 0;
+    released  = cycle;
+    bist_ready_back(back);
+    span = back - released;
+  endtask
+
+  // An update clears the run bit lead cycles before ls*_req_ready would
+  // rise. The update falls on the tck grid, so the held read is released
+  // at the clk cycle that puts the run's end there. The update shifts one
+  // bit, so the run bit takes done as captured, which is 0 while the run
+  // goes on.
+  task automatic bist_clear_abort(int lead, longint span, logic [39:0] held);
+    logic [BIST_LEN-1:0] status;
+    int                  steps;
+    real                 update_ns;
+    longint              released = 0;
+    longint              update   = 0;
+    longint              back;
+    logic                run;
+    logic                done;
+    logic                running  = 1'b0;
+    wait_quiet();
+    u_l2.hold = 1;
+    load(0, held, 8'hC4);
+    wait_held(1, 200);
+    tap_instruction(IR_BIST);
+    bist_scan(1'b1, status);
+
+    // Update-DR is entered five tck cycles after the idle ones, and updates
+    // at the falling edge
+    steps     = int'((real'(span) * period_ns + 400.0) / TCK_NS);
+    update_ns = $realtime + TCK_NS * real'(steps + 5) + TCK_NS / 2.0;
+    fork
+      begin
+        repeat (steps) u_tap.clock(1'b0);
+        u_tap.clock(1'b1);
+        u_tap.clock(1'b0);
+        u_tap.clock(1'b0);
+        u_tap.step(1'b1, 1'b0, running);
+        u_tap.clock(1'b1);
+        u_tap.clock(1'b0);
+      end
+      begin
+        longint target;
+        @(posedge clk);
+        #(0.1);
+        target = cycle + longint'((update_ns - $realtime + 0.1) / (clk_high_ns + clk_low_ns) - 0.5) + lead - span;
+        while (cycle < target) @(negedge clk);
+        #(0.1);
+        u_l2.hold = 0;
+        released  = cycle;
+      end
+      begin
+        #(update_ns - $realtime);
+        update = cycle;
+      end
+      bist_ready_back(back);
+    join
+    cycles(64);
+    bist_peek(run, done);
+    $display("bist abort: run bit cleared %0d cycles before ls*_req_ready would rise, back after %0d, done %b",
+             released + span - update, back - update, done);
+    if (running !== 1'b1) fail("bist abort: the run bit read 0 while the run was held");
+    if (done !== 1'b0)
+      fail($sformatf("BIST aborted by clearing the run bit %0d cycles before ls*_req_ready would rise: done reads %b",
+                     released + span - update, done));
+  endtask
+
+  // ==========================================================================
+  // Run: BIST aborted late, alone
+  // ==========================================================================
+  task automatic run_bist_abort();
+    power_on();
+    u_tap.reset_tms();
+    l2_latency(20, 40);
+    bist_aborts();
   endtask
 
   // ==========================================================================
@@ -2704,6 +3187,9 @@
       "bist":         run_bist();
       "bist_stuck":   run_bist_stuck();
       "ahb_tap":      run_ahb_tap();
+      "stray_fill":   run_stray_fill();
+      "bist_abort":   run_bist_abort();
+      "store_stream": run_store_stream();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     wait_quiet();
diff -ruN a/tb/whelk_tb_l2.sv b/tb/whelk_tb_l2.sv
--- a/tb/whelk_tb_l2.sv
+++ b/tb/whelk_tb_l2.sv
@@ -53,6 +53,11 @@
   longint      first_credit   = -1;
   int          early_credits  = 0;
 
+  // Edges at which a read left the cache, by tag, and at which a fill that
+  // answers a read reached it, by tag and sector
+  longint      read_edge [logic [7:0]];
+  longint      fill_edge [logic [9:0]];
+
   // Counts
   int          reads          = 0;
   int          reads_whole    = 0;
@@ -73,10 +78,11 @@
     return fills.size() + strays.size();
   endfunction
 
-  // A fill that answers no read, sent with the next credit even while fills are held
-  function automatic void stray(logic [7:0] tag, logic [1:0] sector, logic [255:0] data);
+  // A fill that answers no read, sent with the next credit even while fills
+  // are held, from cycle due on
+  function automatic void stray(logic [7:0] tag, logic [1:0] sector, logic [255:0] data, longint due = 0);
     fill_t item;
-    item.due    = 0;
+    item.due    = due;
     item.order  = order++;
     item.tag    = tag;
     item.sector = sector;
@@ -123,6 +129,7 @@
       if (tag_fills.exists(miss_tag) && tag_fills[miss_tag] > 0)
         scoreboard.fail($sformatf("L2 read tag %h reused while its fills are outstanding", miss_tag));
       scoreboard.l2_read(miss_addr, miss_sectors);
+      read_edge[miss_tag] = now + 1;
 
       // Later reads of a line never overtake earlier ones
       due = now + latency_min + rng.below(latency_max - latency_min + 1);
@@ -185,7 +192,7 @@
 
     // Fill, with a credit seen at an earlier edge
     fill_valid <= 1'b0;
-    if (fill_credits > 0 && strays.size() != 0) begin
+    if (fill_credits > 0 && strays.size() != 0 && strays[0].due <= now) begin
       if (trace) $display("l2 %0d: stray fill tag %h sector %0d", now, strays[0].tag, strays[0].sector);
       fill_valid  <= 1'b1;
       fill_tag    <= strays[0].tag;
@@ -207,6 +214,7 @@
         fill_sector <= fills[pick].sector;
         fill_data   <= fills[pick].data;
         tag_fills[fills[pick].tag]--;
+        fill_edge[{fills[pick].tag, fills[pick].sector}] = now + 1;
         fills.delete(pick);
         fill_credits--;
         fills_sent++;
