// ---------------------------------------------------------------------------
// whelk_hit_through_tb.sv  Hits of one bank under a whole-line miss stream
// ---------------------------------------------------------------------------
module whelk_hit_through_tb;

  import whelk_pkg::*;
  import whelk_ref_pkg::*;

  localparam logic [11:0] REG_THRESH = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h00C;

  localparam real CLK_HIGH_NS = 0.454;
  localparam real CLK_LOW_NS  = 0.455;
  localparam real HCLK_NS     = 2.5;
  localparam real TCK_NS      = 20.0;

  // Port 0 misses on new lines in the lower half of the sets, port 1 hits
  // lines that were loaded whole into the upper half, so no miss evicts them
  localparam int          MISS_SETS = SETS / 2;
  localparam logic [24:0] MISS_TAG  = 25'h40_0000;
  localparam logic [24:0] HIT_TAG   = 25'h50_0000;
  localparam logic [24:0] WAIT_TAG  = 25'h60_0000;

  // ==========================================================================
  // Settings
  // ==========================================================================
  int     bank        = 0;
  int     latency     = 30;
  int     window      = 1600;
  int     lead        = 200;
  int     miss_every  = 0;
  bit     entry_wait  = 0;
  longint watchdog_ns = 100000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic   clk         = 1'b0;
  logic   hclk        = 1'b0;
  logic   tck         = 1'b0;
  logic   rst_n       = 1'b1;
  logic   hresetn     = 1'b1;
  logic   trst_n      = 1'b1;
  longint cycle       = 0;

  initial begin : clk_gen
    #(0.2);
    forever begin
      #(CLK_LOW_NS)  clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin : hclk_gen
    #(0.37);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  initial begin : tck_gen
    #(3.1);
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         ls0_req_valid, ls0_req_ready, ls1_req_valid, ls1_req_ready;
  logic [39:0]  ls0_req_addr, ls1_req_addr;
  logic [7:0]   ls0_req_pc, ls1_req_pc;
  logic [11:0]  ls0_req_id, ls1_req_id;
  logic [1:0]   ls0_req_op, ls1_req_op;
  logic [255:0] ls0_req_data, ls1_req_data;
  logic [31:0]  ls0_req_be, ls1_req_be;
  logic         ls0_rsp_valid, ls1_rsp_valid, ls0_rsp_err, ls1_rsp_err;
  logic [11:0]  ls0_rsp_id, ls1_rsp_id;
  logic [1:0]   ls0_rsp_op, ls1_rsp_op;
  logic [255:0] ls0_rsp_data, ls1_rsp_data;
  logic         l2_miss_valid, l2_miss_write, l2_miss_credit;
  logic [32:0]  l2_miss_addr;
  logic [3:0]   l2_miss_sectors;
  logic [255:0] l2_miss_data;
  logic [31:0]  l2_miss_be;
  logic [7:0]   l2_miss_tag;
  logic         l2_fill_valid, l2_fill_credit, l2_link_up;
  logic [7:0]   l2_fill_tag;
  logic [1:0]   l2_fill_sector;
  logic [255:0] l2_fill_data;
  logic         ahb_hsel, ahb_hwrite, ahb_hready, ahb_hreadyout, ahb_hresp;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata, ahb_hrdata;
  logic         tap_tdo;
  logic [63:0]  scan_out;

  // Test inputs held idle, every other port on its own name
  whelk_l1d dut (
    .tap_tms  (1'b1),
    .tap_tdi  (1'b0),
    .scan_in  (64'd0),
    .scan_en  (1'b0),
    .*
  );

  // ==========================================================================
  // Port drivers, L2 and AHB master
  // ==========================================================================
  whelk_tb_port #(.PORT(0)) u_port0 (
    .req_valid (ls0_req_valid),
    .req_ready (ls0_req_ready),
    .req_addr  (ls0_req_addr),
    .req_pc    (ls0_req_pc),
    .req_id    (ls0_req_id),
    .req_op    (ls0_req_op),
    .req_data  (ls0_req_data),
    .req_be    (ls0_req_be),
    .rsp_valid (ls0_rsp_valid),
    .rsp_id    (ls0_rsp_id),
    .rsp_op    (ls0_rsp_op),
    .rsp_data  (ls0_rsp_data),
    .rsp_err   (ls0_rsp_err)
  );

  whelk_tb_port #(.PORT(1)) u_port1 (
    .req_valid (ls1_req_valid),
    .req_ready (ls1_req_ready),
    .req_addr  (ls1_req_addr),
    .req_pc    (ls1_req_pc),
    .req_id    (ls1_req_id),
    .req_op    (ls1_req_op),
    .req_data  (ls1_req_data),
    .req_be    (ls1_req_be),
    .rsp_valid (ls1_rsp_valid),
    .rsp_id    (ls1_rsp_id),
    .rsp_op    (ls1_rsp_op),
    .rsp_data  (ls1_rsp_data),
    .rsp_err   (ls1_rsp_err)
  );

  whelk_tb_l2 u_l2 (
    .miss_valid   (l2_miss_valid),
    .miss_write   (l2_miss_write),
    .miss_addr    (l2_miss_addr),
    .miss_sectors (l2_miss_sectors),
    .miss_data    (l2_miss_data),
    .miss_be      (l2_miss_be),
    .miss_tag     (l2_miss_tag),
    .miss_credit  (l2_miss_credit),
    .fill_valid   (l2_fill_valid),
    .fill_tag     (l2_fill_tag),
    .fill_sector  (l2_fill_sector),
    .fill_data    (l2_fill_data),
    .fill_credit  (l2_fill_credit),
    .link_up      (l2_link_up)
  );

  whelk_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  initial scoreboard = new();

  function automatic void fail(string message);
    scoreboard.fail(message);
  endfunction

  // ==========================================================================
  // Core-clock cycle: monitors, L2, drivers, then the counts
  // ==========================================================================
  bit     counting        = 0;
  int     dry [2]         = '{0, 0};
  int     fills           = 0;
  int     reads           = 0;
  int     hit_reads       = 0;
  int     hit_answers     = 0;
  longint hit_latency     = 0;
  longint hit_latency_max = 0;

  always @(negedge clk) begin
    scoreboard.cycle = cycle;
    u_port0.monitor(cycle);
    u_port1.monitor(cycle);
    u_l2.step(cycle);
    u_port0.drive(cycle);
    u_port1.drive(cycle);
    if (counting) begin
      if (l2_fill_valid === 1'b1 && l2_fill_tag[7:5] == 3'(bank)) fills++;
      if (l2_miss_valid === 1'b1 && l2_miss_write === 1'b0) begin
        reads++;
        if (l2_miss_addr[32:8] >= HIT_TAG && l2_miss_addr[32:8] < HIT_TAG + WAYS) hit_reads++;
      end
      if (ls1_rsp_valid === 1'b1) begin
        hit_answers++;
        hit_latency += u_port1.last_latency;
        if (u_port1.last_latency > hit_latency_max) hit_latency_max = u_port1.last_latency;
      end
      if (depth(0) == 0 && miss_every == 0) dry[0]++;
      if (depth(1) == 0) dry[1]++;
    end
  end

  // Counts of the rules checker bound into the bank
  typedef struct {
    longint cycles;
    longint entry_held;
    longint entry_held_free;
    longint hits;
    longint held_hits;
    longint held_hit_cycles;
    longint free_held_hits;
    int     held_hit_max;
    longint whole_allocations;
    longint cut_loads;
    longint entry_replays;
  } rules_t;

  `define WHELK_RULES(SCOPE) '{SCOPE.cycles, SCOPE.entry_held, SCOPE.entry_held_free, SCOPE.hits, \
    SCOPE.held_hits, SCOPE.held_hit_cycles, SCOPE.free_held_hits, SCOPE.held_hit_max, SCOPE.whole_allocations, SCOPE.cut_loads, SCOPE.entry_replays}

  function automatic rules_t rules_of(int bank_index);
    case (bank_index)
      0:       return `WHELK_RULES(dut.u_bank_0.u_rules);
      1:       return `WHELK_RULES(dut.u_bank_1.u_rules);
      2:       return `WHELK_RULES(dut.u_bank_2.u_rules);
      3:       return `WHELK_RULES(dut.u_bank_3.u_rules);
      4:       return `WHELK_RULES(dut.u_bank_4.u_rules);
      5:       return `WHELK_RULES(dut.u_bank_5.u_rules);
      6:       return `WHELK_RULES(dut.u_bank_6.u_rules);
      default: return `WHELK_RULES(dut.u_bank_7.u_rules);
    endcase
  endfunction

  `undef WHELK_RULES

  function automatic int depth(int port);
    return port == 0 ? u_port0.depth() : u_port1.depth();
  endfunction

  function automatic void load(int port, logic [39:0] addr);
    if (port == 0) void'(u_port0.push(OP_LOAD, addr, 8'h5A, '0, '0));
    else void'(u_port1.push(OP_LOAD, addr, 8'h5A, '0, '0));
  endfunction

  function automatic logic [39:0] make_addr(logic [24:0] tag, int set, int bank_index, int sector);
    return {tag, 5'(set), 3'(bank_index), 2'(sector), 5'd0};
  endfunction

  // ==========================================================================
  // Watchdog and end of run
  // ==========================================================================
  initial begin : watchdog
    #1;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: run still going at %0d ns", watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    $display("summary: cycles %0d, accepted %0d/%0d, responses %0d/%0d, L2 reads %0d (whole %0d), fills %0d",
             cycle, u_port0.accepts, u_port1.accepts, u_port0.responses, u_port1.responses,
             u_l2.reads, u_l2.reads_whole, u_l2.fills_sent);
    if (scoreboard.errors == 0) $display("BENCH PASS");
    else $error("BENCH FAIL %0d errors", scoreboard.errors);
    $finish;
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  task automatic power_on();
    #(0.1);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n         = 1'b1;
        u_port0.armed = 1;
        u_port1.armed = 1;
        u_l2.armed    = 1;
      end
      begin
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
      begin
        @(posedge tck);
        @(negedge tck);
        trst_n = 1'b1;
      end
    join
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    int resp;
    u_ahb.write(addr, data, resp);
    if (resp != 0) fail($sformatf("AHB write %03h: response %0d", addr, resp));
  endtask

  task automatic set_thresholds(int dense, int sparse, int line);
    logic [31:0] status;
    int          resp;
    int          count = 0;
    reg_write(REG_THRESH, {13'd0, 3'(line), 5'd0, 3'(sparse), 5'd0, 3'(dense)});
    #(60.0);
    do begin
      u_ahb.read(REG_STATUS, status, resp);
      count++;
    end while (status[17] !== 1'b1 && count < 200);
    if (status[17] !== 1'b1) fail("STATUS configuration-current bit never set");
    #(150.0);
  endtask

  task automatic wait_ready(int limit = 3000);
    int count = 0;
    while ((ls0_req_ready !== 1'b1 || ls1_req_ready !== 1'b1) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (count >= limit) fail("ls*_req_ready did not rise after reset");
  endtask

  task automatic wait_quiet(int limit = 20000);
    int quiet = 0;
    int count = 0;
    while (quiet < 24) begin
      @(posedge clk);
      count++;
      if (u_port0.idle() && u_port1.idle() && u_l2.pending_fills() == 0) quiet++;
      else quiet = 0;
      if (count > limit) begin
        fail($sformatf("not quiet after %0d cycles: queued %0d/%0d, fills %0d", limit,
                       u_port0.depth(), u_port1.depth(), u_l2.pending_fills()));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  whelk_random rng = new(64'd11);

  // A whole-line load that replays as a no-install miss
  // Sector misses to four new lines of one set take every way of it and the
  // rest of the entries, with their fills held. A whole-line load to a fifth
  // line of the set then finds no victim and no free entry and replays. The
  // first fill frees a way, so the load comes back as an install of four
  // sectors, and a wait that ended at one free entry would replay it again.
  // Where loads wait at issue for an entry, the load waits there instead.
  task automatic no_install_replay();
    int     entries = dut.u_bank_0.MSHR_ENTRIES;
    int     set     = MISS_SETS - 1;
    rules_t earlier;
    rules_t later;
    set_thresholds(7, 1, 7);
    u_l2.hold = 1;
    for (int way = 0; way < WAYS; way++) load(0, make_addr(WAIT_TAG + 25'(way), set, bank, 0));
    for (int line = 0; line < entries - WAYS; line++)
      load(0, make_addr(WAIT_TAG + 25'(WAYS), line % set, bank, line / set));
    repeat (200) @(posedge clk);
    if (u_l2.pending_fills() != entries)
      fail($sformatf("no-install replay: %0d reads held, expected %0d", u_l2.pending_fills(), entries));
    set_thresholds(3, 1, 0);
    earlier = rules_of(bank);
    load(0, make_addr(WAIT_TAG + 25'(WAYS + 1), set, bank, 1));
    repeat (50) @(posedge clk);
    later = rules_of(bank);
    if (later.entry_replays == earlier.entry_replays && !entry_wait)
      fail("no-install replay: the whole-line load to a set with every way pending did not replay");
    u_l2.hold = 0;
    wait_quiet();
  endtask

  // Every way of the upper sets holds a whole line. Each sector is loaded,
  // so that a fetch cut to one sector still leaves the line whole.
  task automatic warm();
    for (int sector = 0; sector < SECTORS; sector++)
      for (int line = 0; line < MISS_SETS * WAYS; line++) begin
        while (depth(1) >= 4) @(posedge clk);
        load(1, make_addr(HIT_TAG + 25'(line / MISS_SETS), MISS_SETS + line % MISS_SETS, bank, sector));
      end
    wait_quiet();
  endtask

  function automatic void miss(int line);
    load(0, make_addr(MISS_TAG + 25'(line / MISS_SETS), line % MISS_SETS, bank, 0));
  endfunction

  // Port 0 keeps four misses to new lines queued, or queues one every
  // +miss_every cycles, and port 1 keeps four hits to random sectors of the
  // warm lines queued
  task automatic stream(output rules_t start, output rules_t stop);
    int next = 0;
    for (int i = 0; i < lead + window; i++) begin
      if (i == lead) begin
        start = rules_of(bank);
        $display("window: cycles %0d to %0d", cycle, cycle + window - 1);
        counting = 1;
      end
      if (miss_every == 0) begin
        while (depth(0) < 4) miss(next++);
      end else if (i % miss_every == 0 && depth(0) < 4) begin
        miss(next++);
      end
      while (depth(1) < 4)
        load(1, make_addr(HIT_TAG + 25'(rng.below(WAYS)), MISS_SETS + rng.below(MISS_SETS), bank, rng.below(SECTORS)));
      @(posedge clk);
    end
    stop     = rules_of(bank);
    counting = 0;
  endtask

  task automatic report(rules_t start, rules_t stop);
    longint hits       = stop.hits - start.hits;
    longint held       = stop.held_hit_cycles - start.held_hit_cycles;
    longint held_hits  = stop.held_hits - start.held_hits;
    longint entry_held = stop.entry_held - start.entry_held;
    longint held_free  = stop.entry_held_free - start.entry_held_free;
    longint free_hits  = stop.free_held_hits - start.free_held_hits;
    longint cycles     = stop.cycles - start.cycles;
    $display("hit_through: bank %0d, L %0d, %0d cycles: %0d hits, %0d answers on port 1, %0d fills, %0d L2 reads",
             bank, latency, cycles, hits, hit_answers, fills, reads);
    $display("hit_through: %0d whole-line allocations, %0d replays for entries, %0d cut loads",
             stop.whole_allocations - start.whole_allocations, stop.entry_replays - start.entry_replays,
             stop.cut_loads - start.cut_loads);
    if (hit_reads != 0) fail($sformatf("%0d L2 reads of the warm lines in the window", hit_reads));
    foreach (dry[port])
      if (dry[port] != 0) fail($sformatf("port %0d ran out of loads for %0d cycles of the window", port, dry[port]));
    if (fills == 0) fail("no fill in the window, the miss stream never ran");
    if (!entry_wait && held_hits != 0)
      fail($sformatf("%0d of %0d hits waited for the MSHR entry check, %0d cycles in all", held_hits, hits, held));
    if (!entry_wait && entry_held != 0)
      fail($sformatf("a load was held by the entry check in %0d cycles of the window", entry_held));
    if (free_hits != 0)
      fail($sformatf("%0d of %0d hits waited for the MSHR entry check with an entry expected free", free_hits, hits));
    if (held_free != 0)
      fail($sformatf("a load was held by the entry check with an entry expected free in %0d cycles of the window",
                     held_free));
    $display("FIGURE hit_through_hits_per_cycle %0.3f hits=%0d cycles=%0d", real'(hits) / real'(cycles), hits, cycles);
    $display("FIGURE hit_through_held_cycles %0d hits_held=%0d run_max=%0d with_entry=%0d", held, held_hits,
             stop.held_hit_max, free_hits);
    $display("FIGURE hit_through_hit_latency_cycles %0.1f max=%0d", hit_answers == 0 ? 0.0 :
             real'(hit_latency) / real'(hit_answers), hit_latency_max);
    $display("FIGURE hit_through_fill_bytes_per_cycle %0.2f", real'(fills) * 32.0 / real'(cycles));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    rules_t start;
    rules_t stop;
    void'($value$plusargs("bank=%d", bank));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("miss_every=%d", miss_every));
    entry_wait = $test$plusargs("load_entry_wait");
    $display("run bank %0d L %0d window %0d lead %0d miss every %0d load entry wait %0d", bank, latency, window, lead,
             miss_every, entry_wait);
    if (bank < 0 || bank >= BANKS) fail($sformatf("bank %0d out of range", bank));
    if (latency < 1) fail("L2 latency below one cycle");
    if (window < 1000) fail($sformatf("window of %0d cycles, shorter than 1,000", window));
    if (miss_every < 0) fail($sformatf("miss interval %0d below zero", miss_every));

    if (scoreboard.errors == 0) begin
      // Fixed latency, a credit every cycle up to 64 held
      u_l2.latency_min    = latency;
      u_l2.latency_max    = latency;
      u_l2.credit_limit   = 64;
      u_l2.credit_percent = 100;
      power_on();
      wait_ready();

      // A line threshold of zero fetches every miss whole and sets req_whole
      // on every load, the hits included
      set_thresholds(3, 1, 0);
      no_install_replay();
      warm();

      stream(start, stop);
      report(start, stop);
      wait_quiet();
      scoreboard.final_check();
    end
    finish_run();
  end

endmodule
