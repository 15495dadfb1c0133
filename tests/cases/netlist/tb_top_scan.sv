// ---------------------------------------------------------------------------
// tb_top_scan.sv  Shift through every chain of the top netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_top_scan;

  localparam int         CHAINS        = 64;
  localparam logic [3:0] IR_SCAN_SETUP = 4'b1001;

  `include "top_harness.svh"

  // Shift clock at 100 MHz; the fabric clock stays stopped, since test mode
  // clocks the fabric logic from clk
  always #5 clk = ~clk;
  always #10 tck = ~tck;

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    logic [639:0] captured;
    int           errors;

    u_check.read_view("SCAN", errors);

    // TAP reset released first
    repeat (4) @(posedge tck);
    trst_n  = 1'b1;

    // Test mode through SCAN_SETUP, read back. The design has no glitch-free
    // clock mux, so test_mode changes only while rst_n and hresetn are
    // asserted. Left out on request, for the check's own test: the fabric
    // chains then have no clock.
    u_tap.reset();
    if (!$test$plusargs("skip_test_mode")) begin
      u_tap.instruction(IR_SCAN_SETUP);
      u_tap.data(1, 640'd1, captured);
      u_tap.data(1, 640'd1, captured);
      if (captured[0] !== 1'b1) begin
        $error("SCAN FAIL: test_mode reads back %b", captured[0]);
        errors++;
      end
    end

    // Resets released, hresetn held high from here on
    @(negedge clk);
    hresetn = 1'b1;
    @(posedge clk);
    rst_n   = 1'b1;

    // Shift
    @(negedge clk);
    scan_en = 1'b1;
    u_check.shift_and_report("whelk_l1d", errors);
  end

  initial u_check.watchdog();

endmodule
