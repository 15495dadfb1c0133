// ---------------------------------------------------------------------------
// whelk_rst_sync.sv  Reset synchronizer with test bypass
// ---------------------------------------------------------------------------
module whelk_rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic hold;

  // Assert at once, release on the second edge after arst_n rises
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      hold <= 1'b0;
    end else begin
      meta <= 1'b1;
      hold <= meta;
    end
  end

  // Scan patterns must control every functional flop, so the reset is held
  // inactive while test_mode is set.
  assign rst_n = hold | test_mode;

endmodule
