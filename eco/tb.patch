--- a/tb/whelk_tb.sv
+++ b/tb/whelk_tb.sv
@@ -58,6 +58,16 @@
   // credit loop table
   localparam int          FILL_LOOP_CYCLES = 8;
 
+  // Cycles by which a load of sector 3 of a line fetched whole in an idle
+  // bank answers later than a one-sector miss. The four fills pass the tag
+  // port one a cycle (3), and the fill queue sends targets from its oldest
+  // entry only, which holds sector 2 until the cycle after its S3 (1).
+  localparam int          LINE_FILL_CYCLES = 4;
+
+  // L2 latency of the reads that hold the lowest MSHR entries while fills
+  // of other entries are checked, longer than a whole miss at 30 cycles
+  localparam int          TAKEN_L2_CYCLES = 120;
+
   // Cycles by which the core may use a configuration write before STATUS[17]
   // reads 1: 4 hclk cycles for the acknowledge's synchronizer, 1 for the
   // STATUS bit, 1 for the read data register and 3 for one STATUS read of
@@ -1571,6 +1581,8 @@
     stray_fills();
     stray_credit_loop();
     closed_entries(4);
     miss_bandwidth(0, 5);
+    line_fills(0);
+    line_fills(7);
   endtask
 
@@ -1829,6 +1841,194 @@
     set_banks(8'hFF);
   endtask
 
+  // Loads of port 1 whose reads the L2 answers late hold the lowest free
+  // MSHR entries
+  task automatic take_entries(logic [39:0] lines [$], int sectors);
+    int held = u_l2.pending_fills();
+    l2_latency(TAKEN_L2_CYCLES, TAKEN_L2_CYCLES);
+    foreach (lines[i]) load(1, lines[i], 8'hE3);
+    wait_held(held + sectors, 300);
+    if (u_l2.pending_fills() != held + sectors)
+      fail($sformatf("held entries: %0d of %0d sectors read", u_l2.pending_fills() - held, sectors));
+    l2_latency(MISS_L2_CYCLES, MISS_L2_CYCLES);
+  endtask
+
+  // Each sector loaded alone must hit
+  task automatic expect_hits(string kind, logic [39:0] lines [$]);
+    int reads;
+    foreach (lines[i]) begin
+      reads = u_l2.reads;
+      load(1, lines[i], 8'hE2);
+      wait_response(1);
+      if (u_port1.last_latency != HIT_LATENCY || u_l2.reads != reads)
+        fail($sformatf("%s: load %0d of line %h answered after %0d cycles with %0d L2 reads, expected a hit",
+                       kind, i, lines[i][39:7], u_port1.last_latency, u_l2.reads - reads));
+    end
+  endtask
+
+  // Fills of one set and of one line in a cleared bank, the rest of the
+  // cache idle. Late reads of port 1 first hold the lowest MSHR entries in
+  // some rounds, so that over the rounds a fill of every entry follows a
+  // fill of its set into S2. A whole-line load of sector 3 takes the lowest
+  // of its entries for sector 3 and the next three for sectors 0 to 2.
+  task automatic line_fills(int bank);
+    int          set_taken [5]     = '{0, 0, 0, 4, 8};
+    int          set_order [5][4]  = '{'{0, 1, 2, 3}, '{1, 0, 3, 2}, '{2, 0, 3, 1}, '{0, 1, 2, 3}, '{0, 1, 2, 3}};
+    int          line_taken [5]    = '{0, 2, 4, 6, 8};
+    logic [39:0] line;
+    logic [39:0] lines [$];
+    logic [39:0] taken [$];
+    longint      single;
+    longint      whole;
+    int          base;
+    set_banks(8'hFF ^ (8'h01 << bank));
+    set_banks(8'hFF);
+    set_thresholds(7, 1, 7);
+    l2_latency(MISS_L2_CYCLES, MISS_L2_CYCLES);
+
+    // Set fills on entries 0 to 3 in three orders, then on 4 to 7 and 8 to 11
+    for (int round = 0; round < 5; round++) begin
+      taken.delete();
+      lines.delete();
+      for (int i = 0; i < set_taken[round]; i++)
+        taken.push_back(make_addr(25'h1E_1000 + 25'(16 * round + i), 16 + i, bank, 0));
+      for (int way = 0; way < 4; way++)
+        lines.push_back(make_addr(25'h1E_0100 + 25'(4 * round + way), 9 + round, bank, way));
+      take_entries(taken, taken.size());
+      u_l2.hold = 1;
+      foreach (lines[i]) load(0, lines[i], 8'hE2);
+      wait_held(taken.size() + 4, 300);
+      if (u_l2.pending_fills() != taken.size() + 4) begin
+        fail($sformatf("set fills: %0d of %0d reads held for bank %0d", u_l2.pending_fills(), taken.size() + 4, bank));
+      end else begin
+        // Back to back in the round's order of ways, since the L2 sends
+        // the fill due earliest first
+        base = u_l2.fills.size() - 4;
+        for (int i = 0; i < 4; i++) u_l2.fills[base + set_order[round][i]].due = cycle - 8 + i;
+      end
+      u_l2.hold = 0;
+      wait_quiet(8);
+      expect_hits("set fills", lines);
+    end
+
+    // Reference miss, and two lines with sectors 0 and 1 valid
+    load(0, make_addr(25'h1E_0000, 2, bank, 3), 8'hE0);
+    wait_response(0);
+    single = u_port0.last_latency;
+    for (int sector = 0; sector < 2; sector++) begin
+      load(0, make_addr(25'h1E_2000, 28, bank, sector), 8'hE3);
+      load(0, make_addr(25'h1E_2001, 29, bank, sector), 8'hE3);
+    end
+    wait_quiet(8);
+
+    // Line fills with 0, 2, 4, 6 and 8 entries taken by loads of two or four sectors
+    set_thresholds(7, 1, 0);
+    for (int round = 0; round < 5; round++) begin
+      taken.delete();
+      lines.delete();
+      if (round == 1) taken.push_back(make_addr(25'h1E_2000, 28, bank, 2));
+      if (round >= 2) taken.push_back(make_addr(25'h1E_3000 + 25'(round), 31, bank, 0));
+      if (round == 3) taken.push_back(make_addr(25'h1E_2001, 29, bank, 2));
+      if (round == 4) taken.push_back(make_addr(25'h1E_3005, 31, bank, 0));
+      take_entries(taken, line_taken[round]);
+      line = make_addr(25'h1E_0001 + 25'(round), 3 + round, bank, 3);
+      load(0, line, 8'hE1);
+      wait_response(0);
+      whole = u_port0.last_latency;
+      if (whole != single + LINE_FILL_CYCLES)
+        fail($sformatf("line fills: sector 3 of a line fetched whole on MSHR entries %0d to %0d of bank %0d answered %0d cycles after a one-sector miss, expected exactly %0d",
+                       line_taken[round], line_taken[round] + 3, bank, whole - single, LINE_FILL_CYCLES));
+      wait_quiet(8);
+      for (int sector = 0; sector < 4; sector++) lines.push_back({line[39:7], 2'(sector), 5'd0});
+      expect_hits("line fills", lines);
+    end
+    closed_fills(bank, single);
+  endtask
+
+  // Whole-line fetches with one sector closed by a store while the L2 holds
+  // the fills. That fill installs nothing, so the install fill sent just
+  // before it must still write its tag word. The closed sector takes every
+  // MSHR entry over the rounds and every place after the first in the order
+  // of the fills. Entries are ranked as allocated: the requested sector
+  // first, then the others in sector order.
+  task automatic closed_fills(int bank, longint single);
+    logic [39:0] line;
+    logic [39:0] stored;
+    logic [39:0] lines [$];
+    logic [39:0] taken [$];
+    int          others [$];
+    int          order [$];
+    int          sector_of [4];
+    int          requested;
+    int          closed;
+    int          first;
+    int          base;
+    int          reads;
+    int          whole_reads;
+    int          count;
+    string       kind;
+    for (int round = 0; round < 12; round++) begin
+      first     = 4 * (round / 4);
+      closed    = round % 4;
+      requested = (round / 4 + 3) % 4;
+      taken.delete();
+      lines.delete();
+      others.delete();
+      order.delete();
+
+      // Ranks of the fills in the order sent
+      sector_of[0] = requested;
+      count        = 1;
+      for (int sector = 0; sector < 4; sector++)
+        if (sector != requested) begin
+          sector_of[count] = sector;
+          count++;
+        end
+      for (int rank = 0; rank < 4; rank++)
+        if (rank != closed) others.push_back(rank);
+      for (int i = 0; i < 3; i++) order.push_back(others[(i + round / 3) % 3]);
+      order.insert(1 + round % 3, closed);
+
+      for (int i = 0; i < first / 4; i++)
+        taken.push_back(make_addr(25'h1E_5000 + 25'(2 * round + i), 26 + (2 * round + i) % 4, bank, 0));
+      take_entries(taken, first);
+      line   = make_addr(25'h1E_4000 + 25'(round), 14 + round, bank, requested);
+      stored = {line[39:7], 2'(sector_of[closed]), 5'd0};
+      kind   = $sformatf("closed fills, sector %0d closed on MSHR entry %0d of bank %0d, fills of sectors %0d%0d%0d%0d",
+                         sector_of[closed], first + closed, bank, sector_of[order[0]], sector_of[order[1]],
+                         sector_of[order[2]], sector_of[order[3]]);
+      u_l2.hold = 1;
+      load(0, line, 8'hE1);
+      wait_held(first + 4, 300);
+      if (u_l2.pending_fills() != first + 4) begin
+        fail($sformatf("%s: %0d of %0d reads held", kind, u_l2.pending_fills(), first + 4));
+      end else begin
+        // Store to the pending sector, answered while its fill is held
+        store(0, stored, rng.sector(), rng.enables());
+        for (count = 0; count < 100 && scoreboard.outstanding[0] > 1; count++) cycles(1);
+        if (scoreboard.outstanding[0] > 1) fail($sformatf("%s: store not answered", kind));
+
+        // Fills back to back in the round's order
+        base = u_l2.fills.size() - 4;
+        for (int i = 0; i < 4; i++) u_l2.fills[base + sector_of[order[i]]].due = cycle - 8 + i;
+      end
+      u_l2.hold = 0;
+      wait_quiet(8);
+
+      // The installed sectors hit, the stored one misses once alone
+      for (int rank = 0; rank < 4; rank++)
+        if (rank != closed) lines.push_back({line[39:7], 2'(sector_of[rank]), 5'd0});
+      expect_hits(kind, lines);
+      reads       = u_l2.reads;
+      whole_reads = u_l2.reads_whole;
+      load(0, stored, 8'hE2);
+      wait_response(0);
+      if (u_port0.last_latency != single || u_l2.reads != reads + 1 || u_l2.reads_whole != whole_reads)
+        fail($sformatf("%s: the stored sector answered after %0d cycles with %0d L2 reads (%0d of several sectors), expected a one-sector miss of %0d cycles",
+                       kind, u_port0.last_latency, u_l2.reads - reads, u_l2.reads_whole - whole_reads, single));
+    end
+  endtask
+
   // ==========================================================================
   // Run: core reset
   // ==========================================================================
