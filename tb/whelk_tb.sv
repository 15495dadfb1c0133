// ---------------------------------------------------------------------------
// whelk_tb.sv  Self-checking top-level testbench of Whelk-L1D
// ---------------------------------------------------------------------------
module whelk_tb;

  import whelk_pkg::*;
  import whelk_ref_pkg::*;

  // ==========================================================================
  // Register map and codes
  // ==========================================================================
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_THRESH   = 12'h004;
  localparam logic [11:0] REG_BANK_EN  = 12'h008;
  localparam logic [11:0] REG_STATUS   = 12'h00C;
  localparam logic [11:0] REG_PRED_IDX = 12'h010;
  localparam logic [11:0] REG_PRED_VAL = 12'h014;

  localparam logic [31:0] THRESH_RESET = 32'h0004_0103;
  localparam logic [31:0] THRESH_MASK  = 32'h0007_0707;
  localparam logic [31:0] STATUS_CFG   = 32'h0002_0000;
  localparam logic [31:0] STATUS_BANKS = 32'h0000_FF00;

  localparam int          OKAY         = 0;
  localparam int          ERROR        = 1;

  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_BIST      = 4'b1000;
  localparam logic [3:0]  IR_SCAN      = 4'b1001;
  localparam logic [3:0]  IR_BYPASS    = 4'b1111;
  localparam int          BIST_LEN     = 579;

  localparam int          GEN_OFF      = 0;
  localparam int          GEN_RANDOM   = 1;
  localparam int          GEN_WORKLOAD = 2;
  localparam int          GEN_SAME     = 3;
  localparam int          GEN_STREAM   = 4;

  // Load hit latency with its bank and port otherwise idle, from the
  // specification's hit pipeline table
  localparam int          HIT_LATENCY  = 10;

  // Miss bandwidth: entries at the default MSHR_ENTRIES, fixed L2 latency
  localparam int          MSHR_ENTRIES   = 12;
  localparam int          MISS_L2_CYCLES = 30;
  localparam int          MISS_WINDOW    = 1200;
  localparam int          STREAM_WINDOW  = 1200;

  // Ways of leaving test mode
  localparam int          LEAVE_SCAN_SETUP = 0;
  localparam int          LEAVE_TRST       = 1;
  localparam int          LEAVE_TLR        = 2;

  // Rising clk edges from the release of rst_n to the edge that raises l2_link_up
  localparam int          LINK_UP_CYCLES = 36;

  // Cycles that a bank fill credit is away, from the specification's fill
  // credit loop table
  localparam int          FILL_LOOP_CYCLES = 8;

  // Cycles by which the core may use a configuration write before STATUS[17]
  // reads 1: 4 hclk cycles for the acknowledge's synchronizer, 1 for the
  // STATUS bit, 1 for the read data register and 3 for one STATUS read of
  // the register master (22.5 ns, 25 cycles), and 2 for the core's
  // acknowledge and the probe's predictor lookup
  localparam int          CFG_AHEAD_CYCLES = 27;

  localparam real         HCLK_NS      = 2.5;
  localparam real         TCK_NS       = 20.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real    period_ns   = 0.909;
  real    clk_high_ns = 0.454;
  real    clk_low_ns  = 0.455;
  logic   clk         = 1'b0;
  logic   hclk        = 1'b0;
  logic   tck         = 1'b0;
  logic   rst_n       = 1'b1;
  logic   hresetn     = 1'b1;
  logic   trst_n      = 1'b1;
  bit     clocks_run  = 1'b0;
  longint cycle       = 0;
  longint hcycle      = 0;

  initial begin : clock_setup
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps   = int'(period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    clocks_run  = 1'b1;
  end

  initial begin : clk_gen
    wait (clocks_run);
    forever begin
      #(clk_low_ns)  clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The fabric and TAP clocks start at offsets of their own
  initial begin : hclk_gen
    #(0.37);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  initial begin : tck_gen
    #(3.1);
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  always @(posedge clk)  cycle  <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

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
  logic         tap_tms, tap_tdi, tap_tdo;
  logic [63:0]  scan_in  = '0;
  logic [63:0]  scan_out;
  logic         scan_en  = 1'b0;

  whelk_l1d dut (
    .clk             (clk),
    .hclk            (hclk),
    .tck             (tck),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .trst_n          (trst_n),
    .ls0_req_valid   (ls0_req_valid),
    .ls0_req_ready   (ls0_req_ready),
    .ls0_req_addr    (ls0_req_addr),
    .ls0_req_pc      (ls0_req_pc),
    .ls0_req_id      (ls0_req_id),
    .ls0_req_op      (ls0_req_op),
    .ls0_req_data    (ls0_req_data),
    .ls0_req_be      (ls0_req_be),
    .ls1_req_valid   (ls1_req_valid),
    .ls1_req_ready   (ls1_req_ready),
    .ls1_req_addr    (ls1_req_addr),
    .ls1_req_pc      (ls1_req_pc),
    .ls1_req_id      (ls1_req_id),
    .ls1_req_op      (ls1_req_op),
    .ls1_req_data    (ls1_req_data),
    .ls1_req_be      (ls1_req_be),
    .ls0_rsp_valid   (ls0_rsp_valid),
    .ls0_rsp_id      (ls0_rsp_id),
    .ls0_rsp_op      (ls0_rsp_op),
    .ls0_rsp_data    (ls0_rsp_data),
    .ls0_rsp_err     (ls0_rsp_err),
    .ls1_rsp_valid   (ls1_rsp_valid),
    .ls1_rsp_id      (ls1_rsp_id),
    .ls1_rsp_op      (ls1_rsp_op),
    .ls1_rsp_data    (ls1_rsp_data),
    .ls1_rsp_err     (ls1_rsp_err),
    .l2_miss_valid   (l2_miss_valid),
    .l2_miss_write   (l2_miss_write),
    .l2_miss_addr    (l2_miss_addr),
    .l2_miss_sectors (l2_miss_sectors),
    .l2_miss_data    (l2_miss_data),
    .l2_miss_be      (l2_miss_be),
    .l2_miss_tag     (l2_miss_tag),
    .l2_miss_credit  (l2_miss_credit),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_tag     (l2_fill_tag),
    .l2_fill_sector  (l2_fill_sector),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_credit  (l2_fill_credit),
    .l2_link_up      (l2_link_up),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en)
  );

  // ==========================================================================
  // Port drivers, L2, AHB master and TAP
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

  // The register master follows clk while the fabric runs on it in test mode
  bit   ahb_on_clk = 0;
  logic ahb_clock;
  assign ahb_clock = ahb_on_clk ? clk : hclk;

  whelk_tb_ahb u_ahb (
    .hclk      (ahb_clock),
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

  whelk_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       test_name      = "random";
  int          seed           = 1;
  whelk_random rng            = new(64'd1);
  longint      watchdog_ns    = 20000;
  bit          finishing      = 0;

  // Core reset bookkeeping
  bit          core_ever_reset = 0;
  int          core_low_edges  = 0;
  longint      core_release    = 0;
  bit          link_pending    = 0;
  longint      link_delay      = 0;
  longint      link_delay_max  = 0;
  longint      link_delay_min  = 1000;
  bit          link_late_told  = 0;
  bit          ready_watch [2] = '{0, 0};
  longint      ready_rise  [2] = '{0, 0};
  bit          ready_queued[2] = '{0, 0};
  bit          test_mode_on    = 0;
  bit          mode_fell       = 0;

  // Fabric reset bookkeeping
  int          fabric_low_edges = 0;
  logic [7:0]  banks_written    = 8'hFF;
  int          last_pred_index  = -1;

  // BIST holds ready low
  bit          hold_ready_low   = 0;

  // Workload measurement
  bit          measuring        = 0;
  longint      window_cycles    = 0;
  longint      window_sectors   = 0;
  int          window_reads     = 0;
  longint      figure_latency   = 0;

  // Fills counted per bank
  bit          counting_fills   = 0;
  int          fill_count [8]   = '{default: 0};

  // Cycles of the fill credits returned to the L2
  bit          timing_credits   = 0;
  longint      credit_cycles [$];

  // Sector masks of the L2 reads, by line
  bit          logging_reads    = 0;
  logic [3:0]  read_mask [logic [32:0]];

  initial scoreboard = new();

  function automatic void fail(string message);
    scoreboard.fail(message);
  endfunction

  // A reset has no effect in test mode, so its edges count from the fall of test_mode
  always @(posedge clk)  core_low_edges   <= (rst_n === 1'b0 && !test_mode_on)   ? core_low_edges + 1   : 0;
  always @(posedge hclk) fabric_low_edges <= (hresetn === 1'b0 && !test_mode_on) ? fabric_low_edges + 1 : 0;

  // ==========================================================================
  // Core-clock cycle: checks, monitors, L2, drivers, in that order
  // ==========================================================================
  always @(negedge clk) begin
    scoreboard.cycle = cycle;
    core_checks();
    u_port0.monitor(cycle);
    u_port1.monitor(cycle);
    u_l2.step(cycle);
    u_port0.drive(cycle);
    u_port1.drive(cycle);
    if (measuring) begin
      window_cycles++;
      window_sectors += longint'(ls0_rsp_valid === 1'b1) + longint'(ls1_rsp_valid === 1'b1);
      if (l2_miss_valid === 1'b1 && l2_miss_write === 1'b0) window_reads++;
    end
    if (counting_fills && l2_fill_valid === 1'b1) fill_count[l2_fill_tag[7:5]]++;
    if (timing_credits && l2_fill_credit === 1'b1) credit_cycles.push_back(cycle);
    if (logging_reads && l2_miss_valid === 1'b1 && l2_miss_write === 1'b0) read_mask[l2_miss_addr] = l2_miss_sectors;
    if (scoreboard.errors > 40 && !finishing) finish_run();
  end

  // Fabric outputs come from flip-flops, so in test mode they move only at a rising clk edge
  bit ahb_edge_check = 0;

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata)
    if (ahb_edge_check && clk !== 1'b1)
      fail($sformatf("test mode: AHB outputs changed at %0t with clk low", $realtime));

  task automatic core_checks();
    if (test_mode_on) return;
    if (rst_n === 1'b0) begin
      if ((core_ever_reset || core_low_edges >= 1) && l2_link_up !== 1'b0)
        fail("l2_link_up not low while rst_n is asserted");
      if (core_low_edges >= 2) begin
        if (ls0_req_ready !== 1'b0 || ls1_req_ready !== 1'b0) fail("ls*_req_ready not low in reset");
        if (ls0_rsp_valid !== 1'b0 || ls1_rsp_valid !== 1'b0) fail("response valid in reset");
        if (l2_miss_valid !== 1'b0) fail("l2_miss_valid in reset");
        if (l2_fill_credit !== 1'b0) fail("l2_fill_credit in reset");
      end
      return;
    end
    if (!core_ever_reset) return;

    if ($isunknown({ls0_req_ready, ls1_req_ready, l2_link_up}))
      fail("ready or l2_link_up unknown after reset");
    if (link_pending && l2_link_up === 1'b1) begin
      link_pending = 0;
      link_delay   = cycle - core_release;
      if (link_delay > link_delay_max) link_delay_max = link_delay;
      if (link_delay < link_delay_min) link_delay_min = link_delay;
      if (link_delay != LINK_UP_CYCLES)
        fail($sformatf("l2_link_up rose %0d cycles after reset, expected %0d", link_delay, LINK_UP_CYCLES));
    end
    if (link_pending && cycle - core_release > 400 && !link_late_told) begin
      fail("l2_link_up did not rise within 400 cycles of reset");
      link_late_told = 1;
    end
    if (!link_pending && l2_link_up !== 1'b1) fail("l2_link_up fell with rst_n high");
    if ((ls0_req_ready === 1'b1 || ls1_req_ready === 1'b1) && l2_link_up !== 1'b1)
      fail("ls*_req_ready high before l2_link_up");
    if (hold_ready_low && (ls0_req_ready === 1'b1 || ls1_req_ready === 1'b1))
      fail("ls*_req_ready high while BIST holds the ports");
    if (ready_watch[0] && ls0_req_ready === 1'b1) begin
      ready_watch[0]  = 0;
      ready_rise[0]   = cycle;
      ready_queued[0] = u_port0.depth() != 0;
    end
    if (ready_watch[1] && ls1_req_ready === 1'b1) begin
      ready_watch[1]  = 0;
      ready_rise[1]   = cycle;
      ready_queued[1] = u_port1.depth() != 0;
    end
  endtask

  // ==========================================================================
  // Watchdog and end of run
  // ==========================================================================
  // About three times each run's own length in simulated time
  initial begin : watchdog
    #1;
    case (test_name)
      "workload":     watchdog_ns = 20000;
      "random":       watchdog_ns = 60000;
      "predictor":    watchdog_ns = 45000;
      "ordering":     watchdog_ns = 40000;
      "reset_core":   watchdog_ns = 30000;
      "reset_fabric": watchdog_ns = 20000;
      "reset_tap":    watchdog_ns = 60000;
      "reset_all":    watchdog_ns = 35000;
      "bist":         watchdog_ns = 250000;
      "bist_stuck":   watchdog_ns = 100000;
      "ahb_tap":      watchdog_ns = 65000;
      default:        watchdog_ns = 20000;
    endcase
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: run %s still going at %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  task automatic finish_run();
    finishing = 1;
    if (scoreboard.errors == 0) scoreboard.final_check();
    $display("summary: cycles %0d, accepted %0d/%0d, responses %0d/%0d, loads %0d, stores %0d, err %0d",
             cycle, u_port0.accepts, u_port1.accepts, u_port0.responses, u_port1.responses,
             scoreboard.loads, scoreboard.stores, scoreboard.err_responses);
    $display("summary: L2 reads %0d (whole %0d), writes %0d, fills %0d, records %0d, histories peak %0d",
             u_l2.reads, u_l2.reads_whole, u_l2.writes, u_l2.fills_sent, scoreboard.cache.records,
             scoreboard.state_peak);
    $display("summary: l2_link_up delays %0d to %0d cycles", link_delay_min, link_delay_max);
    $display("FIGURE cycles %0d", cycle);
    if (scoreboard.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", scoreboard.errors);
    $finish;
  endtask

  // ==========================================================================
  // Addresses and requests
  // ==========================================================================
  function automatic logic [39:0] make_addr(logic [24:0] tag, int set, int bank, int sector);
    return {tag, 5'(set), 3'(bank), 2'(sector), 5'd0};
  endfunction

  function automatic logic [11:0] push(int port, logic [1:0] op, logic [39:0] addr, logic [7:0] pc,
                                       logic [255:0] data, logic [31:0] be);
    if (port == 0) return u_port0.push(op, addr, pc, data, be);
    return u_port1.push(op, addr, pc, data, be);
  endfunction

  function automatic void load(int port, logic [39:0] addr, logic [7:0] pc);
    void'(push(port, OP_LOAD, addr, pc, rng.sector(), rng.word()));
  endfunction

  function automatic void store(int port, logic [39:0] addr, logic [255:0] data, logic [31:0] be);
    void'(push(port, OP_STORE, addr, 8'(rng.word()), data, be));
  endfunction

  // Loads and stores whose cache effect the model follows exactly
  function automatic void model_load(int port, logic [39:0] addr, logic [7:0] pc);
    scoreboard.model_load(addr, pc);
    load(port, addr, pc);
  endfunction

  function automatic int depth(int port);
    return (port == 0) ? u_port0.depth() : u_port1.depth();
  endfunction

  function automatic void l2_latency(int low, int high);
    u_l2.latency_min = low;
    u_l2.latency_max = high;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Both ports answered everything and the L2 has sent every fill
  task automatic wait_quiet(int settle = 24, int limit = 60000);
    int quiet = 0;
    int count = 0;
    while (quiet < settle) begin
      @(posedge clk);
      count++;
      if (u_port0.idle() && u_port1.idle() && u_l2.pending_fills() == 0) quiet++;
      else quiet = 0;
      if (count > limit) begin
        fail($sformatf("not quiet after %0d cycles: queued %0d/%0d, outstanding %0d/%0d, fills %0d",
                       limit, u_port0.depth(), u_port1.depth(), scoreboard.outstanding[0],
                       scoreboard.outstanding[1], u_l2.pending_fills()));
        scoreboard.show_pending(8);
        break;
      end
    end
  endtask

  task automatic wait_response(int port, int limit = 4000);
    int count = 0;
    while (!(port == 0 ? u_port0.idle() : u_port1.idle())) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("port %0d: no response within %0d cycles", port, limit));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================
  int          gen_mode        = GEN_OFF;
  int          gen_issue       = 70;
  int          gen_store       = 40;
  int          gen_bad         = 3;
  int          gen_conflict    = 25;
  int          gen_same        = 8;
  int          gen_outstanding = 24;
  logic [7:0]  gen_banks       = 8'hFF;
  int          gen_sets [$]    = '{0, 1, 17};
  logic [24:0] gen_tags [$]    = '{25'h0, 25'h1, 25'h2A5, 25'h1_0000, 25'h155_5555, 25'h0F0F};
  int          gen_pc_low      = 0;
  int          gen_pc_high     = 127;
  longint      gen_step        = 0;
  int          wl_sets [8]     = '{0, 3, 5, 9, 12, 18, 24, 30};
  logic [24:0] wl_tag          = 25'h0_3C5A;
  logic [39:0] same_addr [4];

  function automatic int random_bank();
    int bank;
    do bank = rng.below(8); while (!gen_banks[bank]);
    return bank;
  endfunction

  function automatic logic [39:0] random_addr();
    return make_addr(gen_tags[rng.below(gen_tags.size())], gen_sets[rng.below(gen_sets.size())],
                     random_bank(), rng.below(4));
  endfunction

  logic [39:0] gen_other = '1;

  function automatic void random_request(int port);
    logic [39:0] addr;
    logic [1:0]  op;
    logic [31:0] be;
    logic [7:0]  pc = 8'(gen_pc_low + rng.below(gen_pc_high - gen_pc_low + 1));
    addr = random_addr();
    if (port == 1 && gen_other != '1) begin
      if (rng.chance(gen_same)) addr = gen_other;
      else if (rng.chance(gen_conflict)) addr[9:7] = gen_other[9:7];
    end
    op = rng.chance(gen_store) ? OP_STORE : OP_LOAD;
    be = rng.enables();
    if (port == 1 && op == OP_STORE && addr[39:5] == gen_other[39:5] && !rng.chance(20)) be = '1;
    if (rng.chance(gen_bad)) begin
      if (rng.chance(50)) op = 2'(2 + rng.below(2));
      else addr[4:0] = 5'(1 + rng.below(31));
    end
    if (port == 0) gen_other = addr;
    void'(push(port, op, addr, pc, rng.sector(), be));
  endfunction

  function automatic void random_step();
    gen_other = '1;
    for (int port = 0; port < 2; port++)
      if (depth(port) < 2 && scoreboard.outstanding[port] < gen_outstanding && rng.chance(gen_issue))
        random_request(port);
  endfunction

  // Hits of both ports, each on the bank given for it, one load and one
  // full-sector store a cycle between them
  function automatic void hit_step(int bank0, int bank1);
    int bank [2] = '{bank0, bank1};
    for (int port = 0; port < 2; port++)
      if (depth(port) < 3) begin
        logic [39:0] addr = make_addr(wl_tag, wl_sets[rng.below(8)], bank[port], rng.below(4));
        if (((gen_step + port) % 2) == 0) load(port, addr, 8'h10);
        else store(port, addr, rng.sector(), '1);
      end
    gen_step++;
  endfunction

  // Both ports on different banks every cycle
  function automatic void workload_step();
    hit_step(int'(gen_step % 8), int'((gen_step + 4) % 8));
  endfunction

  // Two ports on a few sectors, stores of one port in its own byte lanes
  function automatic void same_step();
    for (int port = 0; port < 2; port++)
      if (depth(port) < 2 && scoreboard.outstanding[port] < 6 && rng.chance(60)) begin
        logic [39:0] addr = same_addr[rng.below(4)];
        if (rng.chance(45)) begin
          logic [31:0] be;
          case (rng.below(4))
            0:       be = '1;
            1:       be = port == 0 ? 32'h0000_FFFF : 32'hFFFF_0000;
            2:       be = port == 0 ? 32'h00FF_00FF & rng.word() : 32'hFF00_FF00 & rng.word();
            default: be = rng.chance(25) ? rng.word() : '1;
          endcase
          store(port, addr, rng.sector(), be);
        end else begin
          load(port, addr, 8'h22);
        end
      end
  endfunction

  always @(posedge clk) begin
    case (gen_mode)
      GEN_RANDOM:   random_step();
      GEN_WORKLOAD: workload_step();
      GEN_SAME:     same_step();
      GEN_STREAM:   stream_step();
      default:      ;
    endcase
  end

  task automatic traffic(int mode, int count);
    gen_mode = mode;
    cycles(count);
    gen_mode = GEN_OFF;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  function automatic real fraction();
    return 0.15 + 0.7 * real'(rng.below(1000)) / 1000.0;
  endfunction

  // The load-store unit is held and forgets its outstanding requests
  function automatic void ports_disarm();
    u_port0.armed = 0;
    u_port1.armed = 0;
    u_port0.drop_outstanding();
    u_port1.drop_outstanding();
  endfunction

  task automatic core_reset_begin();
    @(posedge clk);
    #(period_ns * fraction());
    rst_n = 1'b0;
    ports_disarm();
    scoreboard.core_reset();
    scoreboard.cache.set_enables(banks_written);
  endtask

  task automatic core_reset_end(int length = 8);
    repeat (length) @(posedge clk);
    #(period_ns * fraction());
    if (mode_fell && core_low_edges < 8)
      fail($sformatf("test clock mux rule: rst_n released %0d clk edges after test_mode fell", core_low_edges));
    rst_n           = 1'b1;
    core_ever_reset = 1;
    core_release    = cycle;
    link_pending    = 1;
    link_late_told  = 0;
    ready_watch     = '{1, 1};
    u_port0.first_accept = -1;
    u_port1.first_accept = -1;
    u_port0.armed   = 1;
    u_port1.armed   = 1;
    u_l2.armed      = 1;
  endtask

  // Ports present their queued requests from the release on, so the first
  // handshake must fall in the first cycle ready is high.
  task automatic wait_ready(int limit = 3000);
    int count = 0;
    while (ready_watch[0] || ready_watch[1]) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail("ls*_req_ready did not rise after reset");
        return;
      end
    end
    cycles(2);
    if (ready_queued[0] && u_port0.first_accept != ready_rise[0] + 1)
      fail($sformatf("port 0 first handshake at cycle %0d, ready rose at %0d", u_port0.first_accept, ready_rise[0]));
    if (ready_queued[1] && u_port1.first_accept != ready_rise[1] + 1)
      fail($sformatf("port 1 first handshake at cycle %0d, ready rose at %0d", u_port1.first_accept, ready_rise[1]));
  endtask

  task automatic core_reset(int length = 8);
    core_reset_begin();
    core_reset_end(length);
    wait_ready();
  endtask

  task automatic fabric_reset_begin();
    @(posedge hclk);
    #(HCLK_NS * fraction());
    hresetn = 1'b0;
    banks_written   = 8'hFF;
    scoreboard.cache.set_enables(8'hFF);
    last_pred_index = -1;
  endtask

  // Release is synchronous to hclk
  task automatic fabric_reset_end(int length = 4);
    repeat (length) @(posedge hclk);
    @(negedge hclk);
    if (mode_fell && fabric_low_edges < 4)
      fail($sformatf("test clock mux rule: hresetn released %0d hclk edges after test_mode fell", fabric_low_edges));
    hresetn = 1'b1;
  endtask

  // A register write whose address phase waits for the release of hresetn
  task automatic fabric_reset_write(int length, logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    int          resp;
    fork
      fabric_reset_end(length);
      u_ahb.transfer_at_release(1'b1, addr, value, data, resp);
    join
    if (resp != OKAY) fail($sformatf("AHB write at hresetn release: response %0d", resp));
  endtask

  task automatic tap_reset_pulse();
    @(posedge tck);
    #(TCK_NS * fraction());
    trst_n = 1'b0;
    #(TCK_NS);
    trst_n = 1'b1;
    u_tap.interrupted = 0;
  endtask

  // All three resets at their minimum lengths from the start state
  // Each reset starts high so that flip-flops with an asynchronous reset see
  // it fall, whatever state the simulator started them in.
  task automatic power_on();
    rst_n   = 1'b1;
    hresetn = 1'b1;
    trst_n  = 1'b1;
    #(0.2);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    fork
      core_reset_end(8);
      fabric_reset_end(4);
      begin
        @(posedge tck);
        #(TCK_NS * fraction());
        trst_n = 1'b1;
        u_tap.interrupted = 0;
      end
    join
    wait_ready();
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  function automatic void response_check(string kind, logic [11:0] addr, int resp, int expected);
    if (resp != expected)
      fail($sformatf("AHB %s %03h: response %0d, expected %0d", kind, addr, resp, expected));
    else if (expected == OKAY && u_ahb.waits != 0)
      fail($sformatf("AHB %s %03h: %0d wait states", kind, addr, u_ahb.waits));
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, int expected = OKAY);
    int resp;
    u_ahb.write(addr, data, resp);
    response_check("write", addr, resp, expected);
    if (resp == OKAY && addr == REG_BANK_EN) banks_written  = data[7:0];
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input int expected = OKAY);
    int resp;
    u_ahb.read(addr, data, resp);
    response_check("read", addr, resp, expected);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("AHB read %03h = %08h, expected %08h (mask %08h)", addr, data, value, mask));
  endtask

  // Reads until the masked bits match or limit reads have been made
  task automatic reg_poll(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, int limit,
                          output logic [31:0] data);
    int count = 0;
    do begin
      reg_read(addr, data);
      count++;
    end while ((data & mask) !== value && count < limit);
  endtask

  // Several transfers after the last write have reached the core
  task automatic cfg_settle();
    logic [31:0] status;
    #(60.0);
    reg_poll(REG_STATUS, STATUS_CFG, STATUS_CFG, 200, status);
    if (status[17] !== 1'b1) fail("STATUS configuration-current bit never set");
    #(150.0);
  endtask

  task automatic set_thresholds(int dense, int sparse, int line);
    reg_write(REG_THRESH, {13'd0, 3'(line), 5'd0, 3'(sparse), 5'd0, 3'(dense)});
    scoreboard.cache.dense  = dense;
    scoreboard.cache.sparse = sparse;
    scoreboard.cache.line   = line;
    cfg_settle();
  endtask

  task automatic set_banks(logic [7:0] mask, int limit = 4000);
    logic [31:0] status;
    reg_write(REG_BANK_EN, {24'd0, mask});
    scoreboard.cache.set_enables(mask);
    reg_poll(REG_STATUS, STATUS_BANKS, {16'd0, mask, 8'd0}, limit, status);
    if (status[15:8] !== mask)
      fail($sformatf("STATUS banks enabled %02h, expected %02h", status[15:8], mask));
    #(100.0);
  endtask

  // PRED_VAL is valid once it names the index asked for, so the same index
  // is never asked twice in a row.
  task automatic pred_read(int index, output logic [2:0] value);
    logic [31:0] data;
    if (index == last_pred_index) begin
      reg_write(REG_PRED_IDX, 32'(index ^ 1));
      reg_poll(REG_PRED_VAL, 32'h0000_FF00, {16'd0, 8'(index ^ 1), 8'd0}, 200, data);
    end
    reg_write(REG_PRED_IDX, 32'(index));
    reg_poll(REG_PRED_VAL, 32'h0000_FF00, {16'd0, 8'(index), 8'd0}, 200, data);
    if (data[15:8] !== 8'(index)) fail($sformatf("PRED_VAL never showed index %0d", index));
    last_pred_index = index;
    value = data[2:0];
  endtask

  task automatic pred_check(int index);
    logic [2:0] value;
    if (!scoreboard.cache.known[index]) return;
    pred_read(index, value);
    if (value !== scoreboard.cache.counter[index])
      fail($sformatf("predictor entry %0d = %0d, expected %0d", index, value, scoreboard.cache.counter[index]));
  endtask

  // Disable and enable every bank: tags cleared, no eviction records
  task automatic invalidate_all();
    wait_quiet();
    set_banks(8'h00);
    set_banks(8'hFF);
    scoreboard.cache.clear();
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================
  task automatic tap_expect_idcode(string where);
    logic [599:0] out;
    u_tap.data(40, {560'd0, 40'hA5_0000_0000}, out);
    if (out[31:0] !== IDCODE) fail($sformatf("%s: IDCODE read %08h", where, out[31:0]));
    if (out[39:32] !== 8'h00) fail($sformatf("%s: IDCODE register is not 32 bits", where));
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    u_tap.instruction(code, captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("IR captured %b, the two low bits must be 01", captured));
  endtask

  task automatic bist_scan(bit run, output logic [BIST_LEN-1:0] status);
    logic [599:0] out;
    u_tap.data(BIST_LEN, {599'd0, run}, out);
    status = out[BIST_LEN-1:0];
  endtask

  // Eight marker bits beyond the register show its length, run stays set
  task automatic bist_status(output logic [BIST_LEN-1:0] status);
    logic [599:0] out;
    logic [7:0]   marker = 8'(rng.word()) | 8'h81;
    u_tap.data(BIST_LEN + 8, {591'd0, 1'b1, marker}, out);
    status = out[BIST_LEN-1:0];
    if (out[BIST_LEN +: 8] !== marker) fail("BIST register is not 579 bits");
  endtask

  // The design has no glitch-free clock mux, so test_mode may change only
  // while rst_n and hresetn are asserted
  function automatic void mode_change_check(string how);
    if (rst_n !== 1'b0 || hresetn !== 1'b0)
      fail($sformatf("test clock mux rule: test_mode changed by %s with rst_n %b and hresetn %b", how, rst_n, hresetn));
  endfunction

  task automatic test_mode(bit value);
    logic [599:0] out;
    tap_instruction(IR_SCAN);
    mode_change_check("SCAN_SETUP");
    u_tap.data(1, {599'd0, value}, out);
    mode_change_check("SCAN_SETUP");
    mode_fell    = test_mode_on && !value;
    test_mode_on = value;
  endtask

  // Into test mode inside both resets, which are then released: hresetn
  // must be high in test mode and rst_n has no effect there
  task automatic enter_test_mode();
    int count = 0;
    core_reset_begin();
    fabric_reset_begin();
    test_mode(1'b1);
    fork
      core_reset_end(8);
      fabric_reset_end(4);
    join
    while ((ls0_req_ready !== 1'b1 || ls1_req_ready !== 1'b1 || l2_link_up !== 1'b1) && count < 3000) begin
      @(posedge clk);
      count++;
    end
    if (count >= 3000) fail("test mode: ls*_req_ready or l2_link_up did not rise");
    cycles(2);
  endtask

  // Out of test mode inside both resets, which then stay asserted for their
  // minimum lengths with clk and hclk running before any traffic
  task automatic leave_test_mode(int how);
    core_reset_begin();
    fabric_reset_begin();
    case (how)
      LEAVE_SCAN_SETUP: test_mode(1'b0);
      LEAVE_TRST: begin
        mode_change_check("trst_n");
        tap_reset_pulse();
        mode_fell    = 1;
        test_mode_on = 0;
        u_tap.clock(1'b0);
      end
      default: begin
        mode_change_check("Test-Logic-Reset");
        u_tap.reset_tms();
        mode_change_check("Test-Logic-Reset");
        mode_fell    = 1;
        test_mode_on = 0;
      end
    endcase
    scan_en = 1'b0;
    scan_in = '0;
    u_l2.offline = 0;
    fork
      core_reset_end(8);
      fabric_reset_end(4);
    join
    mode_fell = 0;
    wait_ready();
  endtask

  // Register reads on clk while the fabric is clocked from it
  task automatic test_mode_registers();
    ahb_on_clk = 1;
    cycles(4);
    ahb_edge_check = 1;
    reg_expect(REG_ID, AHB_ID);
    reg_expect(REG_BANK_EN, {24'd0, banks_written});
    reg_expect(REG_ID, AHB_ID);
    reg_expect(REG_THRESH, 32'h0, ~THRESH_MASK);
    reg_expect(REG_ID, AHB_ID);
    ahb_edge_check = 0;
    cycles(4);
    ahb_on_clk = 0;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    longint latency = 0;
    real    rate;
    longint start_ns;
    power_on();

    // Warm-up: whole lines, then every sector once more
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < 8; s++)
        for (int b = 0; b < 8; b++)
          for (int sector = 0; sector < (pass == 0 ? 1 : 4); sector++)
            load(b < 4 ? 0 : 1, make_addr(wl_tag, wl_sets[s], b, sector), 8'h10);
      wait_quiet();
    end

    // Isolated load hits in a quiet cache
    for (int port = 0; port < 2; port++)
      for (int b = 0; b < 8; b++) begin
        load(port, make_addr(wl_tag, wl_sets[b], b, b % 4), 8'h10);
        wait_response(port);
        cycles(4);
        latency = (port == 0) ? u_port0.last_latency : u_port1.last_latency;
        if (latency > figure_latency) figure_latency = latency;
        if (latency != HIT_LATENCY)
          fail($sformatf("isolated load hit on port %0d bank %0d answered after %0d cycles, expected exactly %0d",
                         port, b, latency, HIT_LATENCY));
      end

    // Steady state over 2,000 cycles, the L2 granting the full credit range
    u_l2.credit_limit = 255;
    gen_step = 0;
    gen_mode = GEN_WORKLOAD;
    cycles(300);
    start_ns       = longint'($realtime);
    window_cycles  = 0;
    window_sectors = 0;
    window_reads   = 0;
    measuring      = 1;
    cycles(2000);
    measuring      = 0;
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    cycles(200);
    gen_mode = GEN_OFF;
    wait_quiet();
    rate = real'(window_sectors) / real'(window_cycles);
    if (window_reads != 0) fail($sformatf("%0d L2 reads during the hit window", window_reads));
    $display("workload: %0d sectors in %0d cycles", window_sectors, window_cycles);
    $display("FIGURE hit_sectors_per_cycle %0.3f", rate);
    $display("FIGURE load_hit_latency_cycles %0d", figure_latency);

    // Each port held on one bank of its own, then both in one half of the spine
    begin
      real own;
      real half;
      stream_phase(0, 4, own);
      stream_phase(1, 5, half);
      $display("FIGURE stream_hit_sectors_per_cycle %0.3f", own < half ? own : half);
    end
  endtask

  // Each port held on a bank of its own
  int stream_bank [2] = '{0, 4};

  function automatic void stream_step();
    hit_step(stream_bank[0], stream_bank[1]);
  endfunction

  task automatic stream_phase(int bank0, int bank1, output real rate);
    stream_bank = '{bank0, bank1};
    gen_step    = 0;
    gen_mode    = GEN_STREAM;
    cycles(200);
    window_cycles  = 0;
    window_sectors = 0;
    window_reads   = 0;
    measuring      = 1;
    cycles(STREAM_WINDOW);
    measuring      = 0;
    gen_mode       = GEN_OFF;
    wait_quiet();
    rate = real'(window_sectors) / real'(window_cycles);
    if (window_reads != 0) fail($sformatf("%0d L2 reads during the stream on banks %0d and %0d", window_reads, bank0, bank1));
    $display("workload: port 0 on bank %0d, port 1 on bank %0d, %0d sectors in %0d cycles, %0.3f a cycle",
             bank0, bank1, window_sectors, window_cycles, rate);
  endtask

  // ==========================================================================
  // Exact phase: predictable evictions and predictor contents
  // ==========================================================================
  // Every access to a set finishes before the next. Victim PCs, stream PCs
  // and reload PCs are disjoint so no lookup sees an entry being updated. No
  // bank has more than eight MSHR entries in use, the smallest MSHR_ENTRIES,
  // so whole-line fetches never fall back to one sector.
  task automatic pred_phase(int sets, int victim_base, int stream_base, int reload_base, logic [24:0] tag_base);
    logic [39:0] line_addr [8][8][5];
    int          order [4];
    int          line_before = scoreboard.cache.line;
    scoreboard.check_reads = 1;
    for (int k = 0; k < sets; k++)
      for (int j = 0; j < 5; j++)
        for (int b = 0; b < 8; b++)
          line_addr[b][k][j] = make_addr(tag_base + 25'(j * 64 + k), (k * 5 + 3) % 32, b, rng.below(4));

    // Four whole lines per set, two lines per bank at a time
    for (int j = 0; j < 4; j++)
      for (int k0 = 0; k0 < sets; k0 += 2) begin
        for (int k = k0; k < k0 + 2 && k < sets; k++)
          for (int b = 0; b < 8; b++)
            model_load(b < 4 ? 0 : 1, line_addr[b][k][j], 8'(victim_base + (b * sets * 4 + k * 4 + j) % 32));
        wait_quiet(16);
      end

    // Accessed masks of popcount 1 + pc % 4, all hits
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < sets; k++)
        for (int b = 0; b < 8; b++) begin
          int pc    = victim_base + (b * sets * 4 + k * 4 + j) % 32;
          int extra = pc % 4;
          for (int e = 1; e <= extra; e++) begin
            logic [39:0] addr = line_addr[b][k][j];
            addr[6:5] = addr[6:5] + 2'(e);
            model_load(b < 4 ? 0 : 1, addr, 8'(reload_base));
          end
        end

    // Touch the four lines of each set in a random order
    for (int k = 0; k < sets; k++)
      for (int b = 0; b < 8; b++) begin
        order = '{0, 1, 2, 3};
        for (int i = 3; i > 0; i--) begin
          int pick = rng.below(i + 1);
          int keep = order[i];
          order[i]    = order[pick];
          order[pick] = keep;
        end
        for (int i = 0; i < 4; i++) model_load(b < 4 ? 0 : 1, line_addr[b][k][order[i]], 8'(reload_base));
      end
    wait_quiet(16);

    // Miss stream of sector-only fetches, two allocations a cycle, each
    // evicting a valid line, up to eight per bank
    set_thresholds(scoreboard.cache.dense, scoreboard.cache.sparse, 5);
    for (int k = 0; k < sets; k++)
      for (int b = 0; b < 4; b++)
        for (int port = 0; port < 2; port++)
          model_load(port, line_addr[b + 4 * port][k][4], 8'(stream_base + (b * sets + k) % 16));
    wait_quiet(16);
    for (int k = 0; k < sets; k++)
      for (int b = 0; b < 8; b++) model_load(b < 4 ? 0 : 1, line_addr[b][k][4], 8'(reload_base));
    wait_quiet(16);
    for (int i = 0; i < 32; i++) pred_check(victim_base + i);
    for (int i = 0; i < 16; i++) pred_check(stream_base + i);

    // Reload hits on the four present lines, then the evicted one
    for (int k = 0; k < sets; k++)
      for (int b = 0; b < 8; b++) begin
        int missing = -1;
        for (int j = 0; j < 5; j++)
          if (scoreboard.cache.way_of(line_addr[b][k][j]) < 0) missing = j;
        for (int j = 0; j < 5; j++)
          if (j != missing) model_load(b < 4 ? 0 : 1, line_addr[b][k][j], 8'(reload_base + 1));
        if (missing >= 0) model_load(b < 4 ? 0 : 1, line_addr[b][k][missing], 8'(reload_base + 1));
      end
    wait_quiet(16);
    for (int i = 0; i < 32; i += 3) pred_check(victim_base + i);
    for (int i = 1; i < 16; i += 3) pred_check(stream_base + i);
    pred_check(reload_base);
    scoreboard.reads_done();
    scoreboard.check_reads = 0;
    set_thresholds(scoreboard.cache.dense, scoreboard.cache.sparse, line_before);
  endtask

  // Records for one entry on consecutive cycles. Three banks evict lines of
  // one PC at once, all increments, and three more all decrements.
  task automatic pred_same_entry(int up, int down, logic [24:0] tag_base);
    int bank_up [3]   = '{0, 1, 4};
    int bank_down [3] = '{2, 3, 6};
    int set           = 9;
    scoreboard.check_reads = 1;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 3; i++) begin
        model_load(bank_up[i] < 4 ? 0 : 1, make_addr(tag_base + 25'(j), set, bank_up[i], j), 8'(up));
        model_load(bank_down[i] < 4 ? 0 : 1, make_addr(tag_base + 25'(j), set, bank_down[i], j), 8'(down));
      end
      wait_quiet(16);
    end
    for (int j = 0; j < 4; j++)
      for (int i = 0; i < 3; i++)
        for (int sector = 0; sector < 4; sector++)
          model_load(bank_up[i] < 4 ? 0 : 1, make_addr(tag_base + 25'(j), set, bank_up[i], sector), 8'(up));
    wait_quiet(16);

    // Banks 0 and 4 evict in one cycle, bank 1 in the next
    for (int b = 0; b < 8; b++)
      if (b inside {bank_up, bank_down})
        model_load(b < 4 ? 0 : 1, make_addr(tag_base + 25'(8), set, b, 0), 8'(up + 1));
    wait_quiet(16);
    pred_check(up);
    pred_check(down);
    scoreboard.reads_done();
    scoreboard.check_reads = 0;
  endtask

  // Every entry 0 to 254 takes one increment and then one decrement, each
  // seen in the fetch mask of a miss with its PC: the line threshold is 5 and
  // the counters start at 4. PC 255 allocates the filler lines.
  task automatic pred_all_entries(logic [24:0] tag_base);
    localparam logic [7:0] FILLER = 8'd255;
    set_thresholds(3, 1, 5);
    scoreboard.check_reads = 1;

    // A line of PC p in set p % 32 of bank p / 32, all four sectors used
    for (int sector = 0; sector < 4; sector++)
      for (int p = 0; p < 255; p++)
        model_load(p < 128 ? 0 : 1, make_addr(tag_base, p % 32, p / 32, sector), 8'(p));
    wait_quiet(16);

    // Three fillers, touched in order after their fills
    for (int pass = 0; pass < 2; pass++) begin
      for (int f = 1; f <= 3; f++)
        for (int p = 0; p < 255; p++)
          model_load(p < 128 ? 0 : 1, make_addr(tag_base + 25'(f), p % 32, p / 32, 0), FILLER);
      wait_quiet(16);
    end

    // The fourth filler evicts the line of PC p, which raises its counter
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < 255; p++)
        model_load(p < 128 ? 0 : 1, make_addr(tag_base + 25'd4, p % 32, p / 32, 0), FILLER);
      wait_quiet(16);
    end
    for (int p = 0; p < 255; p++)
      if (scoreboard.cache.counter[p] != 3'd5) fail($sformatf("bench: entry %0d not raised in the model", p));

    // A whole-line miss with PC p, two per bank at a time
    for (int s0 = 0; s0 < 32; s0 += 2) begin
      for (int p = 0; p < 255; p++)
        if (p % 32 == s0 || p % 32 == s0 + 1)
          model_load(p < 128 ? 0 : 1, make_addr(tag_base + 25'd5, p % 32, p / 32, 0), 8'(p));
      wait_quiet(8);
    end

    // Make that line the victim: its sibling way, then the other pair
    for (int p = 0; p < 255; p++) begin
      int          way = scoreboard.cache.way_of(make_addr(tag_base + 25'd5, p % 32, p / 32, 0));
      logic [39:0] line_in [4];
      for (int f = 1; f <= 5; f++) begin
        logic [39:0] addr = make_addr(tag_base + 25'(f), p % 32, p / 32, 0);
        int          w    = scoreboard.cache.way_of(addr);
        if (w >= 0) line_in[w] = addr;
      end
      model_load(p < 128 ? 0 : 1, line_in[way ^ 1], FILLER);
      model_load(p < 128 ? 0 : 1, line_in[(way ^ 2) & 2], FILLER);
      model_load(p < 128 ? 0 : 1, line_in[((way ^ 2) & 2) + 1], FILLER);
    end
    wait_quiet(16);

    // A filler evicts it, which lowers the counter again
    for (int p = 0; p < 255; p++)
      model_load(p < 128 ? 0 : 1, make_addr(tag_base + 25'd6, p % 32, p / 32, 0), FILLER);
    wait_quiet(16);
    for (int p = 0; p < 255; p++)
      if (scoreboard.cache.counter[p] != 3'd4) fail($sformatf("bench: entry %0d not lowered in the model", p));

    // A sector-only miss with PC p
    for (int p = 0; p < 255; p++)
      model_load(p < 128 ? 0 : 1, make_addr(tag_base + 25'd7, p % 32, p / 32, 1), 8'(p));
    wait_quiet(16);
    scoreboard.reads_done();
    scoreboard.check_reads = 0;
    set_thresholds(3, 1, 4);
  endtask

  // ==========================================================================
  // Run: random traffic
  // ==========================================================================
  task automatic run_random();
    power_on();
    gen_sets = '{0, 31, rng.below(32), rng.below(32), rng.below(32)};
    gen_tags = '{25'h0, 25'h1, 25'h2A5, 25'h1_0000, 25'h155_5555, 25'h1FF_FFFF, 25'(rng.word())};
    l2_latency(10, 150);

    // Third seed: both ports flat out on two banks, long misses, full MSHRs
    if (seed % 3 == 0) begin
      gen_issue       = 95;
      gen_conflict    = 50;
      gen_same        = 15;
      gen_outstanding = 48;
      gen_banks       = 8'b0010_1100;
      l2_latency(150, 400);
    end

    // Whole-line fetches forced, records only decrement
    set_thresholds(7, 4, 0);
    traffic(GEN_RANDOM, 5000);
    wait_quiet();

    // Sector-only fetches forced
    set_thresholds(7, 4, 7);
    scoreboard.sector_only = 1;
    if (seed % 2 == 0) begin
      u_l2.credit_limit   = 3;
      u_l2.credit_percent = 30;
    end
    traffic(GEN_RANDOM, 4000);
    wait_quiet();
    scoreboard.sector_only = 0;
    u_l2.credit_limit   = 32;
    u_l2.credit_percent = 100;

    // Reset thresholds, with banks switched off and on under traffic
    set_thresholds(3, 1, 4);
    gen_mode = GEN_RANDOM;
    if (seed % 2 == 0) begin
      cycles(800);
      set_banks(8'b1010_0110);
      cycles(800);
      set_banks(8'b0101_1111);
      cycles(600);
      set_banks(8'hFF);
    end
    if (seed % 3 == 0)
      for (int i = 0; i < 6; i++) begin
        cycles(150 + rng.below(300));
        set_banks(8'hFF ^ (8'b0000_0100 << i % 3) ^ (i % 2 == 1 ? 8'b0010_0000 : 8'h00));
      end
    set_banks(8'hFF);
    cycles(2000);
    gen_mode = GEN_OFF;
    wait_quiet();

    // Controlled phase on PCs the traffic never used
    scoreboard.cache.forget(gen_pc_low, gen_pc_high);
    invalidate_all();
    l2_latency(4, 12);
    pred_phase(2, 160, 192, 208, 25'h40_0000 + 25'(seed));
  endtask

  // ==========================================================================
  // Run: predictor and two-port miss streams
  // ==========================================================================
  task automatic run_predictor();
    power_on();
    l2_latency(4, 16);
    pred_all_entries(25'h7_7000);
    invalidate_all();
    pred_phase(8, 160, 192, 208, 25'h12_0000);

    // Other thresholds, fresh PCs
    invalidate_all();
    set_thresholds(4, 2, 3);
    pred_phase(6, 96, 64, 80, 25'h33_0000);

    // Back-to-back updates of one entry
    invalidate_all();
    set_thresholds(3, 1, 4);
    pred_same_entry(40, 42, 25'h44_0000);
  endtask

  // ==========================================================================
  // Run: ordering, MSHR and fill corner cases
  // ==========================================================================
  task automatic run_ordering();
    logic [39:0] x, y, z, w, m;
    power_on();
    l2_latency(6, 20);

    // Two misses to one set in consecutive cycles after reset, tag 0
    scoreboard.check_reads = 1;
    x = make_addr(25'h1234, 7, 2, 1);
    y = make_addr(25'h5678, 7, 2, 2);
    z = make_addr(25'hABC, 4, 3, 0);
    w = make_addr(25'hDEF, 4, 3, 3);
    model_load(0, z, 8'h42);
    model_load(1, w, 8'h43);
    model_load(0, x, 8'h40);
    model_load(0, y, 8'h41);
    model_load(0, make_addr(25'h0, 0, 0, 0), 8'h44);
    model_load(1, make_addr(25'h0, 0, 1, 1), 8'h45);
    model_load(1, make_addr(25'h0, 31, 7, 3), 8'h46);
    wait_quiet();
    for (int s = 0; s < 4; s++) begin
      model_load(0, {x[39:7], 2'(s), 5'd0}, 8'h40);
      model_load(1, {y[39:7], 2'(s), 5'd0}, 8'h41);
      model_load(0, {z[39:7], 2'(s), 5'd0}, 8'h42);
      model_load(1, {w[39:7], 2'(s), 5'd0}, 8'h43);
      model_load(0, make_addr(25'h0, 0, 0, s), 8'h44);
    end
    wait_quiet();
    scoreboard.reads_done();
    scoreboard.check_reads = 0;

    // Load after store on one port: hit, miss and pending sector
    for (int i = 0; i < 24; i++) begin
      m = make_addr(25'h700 + 25'(i % 6), 9 + i % 3, i % 8, i % 4);
      store(i % 2, m, rng.sector(), rng.enables());
      load(i % 2, m, 8'h50);
      if (i % 3 == 0) load(i % 2, m, 8'h50);
      if (i % 4 == 0) cycles(30);
    end
    wait_quiet();

    // Whole-line miss, store into a pending sector, load it again
    set_thresholds(3, 1, 0);
    l2_latency(300, 300);
    for (int v = 0; v < 3; v++) begin
      int sp = v % 2;
      m = make_addr(25'h9_0000 + 25'(v), 11, 6, 0);
      load(sp, m, 8'h60);
      cycles(20);
      store(sp, {m[39:7], 2'd2, 5'd0}, rng.sector(), v == 2 ? '1 : rng.enables());
      load(sp, {m[39:7], 2'd2, 5'd0}, 8'h60);
      for (int t = 0; t < 5; t++) load(t < 3 ? 0 : 1, {m[39:7], 2'd1, 5'd0}, 8'h61);
      load(1 - sp, {m[39:7], 2'd3, 5'd0}, 8'h62);
      cycles(40);
      load(1 - sp, {m[39:7], 2'd2, 5'd0}, 8'h60);
      wait_quiet();
      for (int s = 0; s < 4; s++) load(v % 2, {m[39:7], 2'(s), 5'd0}, 8'h60);
      wait_quiet();
    end

    // Merging never holds the bank: a hit behind four loads merged on one
    // pending sector answers at hit latency
    set_thresholds(3, 1, 7);
    l2_latency(200, 200);
    m = make_addr(25'hA_2000, 22, 1, 0);
    load(0, m, 8'h72);
    wait_quiet();
    for (int t = 0; t < 4; t++) load(0, make_addr(25'hA_2001, 22, 1, 3), 8'h72);
    begin
      logic [11:0] hit = push(0, OP_LOAD, m, 8'h72, '0, '0);
      wait_quiet();
      if (!u_port0.latency_of.exists(hit) || u_port0.latency_of[hit] > 40)
        fail("a hit waited behind loads merged on a pending sector");
    end

    // Every MSHR entry of every bank takes four targets
    l2_latency(100, 100);
    for (int i = 0; i < 32; i++)
      for (int b = 0; b < 8; b++)
        for (int t = 0; t < 4; t++)
          load(b < 4 ? 0 : 1, make_addr(25'hA_3000, 20 + i / 4, b, i % 4), 8'h73);
    wait_quiet();

    // Full MSHRs and full target lists, sector-only fetches
    set_thresholds(3, 1, 7);
    l2_latency(150, 200);
    for (int i = 0; i < 40; i++)
      load(i % 2, make_addr(25'hA_0000, i / 4, 3, i % 4), 8'h70);
    for (int t = 0; t < 6; t++) load(0, make_addr(25'hA_1000, 12, 1, 2), 8'h71);
    for (int t = 0; t < 3; t++) load(1, make_addr(25'hA_1000, 12, 1, 2), 8'h71);
    wait_quiet();
    for (int i = 0; i < 40; i++)
      load(i % 2, make_addr(25'hA_0000, i / 4, 3, i % 4), 8'h70);
    wait_quiet();

    // A full bank of MSHRs (12 fills) back to back into way 0 of one bank, partial stores in flight
    set_banks(8'hDF);
    set_banks(8'hFF);
    set_thresholds(3, 1, 0);
    l2_latency(1, 1);
    y = make_addr(25'hB_0000, 20, 5, 0);
    load(1, y, 8'h80);
    wait_quiet();
    u_l2.hold = 1;
    for (int s = 0; s < 8; s++) load(0, make_addr(25'hB_0100, s, 5, s % 4), 8'h81);

    // Hold every fill the MSHRs allow, however many entries the bank has
    begin
      int still = 0;
      int held  = 0;
      for (int count = 0; count < 1000 && still < 100; count++) begin
        cycles(1);
        if (u_l2.pending_fills() == held) still++;
        else still = 0;
        held = u_l2.pending_fills();
      end
      $display("ordering: %0d fills for way 0 of bank 5 released back to back", held);
      if (held < 8) fail($sformatf("only %0d fills held for one bank", held));
    end
    u_l2.hold = 0;
    for (int i = 0; i < 40; i++) begin
      store(1, {y[39:7], 2'(i % 4), 5'd0}, rng.sector(), i % 3 == 2 ? '1 : 32'h0F0F_3C3C ^ rng.word());
      if (i % 4 == 3) load(1, {y[39:7], 2'(i % 4), 5'd0}, 8'h80);
      cycles(1);
    end
    wait_quiet();
    for (int s = 0; s < 8; s++)
      for (int sector = 0; sector < 4; sector++) load(s % 2, make_addr(25'hB_0100, s, 5, sector), 8'h81);
    for (int sector = 0; sector < 4; sector++) load(0, {y[39:7], 2'(sector), 5'd0}, 8'h80);
    wait_quiet();

    // Merged fills on port 0 under a hit stream on both ports
    set_thresholds(3, 1, 7);
    l2_latency(80, 80);
    for (int b = 1; b < 8; b++)
      for (int sector = 0; sector < 4; sector++) load(b % 2, make_addr(25'hC_0000, 30, b, sector), 8'h90);
    wait_quiet();
    for (int t = 0; t < 4; t++)
      for (int s = 0; s < 3; s++)
        for (int b = 0; b < 8; b += 2) load(0, make_addr(25'hC_1000 + 25'(s), 13, b, s), 8'h91);
    for (int i = 0; i < 240; i++) begin
      @(posedge clk);
      if (depth(0) < 2) load(0, make_addr(25'hC_0000, 30, 1 + i % 7, i % 4), 8'h90);
      if (depth(1) < 2) load(1, make_addr(25'hC_0000, 30, 1 + (i + 3) % 7, (i + 1) % 4), 8'h90);
    end
    wait_quiet();

    // A disabled bank never installs, and it starts empty when enabled again
    set_thresholds(3, 1, 7);
    l2_latency(6, 20);
    m = make_addr(25'hF_0000, 5, 6, 1);
    load(0, m, 8'hB0);
    wait_quiet();
    set_banks(8'hBF);
    scoreboard.check_reads = 1;
    for (int i = 0; i < 3; i++) begin
      model_load(i % 2, m, 8'hB0);
      wait_quiet(8);
    end
    store(1, m, rng.sector(), rng.enables());
    model_load(1, m, 8'hB0);
    wait_quiet(8);
    set_banks(8'hFF);
    model_load(0, m, 8'hB0);
    wait_quiet(8);
    model_load(0, m, 8'hB0);
    wait_quiet(8);
    scoreboard.reads_done();
    scoreboard.check_reads = 0;

    // A bank switched off stops issuing at once: a load to a valid line that
    // arrives while the bank still drains a long miss must miss
    l2_latency(300, 300);
    for (int b = 0; b < 8; b++) load(b % 2, make_addr(25'hF_1000, 6, b, 2), 8'hB1);
    wait_quiet();
    for (int b = 0; b < 8; b++) load(b % 2, make_addr(25'hF_1001, 6, b, 0), 8'hB1);
    cycles(40);
    set_banks(8'h00);
    scoreboard.check_reads = 1;
    for (int b = 0; b < 8; b++) model_load(b % 2, make_addr(25'hF_1000, 6, b, 2), 8'hB1);
    wait_quiet();
    scoreboard.reads_done();
    scoreboard.check_reads = 0;
    set_banks(8'hFF);
    l2_latency(6, 20);

    // Two ports on one address
    set_thresholds(3, 1, 4);
    l2_latency(10, 40);
    same_addr[0] = make_addr(25'hD_0000, 2, 4, 1);
    same_addr[1] = make_addr(25'hD_0000, 2, 4, 2);
    same_addr[2] = make_addr(25'hD_0001, 2, 7, 0);
    same_addr[3] = make_addr(25'hD_0002, 2, 4, 1);
    traffic(GEN_SAME, 1500);
    wait_quiet();
    for (int i = 0; i < 4; i++) begin
      load(0, same_addr[i], 8'h22);
      load(1, same_addr[i], 8'h22);
    end
    wait_quiet();

    conflict_alternation(5);
    disable_with_misses();
    stray_fills();
    stray_credit_loop();
    closed_entries(4);
    miss_bandwidth(0, 5);
  endtask

  // Sector misses to distinct sectors, one stream a port, each port on a bank
  // of its own (-1 leaves the port idle). Every line takes its four sectors
  // one after the other, each a miss of its own. Returns the fill bytes a
  // cycle of each port's bank over a steady window.
  task automatic miss_stream(int bank0, int bank1, logic [24:0] tag_base, output real rate [2]);
    int bank [2] = '{bank0, bank1};
    int next [2] = '{0, 0};
    fill_count = '{default: 0};
    for (int i = 0; i < 300 + MISS_WINDOW; i++) begin
      if (i == 300) begin
        fill_count     = '{default: 0};
        counting_fills = 1;
      end
      for (int port = 0; port < 2; port++)
        if (bank[port] >= 0 && depth(port) < 4) begin
          int n = next[port]++;
          load(port, make_addr(tag_base + 25'(port * 4096 + n / 128), (n / 4) % 32, bank[port], n % 4), 8'hF0);
        end
      @(posedge clk);
    end
    counting_fills = 0;
    for (int port = 0; port < 2; port++)
      rate[port] = bank[port] < 0 ? 0.0 : real'(fill_count[bank[port]]) * 32.0 / real'(MISS_WINDOW);
    wait_quiet();
  endtask

  // One bank's misses behind an L2 that answers every read a fixed 30 cycles
  // after its message. The bank keeps MSHR_ENTRIES sectors in flight, so it
  // must return MSHR_ENTRIES x 32 B per round trip of one entry. A miss and a
  // hit take the same path from the port to S2 and from S2 back to the port,
  // so the entry's round trip is the isolated miss latency less the hit
  // latency. Then two banks share the top fill queue, and each must keep its
  // own rate.
  task automatic miss_bandwidth(int first, int second);
    real    single [2];
    real    shared [2];
    real    rate [2];
    real    expected;
    longint miss_latency;
    longint trip;
    // No record is dense enough to raise the stream's predictor entry
    set_thresholds(7, 1, 7);
    scoreboard.sector_only = 1;
    l2_latency(MISS_L2_CYCLES, MISS_L2_CYCLES);
    u_l2.credit_limit  = 64;
    wait_quiet();

    // Round trip of one entry, from an isolated miss seen at the port
    load(0, make_addr(25'h1D_0000, 9, first, 2), 8'hF0);
    wait_response(0);
    miss_latency = u_port0.last_latency;
    trip         = miss_latency - HIT_LATENCY;
    expected     = real'(MSHR_ENTRIES) * 32.0 / real'(trip);
    $display("FIGURE miss_latency_cycles %0d", miss_latency);
    $display("FIGURE miss_round_trip_cycles %0d", trip);

    // Each bank alone, then both at once
    miss_stream(first, -1, 25'h1D_1000, rate);
    single[0] = rate[0];
    miss_stream(-1, second, 25'h1D_2000, rate);
    single[1] = rate[1];
    miss_stream(first, second, 25'h1D_3000, shared);
    $display("miss bandwidth: miss latency %0d cycles, entry round trip %0d, %0d entries, %0.2f B a cycle expected",
             miss_latency, trip, MSHR_ENTRIES, expected);
    $display("miss bandwidth: bank %0d alone %0.2f, bank %0d alone %0.2f, together %0.2f and %0.2f B a cycle",
             first, single[0], second, single[1], shared[0], shared[1]);
    $display("FIGURE miss_bytes_per_cycle %0.2f", single[0]);
    $display("FIGURE miss_bytes_per_cycle_shared %0.2f", shared[0] < shared[1] ? shared[0] : shared[1]);
    for (int i = 0; i < 2; i++) begin
      if (single[i] < 0.95 * expected)
        fail($sformatf("miss bandwidth of bank %0d alone %0.2f B a cycle, below 95%% of %0d x 32 B per %0d cycles (%0.2f)",
                       i == 0 ? first : second, single[i], MSHR_ENTRIES, trip, expected));
      if (shared[i] < 0.95 * single[i])
        fail($sformatf("miss bandwidth of bank %0d with bank %0d %0.2f B a cycle, below 95%% of its own %0.2f",
                       i == 0 ? first : second, i == 0 ? second : first, shared[i], single[i]));
    end
    scoreboard.sector_only = 0;
    u_l2.credit_limit = 32;
    set_thresholds(3, 1, 4);
  endtask

  // Both ports load one bank in one cycle, and the earlier answer names the winner
  task automatic conflict_winner(logic [39:0] addr0, logic [39:0] addr1, output int winner);
    logic [11:0] id0;
    logic [11:0] id1;
    wait_quiet(4);
    id0    = push(0, OP_LOAD, addr0, 8'hC6, '0, '0);
    id1    = push(1, OP_LOAD, addr1, 8'hC6, '0, '0);
    winner = -1;
    wait_quiet(4);
    if (!u_port0.latency_of.exists(id0) || !u_port1.latency_of.exists(id1))
      fail("conflict: a probe load was not answered");
    else if (u_port0.latency_of[id0] < u_port1.latency_of[id1])
      winner = 0;
    else if (u_port1.latency_of[id1] < u_port0.latency_of[id0])
      winner = 1;
    else
      fail("conflict: both hits answered in one cycle");
  endtask

  // Conflicts alternate, and a request of one port alone never moves the
  // priority bit, even with the other port's idle head on the same bank.
  task automatic conflict_alternation(int bank);
    logic [39:0] a0 = make_addr(25'h1A_7C00, 11, bank, 0);
    logic [39:0] a1 = make_addr(25'h1A_7C00, 11, bank, 1);
    int          winner;
    int          previous = -1;

    // The idle ports hold their last request on the pins
    u_port0.noise = 0;
    u_port1.noise = 0;

    // Both sectors present, both skid entries of each port on this bank
    for (int i = 0; i < 2; i++) begin
      load(1, a0, 8'hC6);
      load(1, a1, 8'hC6);
      load(0, a1, 8'hC6);
      load(0, a0, 8'hC6);
      wait_quiet(8);
    end

    for (int i = 0; i < 6; i++) begin
      conflict_winner(a0, a1, winner);
      if (winner >= 0 && winner == previous)
        fail($sformatf("conflict %0d on bank %0d: port %0d won twice in a row", i, bank, winner));
      previous = winner;
      load(i % 3 == 2 ? 1 : 0, i % 2 == 0 ? a1 : a0, 8'hC6);
      wait_quiet(4);
    end
    u_port0.noise = 1;
    u_port1.noise = 1;
  endtask

  // Waits at most limit cycles for the L2 to hold that many fills
  task automatic wait_held(int fills, int limit);
    for (int count = 0; count < limit && u_l2.pending_fills() < fills; count++) cycles(1);
  endtask

  // One line cached, then a miss that the L2 holds
  task automatic cache_then_hold(int cached_port, logic [39:0] cached, logic [7:0] cached_pc,
                                 int held_port, logic [39:0] held, logic [7:0] held_pc);
    set_thresholds(3, 1, 7);
    load(cached_port, cached, cached_pc);
    wait_quiet();
    u_l2.hold = 1;
    load(held_port, held, held_pc);
    wait_held(1, 200);
  endtask

  // A bank disabled with misses in flight issues nothing until they drain,
  // and the load waiting behind them then misses in the cleared bank.
  task automatic disable_with_misses();
    logic [39:0] cached  = make_addr(25'h1B_3300, 21, 3, 2);
    logic [39:0] pending = make_addr(25'h1B_3301, 22, 3, 0);
    cache_then_hold(0, cached, 8'hB4, 1, pending, 8'hB5);
    if (u_l2.pending_fills() == 0) fail("drain: the miss to bank 3 never reached the L2");
    set_banks(8'hF7);
    scoreboard.check_reads = 1;
    model_load(0, cached, 8'hB4);
    cycles(150);
    if (u_port0.idle()) fail("drain: bank 3 answered a load while its misses were outstanding after the disable");
    u_l2.hold = 0;
    wait_quiet(8);
    scoreboard.reads_done();
    scoreboard.check_reads = 0;
    set_banks(8'hFF);
  endtask

  // A fill that answers no outstanding read is dropped. It completes no load,
  // installs nothing and returns its fill credit. One names a free slot of a
  // bank with a read held by the L2, one the held read's slot with another
  // sector, and one a bank with no read in flight.
  task automatic stray_fills();
    logic [39:0] held  = make_addr(25'h1C_4400, 14, 2, 1);
    logic [39:0] other = make_addr(25'h1C_4401, 14, 5, 0);
    cache_then_hold(1, other, 8'hB9, 0, held, 8'hB8);
    if (u_l2.pending_fills() != 1) fail("stray: the miss to bank 2 never reached the L2");
    u_l2.stray({3'd2, 5'd17}, 2'd1, rng.sector());
    u_l2.stray({3'd2, 5'd0}, 2'd3, rng.sector());
    u_l2.stray({3'd5, 5'd0}, 2'd0, rng.sector());
    cycles(120);
    if (u_port0.idle()) fail("stray: a fill that answers no read completed a load");
    u_l2.hold = 0;
    wait_quiet(8);
    cycles(16);
    if (u_l2.fill_credits != TOP_FILLQ_DEPTH)
      fail($sformatf("stray: the L2 holds %0d fill credits after the stray fills", u_l2.fill_credits));
    for (int sector = 0; sector < 4; sector++) begin
      load(1, {other[39:7], 2'(sector), 5'd0}, 8'hB9);
      load(0, {held[39:7], 2'(sector), 5'd0}, 8'hB8);
    end
    wait_quiet(8);
  endtask

  // Eight fills that answer no read, sent back to back to one idle bank. Four
  // leave the top fill queue at once on the bank's credits, and the other
  // four wait for those credits. A fill that answers no read writes no tag
  // word, so the bank issues the four in consecutive cycles, and each entry
  // frees in the cycle after its S3 with no response to send. Each credit
  // then comes back to the L2 exactly one credit loop after the one four
  // places before it.
  task automatic stray_credit_loop();
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_quiet(8);
      cycles(16);
      if (u_l2.fill_credits != TOP_FILLQ_DEPTH)
        fail($sformatf("credit loop: the L2 holds %0d fill credits before the fills to bank %0d",
                       u_l2.fill_credits, bank));
      credit_cycles.delete();
      timing_credits = 1;
      for (int i = 0; i < TOP_FILLQ_DEPTH; i++) u_l2.stray({3'(bank), 5'(i)}, 2'(i % 4), rng.sector());
      cycles(TOP_FILLQ_DEPTH + 4 * FILL_LOOP_CYCLES);
      timing_credits = 0;
      if (credit_cycles.size() != TOP_FILLQ_DEPTH) begin
        fail($sformatf("credit loop: %0d of %0d fill credits returned for the fills to bank %0d",
                       credit_cycles.size(), TOP_FILLQ_DEPTH, bank));
        continue;
      end
      for (int i = 1; i < BANK_FILLQ_DEPTH; i++)
        if (credit_cycles[i] != credit_cycles[i - 1] + 1)
          fail($sformatf("credit loop: fill credit %0d for bank %0d %0d cycles after credit %0d, expected 1",
                         i + 1, bank, credit_cycles[i] - credit_cycles[i - 1], i));
      for (int i = BANK_FILLQ_DEPTH; i < TOP_FILLQ_DEPTH; i++)
        if (credit_cycles[i] != credit_cycles[i - BANK_FILLQ_DEPTH] + FILL_LOOP_CYCLES)
          fail($sformatf("credit loop: fill credit %0d for bank %0d %0d cycles after credit %0d, expected %0d",
                         i + 1, bank, credit_cycles[i] - credit_cycles[i - BANK_FILLQ_DEPTH],
                         i - BANK_FILLQ_DEPTH + 1, FILL_LOOP_CYCLES));
    end
  endtask

  // In a disabled bank loads merge into open no-install entries, so only the
  // closed flag keeps a load behind a store from merging into a fetch that
  // started before the store. Each MSHR entry in turn holds that fetch: k
  // other held reads take the entries below it.
  task automatic closed_entries(int bank);
    logic [39:0] target;
    set_thresholds(3, 1, 7);
    set_banks(8'hFF ^ (8'h01 << bank));
    for (int k = 0; k < 12; k++) begin
      target = make_addr(25'h1C_8000 + 25'(k), 20, bank, k % 4);
      u_l2.hold = 1;
      for (int j = 0; j < k; j++) load(0, make_addr(25'h1C_9000 + 25'(j), j, bank, 0), 8'hBA);
      load(0, target, 8'hBA);
      wait_held(k + 1, 300);
      if (u_l2.pending_fills() != k + 1)
        fail($sformatf("closed entries: %0d of %0d reads held for bank %0d", u_l2.pending_fills(), k + 1, bank));
      store(0, target, rng.sector(), rng.enables());
      load(0, target, 8'hBA);
      cycles(40);
      u_l2.hold = 0;
      wait_quiet(8);
    end
    set_banks(8'hFF);
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================
  task automatic run_reset_core();
    logic [39:0] m;
    u_l2.credit_limit = 1;
    power_on();
    l2_latency(10, 120);

    // rst_n alone, in mid-traffic, at its minimum length
    for (int i = 0; i < 5; i++) begin
      u_l2.credit_limit = (i % 2 == 0) ? 1 : 32;
      gen_mode = GEN_RANDOM;
      cycles(300 + rng.below(500));
      core_reset_begin();
      core_reset_end(8);
      wait_ready();
      cycles(300);
      gen_mode = GEN_OFF;
      wait_quiet();
    end

    // rst_n in each cycle of a configuration transfer. The first request
    // after reset must already see the thresholds written before it.
    u_l2.credit_limit = 1;
    l2_latency(4, 8);
    for (int k = 0; k < 24; k++) begin
      int line = (k % 2 == 0) ? 7 : 0;
      reg_write(REG_THRESH, {13'd0, 3'(line), 5'd0, 3'd1, 5'd0, 3'd3});
      scoreboard.cache.line = line;
      cycles(k);
      core_reset_begin();
      m = make_addr(25'hE_0000 + 25'(k), k % 32, k % 8, k % 4);
      scoreboard.check_reads = 1;
      model_load(k % 2, m, 8'hA0);
      core_reset_end(8);
      wait_ready();
      wait_quiet();
      scoreboard.reads_done();
      scoreboard.check_reads = 0;
      if (u_l2.first_credit != u_l2.up_cycle)
        fail($sformatf("first miss credit at cycle %0d, link up at %0d", u_l2.first_credit, u_l2.up_cycle));
    end
    // First choices after reset: request crossbar, 2:1 merges, 4:1 merges
    u_l2.credit_limit = 32;
    conflict_first_after_reset(3);
    merge_first_after_reset(0, 2, 0);
    merge_first_after_reset(1, 7, 5);
    merge_first_after_reset(0, 6, 2);
    merge_first_after_reset(1, 3, 2);
    merge_first_after_reset(0, 4, 0);
    merge_first_after_reset(1, 1, 0);
    traffic(GEN_RANDOM, 500);
    wait_quiet();
    $display("reset_core: longest l2_link_up delay %0d cycles", link_delay_max);
  endtask

  // The first two responses of a port after rst_n meet at one merge, which
  // must take the input that its round starts at after reset. A miss of the
  // other port writes a tag word on bank late_bank while the error request
  // behind it is in the input stage, so that request loses a cycle and meets
  // the error request on bank first_bank taken one cycle after it.
  task automatic merge_first_after_reset(int port, int late_bank, int first_bank);
    logic [11:0] late;
    logic [11:0] first;
    longint      late_at;
    longint      first_at;
    wait_quiet();
    core_reset_begin();
    load(1 - port, make_addr(25'h1E_0000 + 25'(port), 6, late_bank, 0), 8'hD0);
    core_reset_end(8);
    wait (ready_watch[1 - port] == 1'b0);
    cycles(2);
    late  = push(port, 2'd2, make_addr(25'h1E_0000, 6, late_bank, 1), 8'hD1, '0, '0);
    first = push(port, 2'd2, make_addr(25'h1E_0000, 6, first_bank, 1), 8'hD2, '0, '0);
    wait_quiet();
    late_at  = (port == 0) ? u_port0.answered_at[late] : u_port1.answered_at[late];
    first_at = (port == 0) ? u_port0.answered_at[first] : u_port1.answered_at[first];
    if (late_at != first_at + 1)
      fail($sformatf("port %0d after reset: bank %0d answered at cycle %0d, bank %0d at %0d, expected bank %0d one cycle first",
                     port, first_bank, first_at, late_bank, late_at, first_bank));
  endtask

  // Both ports on one bank in the first ready cycle after rst_n: port 0 wins
  task automatic conflict_first_after_reset(int bank);
    logic [11:0] id0;
    logic [11:0] id1;
    wait_quiet();
    core_reset_begin();
    id1 = push(1, 2'd3, make_addr(25'h1E_1000, 9, bank, 2), 8'hD3, '0, '0);
    id0 = push(0, 2'd3, make_addr(25'h1E_1000, 9, bank, 3), 8'hD3, '0, '0);
    core_reset_end(8);
    wait_ready();
    wait_quiet();
    if (u_port0.answered_at[id0] + 1 != u_port1.answered_at[id1])
      fail($sformatf("first conflict after reset on bank %0d: port 0 answered at cycle %0d, port 1 at %0d",
                     bank, u_port0.answered_at[id0], u_port1.answered_at[id1]));
  endtask

  // ==========================================================================
  // Run: fabric reset
  // ==========================================================================
  task automatic run_reset_fabric();
    logic [31:0] data;
    logic [31:0] value;
    int          resp;
    power_on();
    gen_mode = GEN_RANDOM;

    // hresetn alone during AHB transfers, then an AHB write at the release
    for (int i = 0; i < 6; i++) begin
      value = rng.word() & THRESH_MASK;
      fork
        begin
          for (int t = 0; t < 4 && hresetn === 1'b1; t++) begin
            u_ahb.write(REG_PRED_IDX, rng.word(), resp);
            if (hresetn === 1'b1) u_ahb.read(REG_THRESH, data, resp);
          end
        end
        begin
          #(HCLK_NS * real'(rng.below(12)));
          fabric_reset_begin();
        end
      join
      if (hresetn !== 1'b0) fabric_reset_begin();
      fabric_reset_write(4, REG_THRESH, value);
      reg_expect(REG_THRESH, value);
      reg_expect(REG_ID, AHB_ID);
      reg_expect(REG_BANK_EN, 32'hFF, 32'hFF);
    end

    // hresetn in each hclk cycle of a configuration transfer
    for (int k = 0; k < 16; k++) begin
      logic [7:0] first  = ~(8'h01 << (k % 8));
      logic [7:0] second = (k % 3 == 0) ? 8'hFF : ~(8'h80 >> (k % 8));
      set_banks(first);
      reg_write(REG_THRESH, rng.word());
      repeat (k) @(posedge hclk);
      fabric_reset_begin();
      fabric_reset_write(4, REG_BANK_EN, {24'd0, second});
      reg_expect(REG_THRESH, THRESH_RESET);
      reg_expect(REG_BANK_EN, {24'd0, second}, 32'hFF);
      begin
        logic [31:0] status;
        reg_poll(REG_STATUS, STATUS_CFG | STATUS_BANKS, STATUS_CFG | {16'd0, second, 8'd0}, 4000, status);
        if (status[15:8] !== second) fail($sformatf("core applied banks %02h after hresetn, expected %02h", status[15:8], second));
      end
    end
    set_banks(8'hFF);
    gen_mode = GEN_OFF;
    wait_quiet();
  endtask

  // ==========================================================================
  // Run: TAP reset and test mode
  // ==========================================================================
  task automatic run_reset_tap();
    power_on();
    u_tap.reset_tms();
    tap_expect_idcode("after power-on");
    gen_mode = GEN_RANDOM;

    // trst_n alone in mid-shift, the first scan after it reads IDCODE
    for (int i = 0; i < 6; i++) begin
      logic [599:0] out;
      tap_instruction(i % 2 == 0 ? IR_BYPASS : IR_BIST);
      fork
        u_tap.data(i % 2 == 0 ? 64 : BIST_LEN, '0, out);
        begin
          #(TCK_NS * real'(3 + rng.below(40)));
          tap_reset_pulse();
        end
      join
      u_tap.clock(1'b0);
      tap_expect_idcode("after trst_n");
    end
    gen_mode = GEN_OFF;
    wait_quiet();

    // test_mode set, then trst_n must clear it so rst_n acts again
    for (int i = 0; i < 2; i++) begin
      enter_test_mode();
      cycles(8);
      rst_n = 1'b0;
      cycles(10);
      if (l2_link_up !== 1'b1) fail("rst_n acted while test_mode was set");
      rst_n = 1'b1;
      cycles(8);
      if (i == 0) test_mode_registers();
      leave_test_mode(i == 0 ? LEAVE_TRST : LEAVE_TLR);
      u_tap.clock(1'b0);
      tap_expect_idcode("after test mode");
      traffic(GEN_RANDOM, 300);
      wait_quiet();
    end
    scan_hold();
  endtask

  // Macro words held through a shift (design review C3). In capture mode a
  // hit stream of loads and full stores runs on every bank, and scan_en
  // rises in mid-stream so that macro accesses are in flight. The macro
  // models compare every word at the end of the shift with their copy from
  // its start. The state that the shift leaves is then cleared by leaving
  // test mode inside both resets.
  task automatic scan_hold();
    real from_ns = -1.0;
    real to_ns   = -1.0;
    int  accepted;
    void'($value$plusargs("scan_hold_from_ns=%f", from_ns));
    void'($value$plusargs("scan_hold_to_ns=%f", to_ns));
    if (from_ns < 0.0 || to_ns < from_ns + 1000.0 * period_ns) begin
      fail("reset_tap: the shift needs +scan_hold_from_ns and +scan_hold_to_ns at least 1,000 cycles later");
      return;
    end
    enter_test_mode();

    // Every sector of the stream's lines, then the stream itself
    for (int s = 0; s < 8; s++)
      for (int b = 0; b < 8; b++)
        for (int sector = 0; sector < 4; sector++)
          load(b < 4 ? 0 : 1, make_addr(wl_tag, wl_sets[s], b, sector), 8'h10);
    wait_quiet();
    $display("scan hold: capture stream from %0.0f ns, shift from %0.0f to %0.0f ns", $realtime, from_ns, to_ns);
    if ($realtime + 100.0 * period_ns > from_ns) begin
      fail($sformatf("scan hold: stream starts at %0.0f ns, too close to +scan_hold_from_ns", $realtime));
      return;
    end
    u_l2.credit_limit = 255;
    gen_step = 0;
    gen_mode = GEN_WORKLOAD;

    // scan_en rises in the last clk cycle before the macros' copy is taken
    while ($realtime + 20.0 * period_ns <= from_ns) @(negedge clk);
    accepted = u_port0.accepts + u_port1.accepts;
    while ($realtime + period_ns <= from_ns) @(negedge clk);
    if (u_port0.accepts + u_port1.accepts - accepted < 20)
      fail($sformatf("scan hold: only %0d requests taken in the last 20 cycles before the shift",
                     u_port0.accepts + u_port1.accepts - accepted));
    gen_mode = GEN_OFF;
    scan_en  = 1'b1;
    ports_disarm();
    u_port0.queue.delete();
    u_port1.queue.delete();
    u_l2.offline = 1;
    scoreboard.core_reset();

    // Random data on all 64 chains every cycle until the compare is past
    while ($realtime < to_ns + 2.0 * period_ns) begin
      scan_in = {rng.word(), rng.word()};
      @(negedge clk);
    end
    u_l2.credit_limit = 32;
    leave_test_mode(LEAVE_SCAN_SETUP);

    // The cache starts empty, and no request from before the shift answers
    for (int s = 0; s < 8; s++)
      for (int b = 0; b < 8; b++)
        load(b % 2, make_addr(wl_tag, wl_sets[s], b, (s + b) % 4), 8'h10);
    traffic(GEN_RANDOM, 300);
    wait_quiet();
  endtask

  // ==========================================================================
  // Run: all resets together
  // ==========================================================================
  task automatic run_reset_all();
    logic [31:0] value;
    power_on();
    for (int i = 0; i < 6; i++) begin
      gen_mode = GEN_RANDOM;
      cycles(200 + rng.below(400));
      value = rng.word() & THRESH_MASK;
      fork
        begin
          core_reset_begin();
          if (i % 3 == 2) core_reset_end(20);
          else core_reset_end(8);
        end
        begin
          fabric_reset_begin();
          fabric_reset_write(i % 3 == 1 ? 9 : 4, REG_THRESH, value);
        end
        tap_reset_pulse();
      join
      u_tap.clock(1'b0);
      tap_expect_idcode("after all resets");
      wait_ready();
      reg_expect(REG_THRESH, value);
      cycles(300);
      gen_mode = GEN_OFF;
      wait_quiet();
    end
  endtask

  // ==========================================================================
  // Run: BIST through the TAP
  // ==========================================================================
  // The run bit crosses from tck, so ready is judged from 32 cycles after update
  task automatic bist_ready_drop();
    cycles(32);
    hold_ready_low = 1;
  endtask

  // Random traffic runs for 600 cycles before the start when busy is set
  task automatic bist_start(bit busy, int held);
    logic [BIST_LEN-1:0] status;
    tap_instruction(IR_BIST);
    if (busy) begin
      gen_mode = GEN_RANDOM;
      cycles(600);
    end
    bist_scan(1'b1, status);
    bist_ready_drop();
    cycles(held);
    hold_ready_low = 0;
  endtask

  task automatic bist_complete(bit busy, string label, output logic [BIST_LEN-1:0] status);
    bist_start(busy, 2400);
    wait_ports_ready(8000);
    bist_status(status);
    $display("bist: %sdone %0d fail %0d macros failing %016h", label, status[1], status[2], status[66:3]);
  endtask

  task automatic wait_ports_ready(int limit = 4000);
    int count = 0;
    while (ls0_req_ready !== 1'b1 || ls1_req_ready !== 1'b1) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail("ls*_req_ready did not rise after BIST");
        return;
      end
    end
  endtask

  // The macro models read the same plusargs and move them by their position
  int  tag_fault_word   = -1;
  int  tag_fault_bit    = 0;
  int  tag_fault_value  = 0;
  int  data_fault_word  = -1;
  int  data_fault_bit   = 0;
  int  data_fault_value = 0;
  real fault_from_ns    = 0.0;

  function automatic void read_faults();
    void'($value$plusargs("tag_fault_word=%d", tag_fault_word));
    void'($value$plusargs("tag_fault_bit=%d", tag_fault_bit));
    void'($value$plusargs("tag_fault_value=%d", tag_fault_value));
    void'($value$plusargs("data_fault_word=%d", data_fault_word));
    void'($value$plusargs("data_fault_bit=%d", data_fault_bit));
    void'($value$plusargs("data_fault_value=%d", data_fault_value));
    void'($value$plusargs("fault_from_ns=%f", fault_from_ns));
  endfunction

  function automatic bit faults_given();
    return tag_fault_word >= 0 || data_fault_word >= 0;
  endfunction

  // Stuck word of BIST macro m as the macro models place it, or -1
  function automatic int stuck_word(int m);
    int index = 4 * (m / 8) + m % 4;
    if (m % 8 < 4) return tag_fault_word < 0 ? -1 : (tag_fault_word + index) % 32;
    return data_fault_word < 0 ? -1 : (data_fault_word + 37 * index) % 256;
  endfunction

  // A full run on an idle cache. A bit stuck at 1 first fails the r0 of its
  // word in the second March element, one stuck at 0 the r1 in the third, so
  // every faulted collar must report exactly that word.
  task automatic bist_stuck_bits();
    logic [BIST_LEN-1:0] status;
    if ($realtime < fault_from_ns) #(fault_from_ns - $realtime);
    $display("bist: stuck bits from %0.0f ns, tag word %0d bit %0d at %0d, data word %0d bit %0d at %0d", $realtime,
             tag_fault_word, tag_fault_bit, tag_fault_value, data_fault_word, data_fault_bit, data_fault_value);
    bist_complete(1'b0, "stuck bits, ", status);
    if (status[1] !== 1'b1) fail("BIST with stuck bits not done when ready returned");
    if (status[2] !== 1'b1) fail("BIST with stuck bits: fail any not set");

    // Macro 8 x bank + way for the tags, 8 x bank + 4 + macro for the data.
    // The models move the stuck word by the macro's place within its kind.
    for (int m = 0; m < 64; m++) begin
      int         word    = stuck_word(m);
      logic       flagged = status[3 + m];
      logic [7:0] address = status[67 + 8 * m +: 8];
      if (word < 0 && (flagged !== 1'b0 || address !== 8'd0))
        fail($sformatf("BIST with stuck bits: good macro %0d flagged %b at address %0d", m, flagged, address));
      else if (word >= 0 && flagged !== 1'b1)
        fail($sformatf("BIST with stuck bits: macro %0d not flagged", m));
      else if (word >= 0 && address !== 8'(word))
        fail($sformatf("BIST with stuck bits: macro %0d first failing address %0d, expected %0d", m, address, word));
    end
    tap_reset_pulse();
    u_tap.clock(1'b0);
  endtask

  task automatic run_bist();
    logic [BIST_LEN-1:0] status;
    power_on();
    u_tap.reset_tms();
    l2_latency(100, 300);

    // Start in mid-traffic, abort with trst_n during the March
    bist_start(1'b1, 1200);
    tap_reset_pulse();
    u_tap.clock(1'b0);
    cycles(600);
    gen_mode = GEN_OFF;
    wait_quiet();

    // Start in mid-traffic with long misses, run to the end on good macros
    l2_latency(200, 400);
    bist_complete(1'b1, "", status);
    for (int m = 0; m < 64; m++)
      if (status[67 + 8 * m +: 8] !== 8'd0)
        $display("bist: macro %0d first failing address %0d", m, status[67 + 8 * m +: 8]);
    if (status[1] !== 1'b1) fail("BIST not done when ready returned");
    if (status[2] !== 1'b0 || status[66:3] !== '0) fail("BIST flags good macros");
    cycles(400);
    gen_mode = GEN_OFF;
    wait_quiet();

    // trst_n clears the run bit and the cache keeps working
    tap_reset_pulse();
    u_tap.clock(1'b0);
    l2_latency(10, 40);
    traffic(GEN_RANDOM, 400);
    wait_quiet();

    // Stuck bits, where the plusargs give them, once the runs above are over
    if (faults_given()) begin
      if ($realtime > fault_from_ns)
        fail($sformatf("bist: fault-free part still running at %0.0f ns, after +fault_from_ns=%0.0f", $realtime,
                       fault_from_ns));
      bist_stuck_bits();
    end
  endtask

  // ==========================================================================
  // Run: BIST with stuck bits in the macro models
  // ==========================================================================
  task automatic run_bist_stuck();
    power_on();
    u_tap.reset_tms();
    if (!faults_given()) fail("bist_stuck: neither +tag_fault_word nor +data_fault_word given");
    else bist_stuck_bits();
  endtask

  // ==========================================================================
  // Run: AHB registers and errors, TAP IDCODE and BYPASS
  // ==========================================================================
  task automatic run_ahb_tap();
    logic [11:0]  unmapped [6]     = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
    logic [3:0]   bypass_codes [6] = '{IR_BYPASS, 4'b0000, 4'b0110, 4'b1010, 4'b1110, 4'b0011};
    logic [31:0]  data;
    logic [599:0] out;
    int           wresp;
    int           rresp;
    power_on();
    u_tap.reset_tms();

    // Reset values
    reg_expect(REG_ID, AHB_ID);
    reg_expect(REG_THRESH, THRESH_RESET);
    reg_expect(REG_BANK_EN, 32'hFF, 32'hFF);
    reg_expect(REG_PRED_IDX, 32'h0, 32'hFF);
    cfg_settle();
    reg_expect(REG_STATUS, 32'h0003_FFFF, 32'h0003_FFFF);
    reg_expect(REG_PRED_VAL, {16'd0, 8'd0, 5'd0, 3'd4}, 32'h0000_FF07);

    // Read and write, masks, write then read in overlapping phases
    reg_write(REG_THRESH, '1);
    reg_expect(REG_THRESH, THRESH_MASK);
    reg_write(REG_THRESH, 32'hFFF2_F8F5);
    reg_expect(REG_THRESH, 32'h0002_0005);
    u_ahb.write_read(REG_THRESH, 32'h0006_0502, REG_THRESH, data, wresp, rresp);
    if (wresp != OKAY || rresp != OKAY || data !== 32'h0006_0502)
      fail($sformatf("THRESH write then read: %08h, responses %0d %0d", data, wresp, rresp));
    u_ahb.write_read(REG_PRED_IDX, 32'h5A, REG_PRED_IDX, data, wresp, rresp);
    if (data[7:0] !== 8'h5A) fail($sformatf("PRED_IDX write then read: %08h", data));
    reg_write(REG_BANK_EN, 32'hFFFF_FF3C);
    reg_expect(REG_BANK_EN, 32'h3C, 32'hFF);
    set_banks(8'hFF);
    reg_write(REG_PRED_IDX, 32'h1234_56A7);
    reg_expect(REG_PRED_IDX, 32'hA7, 32'hFF);
    pred_check(8'h33);
    pred_check(8'hC4);
    reg_write(REG_THRESH, THRESH_RESET);
    cfg_start_order();

    // Errors for unmapped addresses, sizes and read-only registers
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], rng.word(), ERROR);
      reg_read(unmapped[i], data, ERROR);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        int resp;
        logic [31:0] unused;
        u_ahb.transfer(1'b1, REG_THRESH, 3'(size), 32'h0001_0101, unused, resp);
        if (resp != ERROR) fail($sformatf("THRESH write of size %0d: response %0d", size, resp));
        u_ahb.transfer(1'b0, REG_BANK_EN, 3'(size), 32'h0, unused, resp);
        if (resp != ERROR) fail($sformatf("BANK_EN read of size %0d: response %0d", size, resp));
      end
    reg_write(REG_ID, 32'h0, ERROR);
    reg_write(REG_STATUS, 32'h0, ERROR);
    reg_write(REG_PRED_VAL, 32'h7, ERROR);
    reg_expect(REG_ID, AHB_ID);
    reg_expect(REG_THRESH, THRESH_RESET);

    // Address phases the slave must ignore
    u_ahb.ignored(REG_THRESH, 32'h0007_0707, 2'b00, 1'b0, wresp);
    if (wresp != OKAY) fail("IDLE transfer not answered OKAY");
    u_ahb.ignored(REG_THRESH, 32'h0007_0707, 2'b01, 1'b0, wresp);
    if (wresp != OKAY) fail("BUSY transfer not answered OKAY");
    u_ahb.ignored(REG_THRESH, 32'h0007_0707, 2'b10, 1'b1, wresp);
    reg_expect(REG_THRESH, THRESH_RESET);

    // Traffic with the registers in use, scan_en raised outside test mode
    fork
      traffic(GEN_RANDOM, 400);
      begin
        cycles(100 + rng.below(50));
        scan_en = 1'b1;
        cycles(150);
        scan_en = 1'b0;
      end
    join
    wait_quiet();
    begin
      logic [31:0] status;
      reg_poll(REG_STATUS, 32'h0000_00FF, 32'h0000_00FF, 100, status);
      if (status[16:0] !== 17'h1_FFFF) fail($sformatf("STATUS %08h with the cache quiet", status));
    end

    // IDCODE after reset and by instruction, BYPASS for other codes
    tap_expect_idcode("after Test-Logic-Reset");
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("IDCODE instruction");
    foreach (bypass_codes[i]) begin
      logic [16:0] pattern = 17'(rng.word());
      tap_instruction(bypass_codes[i]);
      u_tap.data(17, {583'd0, pattern}, out);
      if (out[0] !== 1'b0) fail($sformatf("BYPASS code %b captured %b", bypass_codes[i], out[0]));
      if (out[16:1] !== pattern[15:0]) fail($sformatf("BYPASS code %b is not one bit long", bypass_codes[i]));
    end
    u_tap.reset_tms();
    tap_expect_idcode("after Test-Logic-Reset from BIST");

    // Pause-IR and Pause-DR in mid-scan, and a capture with no shift
    begin
      logic [39:0] pattern = {8'hC3, 32'(rng.word())};
      u_tap.shift(1'b1, 4, 2, 600'(IR_BYPASS), out);
      if (out[1:0] !== 2'b01) fail($sformatf("paused IR scan captured %b", out[3:0]));
      u_tap.shift(1'b0, 40, 13, 600'(pattern), out);
      if (out[0] !== 1'b0 || out[39:1] !== pattern[38:0]) fail("paused scan through BYPASS lost bits");
      u_tap.capture_update(1'b1);
      u_tap.shift(1'b0, 40, 31, 600'(pattern), out);
      if (out[31:0] !== IDCODE || out[39:32] !== pattern[7:0])
        fail($sformatf("paused IDCODE scan read %010h", out[39:0]));
      u_tap.capture_update(1'b0);
      tap_expect_idcode("after a capture with no shift");
    end
  endtask

  // A THRESH write reaches the core only through a configuration transfer
  // that starts after it, and STATUS[17] rises once such a transfer has been
  // acknowledged, so the core cannot show the write much earlier than
  // STATUS[17]. Misses of one PC show when the line threshold falls from 7
  // to 0. The write is moved over 32 hclk cycles from the end of a transfer,
  // about two and a half periods of the repeating transfers.
  task automatic cfg_start_order();
    logic [7:0]  pc          = 8'h6B;
    logic [2:0]  value;
    logic [31:0] status;
    int          next        = 0;
    longint      farthest    = 0;
    int          latency_min = u_l2.latency_min;
    int          latency_max = u_l2.latency_max;
    pred_read(pc, value);
    if (value == 3'd7) fail($sformatf("start order: predictor entry %0d is 7", pc));
    l2_latency(4, 8);

    // No record is dense or sparse enough to move the entry
    scoreboard.cache.dense  = 7;
    scoreboard.cache.sparse = 0;
    for (int phase = 0; phase < 32; phase++) begin
      longint      current;
      longint      first_whole = -1;
      logic [11:0] ids [$];
      int          ports [$];
      logic [32:0] lines [$];
      bit          probing = 1;
      reg_write(REG_THRESH, {13'd0, 3'd7, 5'd0, 3'd0, 5'd0, 3'd7});
      scoreboard.cache.line = 7;
      reg_poll(REG_STATUS, STATUS_CFG, STATUS_CFG, 200, status);
      if (status[17] !== 1'b1)
        fail($sformatf("start order: STATUS[17] never set after the THRESH write of 7 in phase %0d", phase));
      repeat (phase) @(negedge hclk);
      read_mask.delete();
      logging_reads = 1;
      fork
        while (probing) begin
          for (int port = 0; port < 2; port++)
            if (depth(port) == 0) begin
              logic [39:0] addr = make_addr(25'h1F_0000 + 25'(next / 256), (next / 8) % 32, next % 8, next % 4);
              ids.push_back(push(port, OP_LOAD, addr, pc, '0, '0));
              ports.push_back(port);
              lines.push_back(addr[39:7]);
              next++;
            end
          @(posedge clk);
        end
        begin
          cycles(10);
          reg_write(REG_THRESH, {13'd0, 3'd0, 5'd0, 3'd0, 5'd0, 3'd7});
          scoreboard.cache.line = 0;
          reg_poll(REG_STATUS, STATUS_CFG, STATUS_CFG, 200, status);
          current = cycle;
          cycles(10);
          probing = 0;
        end
      join
      wait_quiet(8);
      logging_reads = 0;

      // Earliest probe taken by the port whose read fetched more than its sector
      foreach (ids[i]) begin
        longint taken;
        if (ports[i] == 0 ? !u_port0.answered_at.exists(ids[i]) : !u_port1.answered_at.exists(ids[i])) continue;
        taken = ports[i] == 0 ? u_port0.answered_at[ids[i]] - u_port0.latency_of[ids[i]]
                              : u_port1.answered_at[ids[i]] - u_port1.latency_of[ids[i]];
        if (read_mask.exists(lines[i]) && popcount4(read_mask[lines[i]]) > 1 && (first_whole < 0 || taken < first_whole))
          first_whole = taken;
      end
      if (status[17] !== 1'b1)
        fail($sformatf("start order: STATUS[17] never set after the THRESH write of 0 in phase %0d", phase));
      else if (first_whole < 0)
        fail($sformatf("start order: no miss fetched a whole line after the THRESH write in phase %0d", phase));
      else if (current - first_whole > CFG_AHEAD_CYCLES)
        fail($sformatf("start order: the core used the THRESH write %0d cycles before STATUS[17] read 1 (phase %0d), limit %0d",
                       current - first_whole, phase, CFG_AHEAD_CYCLES));
      if (first_whole >= 0 && current - first_whole > farthest) farthest = current - first_whole;
    end
    $display("start order: the core used a THRESH write at most %0d cycles before STATUS[17] read 1", farthest);
    l2_latency(latency_min, latency_max);
    set_thresholds(3, 1, 4);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed) * 64'd7919 + 64'd3);
    u_l2.rng = new(64'(seed) + 64'd101);
    u_port0.rng = new(64'(seed) + 64'd202);
    u_port1.rng = new(64'(seed) + 64'd303);
    u_port0.noise = 1;
    u_port1.noise = 1;
    if ($test$plusargs("trace")) u_l2.trace = 1;
    read_faults();
    $display("run %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "predictor":    run_predictor();
      "ordering":     run_ordering();
      "reset_core":   run_reset_core();
      "reset_fabric": run_reset_fabric();
      "reset_tap":    run_reset_tap();
      "reset_all":    run_reset_all();
      "bist":         run_bist();
      "bist_stuck":   run_bist_stuck();
      "ahb_tap":      run_ahb_tap();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    finish_run();
  end

endmodule
