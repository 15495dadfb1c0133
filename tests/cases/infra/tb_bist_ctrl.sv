// ---------------------------------------------------------------------------
// tb_bist_ctrl.sv  Unit testbench of the March C- controller
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_bist_ctrl;

  import whelk_pkg::*;

  logic       clk;
  logic       rst_n;
  logic       run;
  logic       system_idle;
  logic       block_requests;
  logic       bist_active;
  logic [1:0] bist_op;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_clear;
  logic       bank_clear;
  logic       done;
  logic       running;

  int         errors;
  int         writes;
  int         reads;
  int         clears;
  int         bank_clears;
  int         active_cycles;
  int         last_read_cycle;
  int         done_cycle;
  int         active_fall_cycle;
  int         cycle;
  int         idle_run;
  int         down_steps;
  logic [7:0] previous_addr;
  logic [255:0] cells;
  logic [255:0] written;
  logic       active_seen;

  whelk_bist_ctrl u_dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.4545 clk = ~clk;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // ===========================================================================
  // Collar model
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
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    errors      = 0;
    cycle       = 0;
    idle_run    = 0;
    cells       = '0;
    run         = 1'b0;
    system_idle = 1'b0;
    rst_n       = 1'b0;
    clear_counts();
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check(!block_requests && !bist_active && !done && !running, "outputs not idle after reset");

    // Full run with the system going idle late and once falling back busy
    #0.1;
    run = 1'b1;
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
    wait (done);
    repeat (12) @(posedge clk);
    check(writes == 256 * 5, $sformatf("%0d writes", writes));
    check(reads == 256 * 5, $sformatf("%0d reads", reads));
    // Two descending elements, plus the wrap from 0 to 255 between them
    check(down_steps == 2 * 255 + 1, $sformatf("%0d descending address steps", down_steps));
    check(clears == 1, $sformatf("%0d collar clears", clears));
    check(bank_clears == 1, $sformatf("%0d bank clears", bank_clears));
    check(active_fall_cycle - last_read_cycle >= 3, "bist_active fell before the last compare");
    check(done_cycle > active_fall_cycle, "done before bist_active fell");
    check(!block_requests && !running, "requests still blocked after the run");
    repeat (40) @(posedge clk);
    check(done && bank_clears == 1, "run restarted without a new rise of run");

    // Abort by a fall of run in the middle of the sequence
    #0.1;
    run = 1'b0;
    repeat (6) @(posedge clk);
    clear_counts();
    #0.1;
    run = 1'b1;
    wait (bist_op == BIST_READ);
    repeat (100) @(posedge clk);
    #0.1;
    run = 1'b0;
    repeat (20) @(posedge clk);
    check(!bist_active && !block_requests, "abort did not end the run");
    check(!done, "done set by an aborted run");
    check(bank_clears == 1, "no bank clear after an abort");

    if (errors == 0) begin
      $display("tb_bist_ctrl: PASS");
    end else begin
      $error("tb_bist_ctrl: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
