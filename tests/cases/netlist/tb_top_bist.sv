// ---------------------------------------------------------------------------
// tb_top_bist.sv  TAP-driven memory BIST run on the top netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_top_bist;

  localparam int          MACROS    = 64;
  localparam int          BIST_W    = 579;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_BIST   = 4'b1000;
  localparam logic [31:0] IDCODE    = 32'h10D1_1001;

  `include "top_harness.svh"

  // Clocks
  always #0.4545 clk = ~clk;
  always #1.25 hclk = ~hclk;
  always #10 tck = ~tck;

  // Scan off
  assign scan_in = '0;

  // Injected macro fault, if any, and the result it must give
  bist_fault u_fault ();

  // ===========================================================================
  // Run
  // ===========================================================================

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("BIST FAIL: %s", message);
    end
  endtask

  function automatic string macro_name(input int index);
    int bank;
    int macro;
    bank  = index / 8;
    macro = index % 8;
    return macro < 4 ? $sformatf("bank %0d tag way %0d", bank, macro)
                     : $sformatf("bank %0d data %0d   ", bank, macro - 4);
  endfunction

  initial begin
    logic [639:0] captured;
    logic [63:0]  failed;
    logic [7:0]   first_address;
    int           expected_macro;
    int           expected_address;
    int           polls;
    bit           expect_pass;
    realtime      started;

    expect_pass      = $test$plusargs("expect_pass");
    expected_macro   = expect_pass ? -1 : u_fault.macro_index;
    expected_address = u_fault.address;

    // Resets together, then released
    repeat (20) @(posedge clk);
    trst_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;
    @(posedge clk);
    rst_n = 1'b1;

    // Identification after Test-Logic-Reset
    u_tap.reset();
    u_tap.data(32, '0, captured);
    check(captured[31:0] === IDCODE, $sformatf("IDCODE reads %h", captured[31:0]));

    // Start: run bit set and updated
    u_tap.instruction(IR_BIST);
    started = $realtime;
    u_tap.data(BIST_W, 640'd1, captured);

    // Poll for done, keeping the run bit set
    polls = 0;
    do begin
      repeat (200) @(posedge tck);
      u_tap.data(BIST_W, 640'd1, captured);
      polls++;
    end while (captured[1] !== 1'b1 && polls < 20);

    check(captured[1] === 1'b1, $sformatf("done not set after %0d reads", polls));
    check(captured[0] === 1'b1, "run bit reads back clear");
    $display("BIST done after %0.1f us (%0d reads)", ($realtime - started) / 1000.0, polls);

    // Results
    failed = captured[66:3];
    check(!$isunknown(captured[578:2]), "unknown bits in the BIST register");
    check(captured[2] === |failed, $sformatf("fail any %b against %0d fail flags", captured[2], $countones(failed)));
    for (int index = 0; index < MACROS; index++) begin
      first_address = captured[67 + 8 * index +: 8];
      $display("macro %2d  %s  %s  first failing address %s", index, macro_name(index),
               failed[index] ? "fail" : "pass", failed[index] ? $sformatf("%3d (0x%02h)", first_address, first_address) : "-");
      if (index == expected_macro) begin
        check(failed[index] === 1'b1, $sformatf("macro %0d with a stuck cell not flagged", index));
        check(first_address === 8'(expected_address),
              $sformatf("macro %0d first failing address %0d, expected %0d", index, first_address, expected_address));
      end else begin
        check(failed[index] === 1'b0, $sformatf("good macro %0d flagged", index));
      end
    end

    // Run bit cleared for the next run
    u_tap.data(BIST_W, 640'd0, captured);

    if (errors == 0) begin
      $display("BIST PASS: %0d macros, %s", MACROS,
               expected_macro < 0 ? "all pass" : $sformatf("only macro %0d flagged, first failing address %0d",
                                                        expected_macro, expected_address));
    end else begin
      $error("BIST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $error("BIST FAIL: time-out");
    $finish;
  end

endmodule
