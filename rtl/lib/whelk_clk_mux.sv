// ---------------------------------------------------------------------------
// whelk_clk_mux.sv  Functional and test clock selector
// ---------------------------------------------------------------------------
module whelk_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk
);

  logic select_func;

  // The kit has no two-input multiplexer, so an AO22 with an inverted select
  // is used. The select is static in operation and may only change while the
  // clocks behind it are stopped or their domains are in reset.
  INVx2_ASAP7_75t_R u_select_inv (
    .Y (select_func),
    .A (select_test)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk),
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test)
  );

endmodule
