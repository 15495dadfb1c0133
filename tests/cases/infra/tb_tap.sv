// ---------------------------------------------------------------------------
// tb_tap.sv  Unit testbench of the test access port
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_tap;

  import whelk_pkg::*;

  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         test_mode;
  logic         bist_run;
  logic         bist_done;
  logic [63:0]  bist_fail;
  logic [511:0] bist_fail_addr;

  int           errors;

  whelk_tap u_dut (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  initial begin
    tck = 1'b0;
    forever #10 tck = ~tck;
  end

  // ===========================================================================
  // Port tasks
  // ===========================================================================

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic out;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, value[i], out);
      captured[i] = out;
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  task automatic shift_dr(input int length, input logic [1023:0] value, output logic [1023:0] captured);
    logic out;
    captured = '0;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, value[i], out);
      captured[i] = out;
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [3:0]    ir_out;
    logic [1023:0] dr_out;
    logic [1023:0] dr_in;
    logic          unused;

    errors         = 0;
    tms            = 1'b1;
    tdi            = 1'b0;
    trst_n         = 1'b0;
    bist_done      = 1'b0;
    bist_fail      = '0;
    bist_fail_addr = '0;
    repeat (2) @(posedge tck);
    #3;
    check(test_mode === 1'b0 && bist_run === 1'b0 && tdo === 1'b0, "outputs not clear in reset");
    trst_n = 1'b1;
    tap_clock(1'b0, 1'b0, unused);

    // IDCODE after reset
    shift_dr(32, '0, dr_out);
    check(dr_out[31:0] == IDCODE, $sformatf("IDCODE read %h", dr_out[31:0]));

    // IR capture value and BYPASS
    shift_ir(4'b1111, ir_out);
    check(ir_out == 4'b0001, $sformatf("IR capture %b", ir_out));
    dr_in = '0;
    dr_in[15:0] = 16'hB39D;
    shift_dr(17, dr_in, dr_out);
    check(dr_out[0] == 1'b0, "bypass capture not zero");
    check(dr_out[16:1] == 16'hB39D, $sformatf("bypass data %h", dr_out[16:1]));

    // Unassigned code selects bypass
    shift_ir(4'b0101, ir_out);
    shift_dr(9, {1015'd0, 9'b1_0110_1100}, dr_out);
    check(dr_out[8:1] == 8'b0110_1100 && dr_out[0] == 1'b0, "unassigned code is not bypass");

    // SCAN_SETUP and Test-Logic-Reset
    shift_ir(4'b1001, ir_out);
    shift_dr(1, 1024'd1, dr_out);
    check(test_mode === 1'b1, "test_mode not set");
    shift_dr(1, 1024'd1, dr_out);
    check(dr_out[0] == 1'b1, "test_mode not captured");
    tap_reset_by_tms();
    check(test_mode === 1'b0, "Test-Logic-Reset left test_mode set");
    shift_dr(32, '0, dr_out);
    check(dr_out[31:0] == IDCODE, "IDCODE not selected after Test-Logic-Reset");

    // test_mode cleared by trst_n
    shift_ir(4'b1001, ir_out);
    shift_dr(1, 1024'd1, dr_out);
    check(test_mode === 1'b1, "test_mode not set again");
    @(posedge tck);
    #2;
    trst_n = 1'b0;
    #1;
    check(test_mode === 1'b0, "trst_n left test_mode set");
    #30;
    trst_n = 1'b1;
    tap_clock(1'b0, 1'b0, unused);

    // BIST register
    shift_ir(4'b1000, ir_out);
    bist_fail = 64'h8000_0000_0000_0021;
    for (int m = 0; m < 64; m++) begin
      bist_fail_addr[8*m +: 8] = 8'(m * 3 + 7);
    end
    shift_dr(579, 1024'd1, dr_out);
    check(bist_run === 1'b1, "run not written");
    check(dr_out[0] == 1'b0 && dr_out[1] == 1'b0, "run or done captured high before start");
    bist_done = 1'b1;
    repeat (3) @(posedge tck);
    shift_dr(579, 1024'd1, dr_out);
    check(dr_out[0] == 1'b1, "run not read back");
    check(dr_out[1] == 1'b1, "done not captured");
    check(dr_out[2] == 1'b1, "fail any not captured");
    check(dr_out[66:3] == bist_fail, $sformatf("fail flags %h", dr_out[66:3]));
    check(dr_out[578:67] == bist_fail_addr, "fail addresses differ");
    tap_reset_by_tms();
    check(bist_run === 1'b0, "Test-Logic-Reset left run set");

    if (errors == 0) begin
      $display("tb_tap: PASS");
    end else begin
      $error("tb_tap: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
