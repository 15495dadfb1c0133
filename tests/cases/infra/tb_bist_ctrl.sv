// ---------------------------------------------------------------------------
// tb_bist_ctrl.sv  Unit testbench of the March C- controller
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_bist_ctrl;

  import whelk_pkg::*;

  // A bank's tag clear takes one set a cycle
  localparam int CLEAR_CYCLES = SETS;

  // Cycles from the end of the last clear by which done must have risen
  localparam int DONE_LIMIT   = 8;

  // Cycles from a rise of run to done, beyond which a run has hung
  localparam int RUN_LIMIT    = 4000;

  logic             clk;
  logic             rst_n;
  logic             run;
  logic             system_idle;
  logic [BANKS-1:0] bank_clearing;
  logic             block_requests;
  logic             bist_active;
  logic [1:0]       bist_op;
  logic [7:0]       bist_addr;
  logic             bist_data;
  logic             bist_clear;
  logic             bank_clear;
  logic             done;
  logic             running;

  int           errors;
  int           writes;
  int           reads;
  int           clears;
  int           bank_clears;
  int           active_cycles;
  int           last_read_cycle;
  int           done_cycle;
  int           active_fall_cycle;
  int           cycle;
  int           idle_run;
  int           down_steps;
  logic [7:0]   previous_addr;
  logic [255:0] cells;
  logic [255:0] written;
  logic         active_seen;

  // Bank clear model
  int           clear_lag [BANKS];
  int           clear_start [BANKS];
  int           clear_end_cycle;
  logic         active_q;

  // State in which a fall of run reaches the controller
  string        abort_state;
  logic         run_sync_q;

  whelk_bist_ctrl u_dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.4545 clk = ~clk;
  end

  // Watchdog, about five times the whole sequence
  initial begin
    #1000000;
    $error("tb_bist_ctrl: watchdog at %0t, %0d errors", $realtime, errors);
    $finish;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // Inputs change just after a rising edge, whose number is then in cycle
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // ===========================================================================
  // Collar and bank models
  // ===========================================================================

  always @(posedge clk) begin
    cycle++;
    idle_run = system_idle ? idle_run + 1 : 0;
    if (bist_active && !active_seen) begin
      active_seen = 1'b1;
      check(idle_run >= 16, $sformatf("bist_active after only %0d idle cycles", idle_run));
      check(block_requests, "bist_active without blocked requests");
    end
    if (bist_active) begin
      active_cycles++;
    end
    if (bist_clear) begin
      clears++;
      check(bist_active, "collar clear outside bist_active");
    end
    if (bank_clear) begin
      bank_clears++;
      check(!bist_active, "bank clear while bist_active");
    end
    if (bist_op != BIST_NONE) begin
      check(bist_active, "operation outside bist_active");
      check(active_cycles > 4, $sformatf("operation %0d cycles into bist_active", active_cycles));
    end
    if (bist_op != BIST_NONE) begin
      if (bist_addr == previous_addr - 8'd1) begin
        down_steps++;
      end
      previous_addr = bist_addr;
    end
    if (bist_op == BIST_WRITE) begin
      writes++;
      cells[bist_addr]   = bist_data;
      written[bist_addr] = 1'b1;
    end
    if (bist_op == BIST_READ) begin
      reads++;
      last_read_cycle = cycle;
      check(written[bist_addr] && cells[bist_addr] == bist_data,
            $sformatf("read of %0d expects %b", bist_addr, bist_data));
    end
    if (active_seen && !bist_active && active_fall_cycle == 0) begin
      active_fall_cycle = cycle;
    end
    if (done && done_cycle == 0) begin
      done_cycle = cycle;
    end

    // Bank clears
    // A bank registers bist_active and clears for CLEAR_CYCLES from the cycle
    // after its copy falls, each bank clear_lag cycles later still. The
    // clear after reset is modelled as well, which the controller ignores.
    if (!rst_n) begin
      foreach (clear_start[bank]) clear_start[bank] = cycle;
    end else if (active_q && !bist_active) begin
      clear_end_cycle = 0;
      foreach (clear_start[bank]) begin
        clear_start[bank] = cycle + 1 + clear_lag[bank];
        if (clear_start[bank] + CLEAR_CYCLES > clear_end_cycle) clear_end_cycle = clear_start[bank] + CLEAR_CYCLES;
      end
    end
    active_q = bist_active;
    foreach (clear_start[bank])
      bank_clearing[bank] <= !rst_n || (cycle >= clear_start[bank] && cycle < clear_start[bank] + CLEAR_CYCLES);

    if (run_sync_q && !u_dut.run_sync && abort_state == "") begin
      abort_state = u_dut.state.name();
    end
    run_sync_q = u_dut.run_sync;
  end

  task automatic clear_counts();
    writes            = 0;
    reads             = 0;
    clears            = 0;
    bank_clears       = 0;
    active_cycles     = 0;
    last_read_cycle   = 0;
    done_cycle        = 0;
    active_fall_cycle = 0;
    active_seen       = 1'b0;
    down_steps        = 0;
    previous_addr     = 8'd0;
    written           = '0;
    clear_end_cycle   = 0;
    abort_state       = "";
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // A new rise of run with the system idle, once the banks have cleared.
  // Returns the edge after which run rose. done of the run before is held
  // until the start.
  task automatic start_run(output int start);
    run = 1'b0;
    repeat (6) step();
    while (bank_clearing != '0) step();
    repeat (4) step();
    clear_counts();
    system_idle = 1'b1;
    run         = 1'b1;
    start       = cycle;
    for (int count = 0; done && count < 8; count++) step();
    check(!done, "done held after a new rise of run");
    done_cycle = 0;
  endtask

  task automatic wait_done(int start);
    while (!done && cycle < start + RUN_LIMIT) step();
    check(done, $sformatf("done not set %0d cycles after run rose", RUN_LIMIT));
    step();
  endtask

  // done only after the last bank's clear, and soon after it
  task automatic check_clears(string name);
    check(clear_end_cycle > 0, $sformatf("%s: no bank clear after bist_active fell", name));
    check(done_cycle - 1 > clear_end_cycle,
          $sformatf("%s: done rose %0d cycles after the last bank clear ended", name,
                    done_cycle - 1 - clear_end_cycle));
    check(done_cycle - 1 <= clear_end_cycle + DONE_LIMIT,
          $sformatf("%s: done rose %0d cycles after the last bank clear ended, limit %0d", name,
                    done_cycle - 1 - clear_end_cycle, DONE_LIMIT));
  endtask

  // A run in which run falls lead cycles before the edge at which done
  // rises in the same run left alone (length cycles after run rose)
  task automatic late_abort(int lead, int length, output bit aborted, output string state);
    int start;
    start_run(start);
    while (cycle < start + length - lead) step();
    run = 1'b0;
    repeat (CLEAR_CYCLES + 48) step();
    aborted = !done;
    state   = abort_state;
    check(!block_requests && !running && !bist_active, $sformatf("lead %0d: run not ended", lead));
    check(bank_clears == 1, $sformatf("lead %0d: %0d bank clears", lead, bank_clears));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    int    start;
    int    length;
    int    reach;
    int    aborts;
    int    recover_aborts;
    int    clear_aborts;
    bit    aborted;
    string state;

    errors      = 0;
    cycle       = 0;
    idle_run    = 0;
    cells       = '0;
    run         = 1'b0;
    system_idle = 1'b0;
    rst_n       = 1'b0;
    active_q    = 1'b0;
    run_sync_q  = 1'b0;
    foreach (clear_lag[bank]) clear_lag[bank] = 0;
    clear_counts();
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check(!block_requests && !bist_active && !done && !running, "outputs not idle after reset");

    // Full run with the system going idle late and once falling back busy
    clear_lag = '{0, 2, 1, 0, 3, 7, 0, 1};
    #0.1;
    run = 1'b1;
    start = cycle;
    repeat (6) @(posedge clk);
    check(block_requests && running && !bist_active, "requests not blocked at start");
    #0.1;
    system_idle = 1'b1;
    repeat (10) @(posedge clk);
    #0.1;
    system_idle = 1'b0;
    @(posedge clk);
    #0.1;
    system_idle = 1'b1;
    wait_done(start);
    repeat (12) @(posedge clk);
    check(writes == 256 * 5, $sformatf("%0d writes", writes));
    check(reads == 256 * 5, $sformatf("%0d reads", reads));
    // Two descending elements, plus the wrap from 0 to 255 between them
    check(down_steps == 2 * 255 + 1, $sformatf("%0d descending address steps", down_steps));
    check(clears == 1, $sformatf("%0d collar clears", clears));
    check(bank_clears == 1, $sformatf("%0d bank clears", bank_clears));
    check(active_fall_cycle - last_read_cycle >= 3, "bist_active fell before the last compare");
    check(done_cycle > active_fall_cycle, "done before bist_active fell");
    check_clears("full run");
    check(!block_requests && !running, "requests still blocked after the run");
    repeat (40) @(posedge clk);
    check(done && bank_clears == 1, "run restarted without a new rise of run");

    // Each bank in turn the last to finish its clear
    for (int late = 0; late < BANKS; late++) begin
      foreach (clear_lag[bank]) clear_lag[bank] = (bank * 3 + late) % 4;
      clear_lag[late] = 9 + late;
      start_run(start);
      wait_done(start);
      check_clears($sformatf("bank %0d clearing last", late));
      $display("tb_bist_ctrl: bank %0d clearing last, done %0d cycles after bist_active fell, %0d after the clear",
               late, done_cycle - active_fall_cycle, done_cycle - 1 - clear_end_cycle);
    end

    // Abort by a fall of run in the middle of the sequence
    foreach (clear_lag[bank]) clear_lag[bank] = 0;
    #0.1;
    run = 1'b0;
    repeat (6) @(posedge clk);
    clear_counts();
    #0.1;
    run = 1'b1;
    for (int count = 0; bist_op != BIST_READ && count < RUN_LIMIT; count++) @(posedge clk);
    check(bist_op == BIST_READ, "no March read after a new rise of run");
    repeat (100) @(posedge clk);
    #0.1;
    run = 1'b0;
    repeat (20) @(posedge clk);
    check(!bist_active && !block_requests, "abort did not end the run");
    check(!done, "done set by an aborted run");
    check(bank_clears == 1, "no bank clear after an abort");

    // Late aborts, from the flush through the recover and clear states
    clear_lag = '{0, 0, 0, 0, 0, 0, 5, 0};
    start_run(start);
    wait_done(start);
    check_clears("reference run");
    length = done_cycle - 1 - start;
    reach  = done_cycle - active_fall_cycle + 8;
    $display("tb_bist_ctrl: reference run, done %0d cycles after run rose and %0d after bist_active fell", length,
             done_cycle - active_fall_cycle);
    aborts         = 0;
    recover_aborts = 0;
    clear_aborts   = 0;
    for (int lead = 1; lead <= reach; lead++) begin
      late_abort(lead, length, aborted, state);
      $display("tb_bist_ctrl: run fell %0d cycles before done, reached the controller in %s, done %b", lead, state,
               !aborted);
      // Three cycles or more ahead must abort, under three is too late. A
      // fall just under three cycles ahead is left unjudged.
      if (lead > 3) begin
        check(aborted, $sformatf("done set with run fallen %0d cycles before it, in %s", lead, state));
        aborts++;
        if (state == "BIST_RECOVER") recover_aborts++;
        if (state == "BIST_CLEAR") clear_aborts++;
      end else if (lead < 3) begin
        check(!aborted, $sformatf("done 0 with run fallen %0d cycles before it", lead));
      end
    end
    check(recover_aborts > 0 && clear_aborts > 0,
          $sformatf("late aborts: %0d in the recover state and %0d in the clear state", recover_aborts,
                    clear_aborts));
    $display("tb_bist_ctrl: %0d late aborts, %0d in the recover state, %0d in the clear state", aborts, recover_aborts,
             clear_aborts);

    if (errors == 0) begin
      $display("tb_bist_ctrl: PASS");
    end else begin
      $error("tb_bist_ctrl: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
