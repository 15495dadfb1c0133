// ---------------------------------------------------------------------------
// whelk_tap.sv  Test access port with BIST and scan setup
// ---------------------------------------------------------------------------
module whelk_tap
  import whelk_pkg::*;
(
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         test_mode,
  output logic         bist_run,
  input  logic         bist_done,
  input  logic [63:0]  bist_fail,
  input  logic [511:0] bist_fail_addr
);

  localparam int IR_W   = 4;
  localparam int BIST_W = 579;

  localparam logic [IR_W-1:0] IR_IDCODE     = 4'b0001;
  localparam logic [IR_W-1:0] IR_BIST       = 4'b1000;
  localparam logic [IR_W-1:0] IR_SCAN_SETUP = 4'b1001;

  logic              test_logic_reset;
  logic              capture_dr;
  logic              shift_dr;
  logic              update_dr;
  logic              capture_ir;
  logic              shift_ir;
  logic              update_ir;

  logic [IR_W-1:0]   ir_shift;
  logic [IR_W-1:0]   instruction;
  logic              select_idcode;
  logic              select_bist;
  logic              select_scan_setup;
  logic              select_bypass;

  logic              bypass_shift;
  logic [31:0]       idcode_shift;
  logic [BIST_W-1:0] bist_shift;
  logic              scan_setup_shift;
  logic              dr_out;
  logic              done_sync;

  // TAP flops reset from trst_n alone and are never forced by test_mode,
  // so the port can always leave test mode.
  whelk_tap_fsm u_fsm (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .test_logic_reset (test_logic_reset),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir)
  );

  // ===========================================================================
  // Instruction register
  // ===========================================================================

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (capture_ir) begin
      ir_shift <= IR_IDCODE;
    end else if (shift_ir) begin
      ir_shift <= {tdi, ir_shift[IR_W-1:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (test_logic_reset) begin
      instruction <= IR_IDCODE;
    end else if (update_ir) begin
      instruction <= ir_shift;
    end
  end

  assign select_idcode     = (instruction == IR_IDCODE);
  assign select_bist       = (instruction == IR_BIST);
  assign select_scan_setup = (instruction == IR_SCAN_SETUP);
  assign select_bypass     = !select_idcode && !select_bist && !select_scan_setup;

  // ===========================================================================
  // Data registers
  // ===========================================================================

  whelk_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_shift <= 1'b0;
    end else if (select_bypass && capture_dr) begin
      bypass_shift <= 1'b0;
    end else if (select_bypass && shift_dr) begin
      bypass_shift <= tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= IDCODE;
    end else if (select_idcode && capture_dr) begin
      idcode_shift <= IDCODE;
    end else if (select_idcode && shift_dr) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  // Fail flags and addresses are static once the controller reports done,
  // so they are captured directly and are only meaningful with done set.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_shift <= '0;
    end else if (select_bist && capture_dr) begin
      bist_shift <= {bist_fail_addr, bist_fail, |bist_fail, done_sync, bist_run};
    end else if (select_bist && shift_dr) begin
      bist_shift <= {tdi, bist_shift[BIST_W-1:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_setup_shift <= 1'b0;
    end else if (select_scan_setup && capture_dr) begin
      scan_setup_shift <= test_mode;
    end else if (select_scan_setup && shift_dr) begin
      scan_setup_shift <= tdi;
    end
  end

  // ===========================================================================
  // Update and output, falling edge
  // ===========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_run  <= 1'b0;
      test_mode <= 1'b0;
    end else if (test_logic_reset) begin
      bist_run  <= 1'b0;
      test_mode <= 1'b0;
    end else if (update_dr) begin
      if (select_bist) begin
        bist_run <= bist_shift[0];
      end
      if (select_scan_setup) begin
        test_mode <= scan_setup_shift;
      end
    end
  end

  always_comb begin
    if (select_idcode) begin
      dr_out = idcode_shift[0];
    end else if (select_bist) begin
      dr_out = bist_shift[0];
    end else if (select_scan_setup) begin
      dr_out = scan_setup_shift;
    end else begin
      dr_out = bypass_shift;
    end
  end

  // Driven low outside the shift states, as there is no tristate pad here
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (shift_ir) begin
      tdo <= ir_shift[0];
    end else if (shift_dr) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
