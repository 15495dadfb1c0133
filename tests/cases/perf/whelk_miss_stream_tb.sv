// ---------------------------------------------------------------------------
// whelk_miss_stream_tb.sv  Miss bandwidth of one or two banks
// ---------------------------------------------------------------------------
module whelk_miss_stream_tb;

  import whelk_pkg::*;
  import whelk_ref_pkg::*;

  localparam logic [11:0] REG_THRESH = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h00C;

  localparam real CLK_HIGH_NS = 0.454;
  localparam real CLK_LOW_NS  = 0.455;
  localparam real HCLK_NS     = 2.5;
  localparam real TCK_NS      = 20.0;

  // Tag-port cycles a sector: the allocation, the tag word of an absent
  // line, and the fill's read and write; a whole line shares one allocation
  // and tag word among four sectors
  localparam real PORT_CYCLES_PRESENT = 3.0;
  localparam real PORT_CYCLES_ABSENT  = 4.0;
  localparam real PORT_CYCLES_WHOLE   = 2.5;

  // Cycles of an entry's round trip besides the L2 latency, for the bank at
  // the west end of the miss bus; each stop further east takes one off
  localparam int  TRIP_CYCLES = 17;

  // Bank stops on the miss bus from west to east
  localparam int  STOP_ORDER [BANKS] = '{0, 4, 1, 5, 2, 6, 3, 7};

  // ==========================================================================
  // Settings
  // ==========================================================================
  string  kind        = "";
  int     bank [2]    = '{-1, -1};
  int     latency     = -1;
  int     window      = -1;
  int     lead        = 200;
  int     credit_rate = 100;
  int     whole_line  = 0;
  int     max_cut     = -1;
  int     mshr_entries;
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
  bit     streaming        = 0;
  bit     counting         = 0;
  longint fill_cycles [BANKS][$];
  longint window_start     = 0;
  int     in_use [2][$];
  int     dry [2]          = '{0, 0};
  int     no_credit        = 0;
  int     expected_sectors = 1;
  int     reads [2]        = '{0, 0};
  int     cut_reads [2]    = '{0, 0};
  int     cut_loads [BANKS] = '{default: 0};

  always @(negedge clk) begin
    scoreboard.cycle = cycle;
    u_port0.monitor(cycle);
    u_port1.monitor(cycle);
    u_l2.step(cycle);
    u_port0.drive(cycle);
    u_port1.drive(cycle);
    if (counting) begin
      if (l2_fill_valid === 1'b1) fill_cycles[l2_fill_tag[7:5]].push_back(cycle);
      if (dut.u_miss_head.count_next != '0 && !dut.u_miss_head.credit_left) no_credit++;
      for (int port = 0; port < 2; port++)
        if (bank[port] >= 0) begin
          if (depth(port) == 0) dry[port]++;
          in_use[port].push_back(entries_in_use(bank[port]));
        end
    end
    if (streaming && l2_miss_valid === 1'b1 && l2_miss_write === 1'b0) begin
      reads[counting]++;
      if (popcount4(l2_miss_sectors) != expected_sectors) cut_reads[counting]++;
      if (kind == "whole" && whole_line == 0 && popcount4(l2_miss_sectors) < SECTORS) cut_loads[l2_miss_tag[7:5]]++;
    end
  end

  // MSHR entries held and the miss port's credits, read inside the design
  function automatic int entries_in_use(int bank_index);
    case (bank_index)
      0:       return $countones(dut.u_bank_0.u_mshr.valid_q);
      1:       return $countones(dut.u_bank_1.u_mshr.valid_q);
      2:       return $countones(dut.u_bank_2.u_mshr.valid_q);
      3:       return $countones(dut.u_bank_3.u_mshr.valid_q);
      4:       return $countones(dut.u_bank_4.u_mshr.valid_q);
      5:       return $countones(dut.u_bank_5.u_mshr.valid_q);
      6:       return $countones(dut.u_bank_6.u_mshr.valid_q);
      default: return $countones(dut.u_bank_7.u_mshr.valid_q);
    endcase
  endfunction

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
    if (scoreboard.errors == 0) begin
      $display("PERF PASS");
      $finish;
    end
    $error("PERF FAIL %0d errors", scoreboard.errors);
    $finish;
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  // All three resets at their minimum lengths, each from a falling edge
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

  // The core takes the thresholds with the next configuration transfer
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
  // Streams
  // ==========================================================================
  // Lines of a bank: line j of port p has set j mod 32, and its tag counts up
  // from a base of the port's own
  function automatic logic [39:0] line_addr(int port, int line, int sector);
    return make_addr(25'h40_0000 + 25'(port * 25'h10_0000) + 25'(line / SETS), line % SETS, bank[port], sector);
  endfunction

  // Loads a port's stream makes before its supply ends, -1 for none
  function automatic int supply();
    if (kind == "present") return (SECTORS - 1) * SETS * WAYS;
    return -1;
  endfunction

  // The n-th load of a stream
  function automatic logic [39:0] stream_addr(int port, int n);
    int lines = SETS * WAYS;
    if (kind == "present") return line_addr(port, n % lines, 1 + n / lines);
    return line_addr(port, n, kind == "whole" ? 0 : n % SECTORS);
  endfunction

  function automatic real tag_port_bound();
    if (kind == "present") return 32.0 / PORT_CYCLES_PRESENT;
    if (kind == "absent")  return 32.0 / PORT_CYCLES_ABSENT;
    return 32.0 / PORT_CYCLES_WHOLE;
  endfunction

  function automatic int stop_of(int bank_index);
    foreach (STOP_ORDER[k])
      if (STOP_ORDER[k] == bank_index) return k;
    return -1;
  endfunction

  // Every line of each streaming bank holds sector 0 alone
  task automatic warm();
    for (int line = 0; line < SETS * WAYS; line++)
      for (int port = 0; port < 2; port++)
        if (bank[port] >= 0) begin
          while (depth(port) >= 4) @(posedge clk);
          load(port, line_addr(port, line, 0));
        end
    wait_quiet();
  endtask

  // Each port keeps four loads queued, from the first cycle to the end of
  // the window
  task automatic stream();
    int next [2] = '{0, 0};
    int limit    = supply();
    streaming = 1;
    for (int i = 0; i < lead + window; i++) begin
      if (i == lead) begin
        foreach (fill_cycles[b]) fill_cycles[b].delete();
        window_start = cycle;
        $display("window: cycles %0d to %0d", cycle, cycle + window - 1);
        counting = 1;
      end
      for (int port = 0; port < 2; port++)
        while (bank[port] >= 0 && depth(port) < 4 && (limit < 0 || next[port] < limit))
          load(port, stream_addr(port, next[port]++));
      @(posedge clk);
    end
    counting  = 0;
    streaming = 0;
  endtask

  // Cut loads
  // Only a whole stream at a line threshold of 0 sets req_whole on every
  // load, and each of its loads goes to a new absent line, so every sector
  // is missing and a read of fewer is a cut. No other stream counts any.
  // Reads from the stream's start count, and +max_cut_loads fails a bank
  // with more.
  function automatic void cut_check(int bank_index, string name);
    $display("FIGURE %s_cut_loads %0d", name, cut_loads[bank_index]);
    if (max_cut >= 0 && cut_loads[bank_index] > max_cut)
      fail($sformatf("bank %0d: %0d cut loads, more than %0d", bank_index, cut_loads[bank_index], max_cut));
  endfunction

  // Fills come in bursts of up to one an entry while the MSHRs limit the
  // stream, so a fixed window would count one burst more or less by its
  // phase. The rate is taken from the first fill of the window to the last
  // one that lies a whole number of MSHR_ENTRIES fills after it.
  task automatic report();
    if (no_credit != 0)
      fail($sformatf("a miss message waited for a credit in %0d cycles of the window", no_credit));

    // A whole-line load that finds too few free entries fetches one sector
    if (kind == "whole") begin
      $display("stream: sector-only reads %0d of %0d before the window, %0d of %0d in it",
               cut_reads[0], reads[0], cut_reads[1], reads[1]);
      if (cut_reads[1] != 0)
        fail($sformatf("%0d of %0d reads in the window fetched less than the whole line", cut_reads[1], reads[1]));
    end
    for (int port = 0; port < 2; port++)
      if (bank[port] >= 0) begin
        int     count = fill_cycles[bank[port]].size();
        int     span  = count == 0 ? 0 : mshr_entries * ((count - 1) / mshr_entries);
        int     trip  = latency + TRIP_CYCLES - stop_of(bank[port]);
        real    mshr  = real'(mshr_entries) * 32.0 / real'(trip);
        real    bound = mshr < tag_port_bound() ? mshr : tag_port_bound();
        longint first;
        longint last;
        longint held = 0;
        real    rate;
        string  name  = $sformatf("miss_stream_%s_bank%0d_L%0d", kind, bank[port], latency);
        if (bank[1 - port] >= 0) name = $sformatf("%s_with_bank%0d", name, bank[1 - port]);
        cut_check(bank[port], name);
        if (span == 0) begin
          fail($sformatf("bank %0d: %0d fills in the window, fewer than %0d", bank[port], count, mshr_entries + 1));
          continue;
        end
        first = fill_cycles[bank[port]][0];
        last  = fill_cycles[bank[port]][span];
        rate  = real'(span) * 32.0 / real'(last - first);
        for (longint c = first; c < last; c++) held += in_use[port][c - window_start];
        $display("stream %s: %0d fills in the window, %0d from cycle %0d to %0d", name, count, span, first, last);
        $display("stream %s: round trip %0d cycles, MSHR bound %0.2f, tag-port bound %0.2f", name, trip, mshr,
                 tag_port_bound());
        if (dry[port] != 0) begin
          fail($sformatf("port %0d ran out of loads for %0d cycles of the window, the stream never reached its end",
                         port, dry[port]));
          continue;
        end
        $display("FIGURE %s_bytes_per_cycle %0.2f bound=%0.2f share=%0.1f%%", name, rate, bound,
                 100.0 * rate / bound);
        $display("FIGURE %s_entry_cycles held=%0.1f idle=%0.1f", name, real'(held) / real'(span),
                 real'(longint'(mshr_entries) * (last - first) - held) / real'(span));
      end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    void'($value$plusargs("kind=%s", kind));
    void'($value$plusargs("bank0=%d", bank[0]));
    void'($value$plusargs("bank1=%d", bank[1]));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("credit_percent=%d", credit_rate));
    void'($value$plusargs("whole_line=%d", whole_line));
    void'($value$plusargs("max_cut_loads=%d", max_cut));
    mshr_entries = dut.u_bank_0.MSHR_ENTRIES;
    $display("run kind %s banks %0d %0d L %0d window %0d lead %0d credit percent %0d MSHR_ENTRIES %0d cut limit %0d",
             kind, bank[0], bank[1], latency, window, lead, credit_rate, mshr_entries, max_cut);
    if (!(kind inside {"present", "absent", "whole"})) fail($sformatf("unknown stream kind '%s'", kind));
    if (bank[0] < 0 && bank[1] < 0) fail("no bank given (+bank0, +bank1)");
    foreach (bank[port])
      if (bank[port] >= BANKS) fail($sformatf("bank %0d out of range", bank[port]));
    if (bank[0] >= 0 && bank[0] == bank[1]) fail("both ports on one bank");
    if (latency < 1) fail("no L2 latency given (+latency)");
    if (window < 1) fail("no window given (+window)");
    if (credit_rate < 1 || credit_rate > 100) fail($sformatf("credit percent %0d out of range", credit_rate));
    if (whole_line < 0 || whole_line > 7) fail($sformatf("line threshold %0d out of range", whole_line));
    if (scoreboard.errors != 0) finish_run();

    // Fixed latency, and by default a credit every cycle up to 64 held
    u_l2.latency_min    = latency;
    u_l2.latency_max    = latency;
    u_l2.credit_limit   = 64;
    u_l2.credit_percent = credit_rate;
    power_on();
    wait_ready();

    // Sector-only fetches: no record is dense enough to raise a counter
    // from its reset value to the line threshold. Whole lines: a threshold
    // of zero, the default, takes every counter.
    if (kind == "whole") begin
      expected_sectors = SECTORS;
      set_thresholds(3, 1, whole_line);
    end else begin
      scoreboard.sector_only = 1;
      set_thresholds(7, 1, 7);
    end
    if (kind == "present") warm();

    stream();
    report();
    wait_quiet();
    scoreboard.final_check();
    finish_run();
  end

endmodule
