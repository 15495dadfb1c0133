// ---------------------------------------------------------------------------
// sram_32x46.sv  Tag macro with its BIST collar
// ---------------------------------------------------------------------------
module sram_32x46 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Functional port
  input  logic         ce,
  input  logic         we,
  input  logic [4:0]   addr,
  input  logic [45:0]  wd,
  output logic [45:0]  rd,

  // Memory BIST
  input  logic         bist_active,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_fail,
  output logic [7:0]   bist_fail_addr
);

  logic        macro_ce;
  logic        macro_we;
  logic [4:0]  macro_addr;
  logic [45:0] macro_wd;

  whelk_bist_collar #(
    .WIDTH     (46),
    .ADDRESS_W (5)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .func_ce     (ce),
    .func_we     (we),
    .func_addr   (addr),
    .func_wd     (wd),
    .bist_active (bist_active),
    .bist_op     (bist_op),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .macro_ce    (macro_ce),
    .macro_we    (macro_we),
    .macro_addr  (macro_addr),
    .macro_wd    (macro_wd),
    .macro_rd    (rd),
    .fail        (bist_fail),
    .fail_addr   (bist_fail_addr)
  );

  fakeram_32x46 u_macro (
    .rd_out  (rd),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wd),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
