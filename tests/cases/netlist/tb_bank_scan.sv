// ---------------------------------------------------------------------------
// tb_bank_scan.sv  Shift through every chain of the bank netlist
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_bank_scan;

  localparam int CHAINS = 8;

  `include "bank_harness.svh"

  // Functional inputs held idle, scan enable high throughout
  assign rst_n   = 1'b1;
  assign scan_en = 1'b1;
  assign {req_valid, req_line, req_sector, req_pc, req_id, req_be, rsp_ready, miss_ready} = '0;

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    int errors;
    u_check.read_view("SCAN", errors);
    u_check.shift_and_report("whelk_bank", errors);
  end

  initial u_check.watchdog();

endmodule
