// ---------------------------------------------------------------------------
// whelk_bist_collar.sv  Memory BIST collar of one macro
// ---------------------------------------------------------------------------
module whelk_bist_collar
  import whelk_pkg::*;
#(
  parameter int WIDTH  = 46,
  parameter int ADDRESS_W = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Functional port
  input  logic              func_ce,
  input  logic              func_we,
  input  logic [ADDRESS_W-1:0] func_addr,
  input  logic [WIDTH-1:0]  func_wd,

  // Broadcast test controls
  input  logic              bist_active,
  input  logic [1:0]        bist_op,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  input  logic              bist_clear,

  // Macro pins
  output logic              macro_ce,
  output logic              macro_we,
  output logic [ADDRESS_W-1:0] macro_addr,
  output logic [WIDTH-1:0]  macro_wd,
  input  logic [WIDTH-1:0]  macro_rd,

  // Results
  output logic              fail,
  output logic [7:0]        fail_addr
);

  localparam int WORDS = 1 << ADDRESS_W;

  logic       in_range;
  logic       bist_ce;
  logic       check_q;
  logic       expect_q;
  logic [7:0] check_addr_q;
  logic       mismatch;

  // Macro control
  assign in_range = {1'b0, bist_addr} < 9'(WORDS);
  assign bist_ce  = (bist_op != BIST_NONE) && in_range;

  // The macro is held disabled during scan shift so that capture finds known words
  assign macro_ce   = (bist_active ? bist_ce : func_ce) && !scan_en;
  assign macro_we   = bist_active ? (bist_op == BIST_WRITE) : func_we;
  assign macro_addr = bist_active ? bist_addr[ADDRESS_W-1:0] : func_addr;
  assign macro_wd   = bist_active ? {WIDTH{bist_data}} : func_wd;

  // Compare one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= bist_active && (bist_op == BIST_READ) && in_range && !scan_en;
    end
  end

  always_ff @(posedge clk) begin
    expect_q     <= bist_data;
    check_addr_q <= bist_addr;
  end

  assign mismatch = check_q && (expect_q ? !(&macro_rd) : (|macro_rd));

  // Fail flag and first failing address
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      fail      <= 1'b0;
      fail_addr <= 8'd0;
    end else if (mismatch && !fail) begin
      fail      <= 1'b1;
      fail_addr <= check_addr_q;
    end
  end

endmodule
