// ---------------------------------------------------------------------------
// whelk_lockup.sv  Scan lockup latch
// ---------------------------------------------------------------------------
module whelk_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Transparent while clk is low
  DLLx1_ASAP7_75t_R u_latch (
    .Q   (q),
    .D   (d),
    .CLK (clk)
  );

endmodule
