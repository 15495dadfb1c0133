// ---------------------------------------------------------------------------
// fakeram_stuck.svh  Macro model with one stuck cell
// ---------------------------------------------------------------------------
// The netlist names each macro size by its cell, so every size defines
// STUCK_RAM_NAME, STUCK_RAM_WORDS and STUCK_RAM_BITS and then includes this
// body once.
module `STUCK_RAM_NAME #(
  parameter int WORDS = `STUCK_RAM_WORDS,
  parameter int BITS  = `STUCK_RAM_BITS
) (
  output logic [BITS-1:0]          rd_out,
  input  logic [$clog2(WORDS)-1:0] addr_in,
  input  logic                     we_in,
  input  logic [BITS-1:0]          wd_in,
  input  logic                     clk,
  input  logic                     ce_in
);

  // Stuck cell, set by the testbench in one instance only
  bit                       stuck;
  logic [$clog2(WORDS)-1:0] stuck_address;
  int                       stuck_bit;
  logic                     stuck_value;

  logic [BITS-1:0] mem [WORDS];
  logic [BITS-1:0] written;

  always_comb begin
    written = wd_in;
    if (stuck && addr_in == stuck_address) written[stuck_bit] = stuck_value;
  end

  // Read data is only defined after an enabled read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= written;
      rd_out       <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

`undef STUCK_RAM_NAME
`undef STUCK_RAM_WORDS
`undef STUCK_RAM_BITS
