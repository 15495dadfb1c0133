// ---------------------------------------------------------------------------
// tb_bank_scan.sv  Shift through every chain of the bank netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_bank_scan;

  localparam int CHAINS = 8;

  // Shift clock, 100 MHz
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs held idle, scan enable high throughout
  whelk_bank u_dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .req_valid      (1'b0),
    .req_port       (1'b0),
    .req_line       (30'd0),
    .req_sector     (2'd0),
    .req_pc         (8'd0),
    .req_id         (12'd0),
    .req_op         (2'd0),
    .req_data       (256'd0),
    .req_be         (32'd0),
    .req_whole      (1'b0),
    .req_err        (1'b0),
    .req_credit     (),
    .rsp_valid      (),
    .rsp_port       (),
    .rsp_id         (),
    .rsp_op         (),
    .rsp_err        (),
    .rsp_data       (),
    .rsp_ready      (1'b0),
    .miss_valid     (),
    .miss_write     (),
    .miss_line      (),
    .miss_sectors   (),
    .miss_data      (),
    .miss_be        (),
    .miss_slot      (),
    .miss_ready     (1'b0),
    .fill_valid     (1'b0),
    .fill_slot      (5'd0),
    .fill_sector    (2'd0),
    .fill_data      (256'd0),
    .fill_credit    (),
    .evict_valid    (),
    .evict_pc       (),
    .evict_mask     (),
    .evict_credit   (1'b0),
    .cfg_enable     (1'b1),
    .idle           (),
    .clearing       (),
    .bist_active    (1'b0),
    .bist_op        (2'd0),
    .bist_addr      (8'd0),
    .bist_data      (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (),
    .bist_fail_addr (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    string path;
    int    errors;
    int    shift_errors;

    if (!$value$plusargs("chains=%s", path)) begin
      $error("SCAN FAIL: no chain view given (+chains=FILE)");
      $finish;
    end
    u_check.read_chains(path, errors);
    if (errors == 0) begin
      u_check.shift(shift_errors);
      errors += shift_errors;
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains of whelk_bank", CHAINS);
    end else begin
      $error("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $error("SCAN FAIL: time-out");
    $finish;
  end

endmodule
