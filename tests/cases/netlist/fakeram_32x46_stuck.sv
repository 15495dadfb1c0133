// ---------------------------------------------------------------------------
// fakeram_32x46_stuck.sv  Tag macro model with one stuck cell
// ---------------------------------------------------------------------------
module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Stuck cell, set by the testbench in one instance only
  bit          stuck;
  logic [4:0]  stuck_address;
  int          stuck_bit;
  logic        stuck_value;

  logic [45:0] mem [32];
  logic [45:0] written;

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
