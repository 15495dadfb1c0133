// ---------------------------------------------------------------------------
// fakeram_256x128_stuck.sv  Data macro model with one stuck cell
// ---------------------------------------------------------------------------
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Stuck cell, set by the testbench in one instance only
  bit           stuck;
  logic [7:0]   stuck_address;
  int           stuck_bit;
  logic         stuck_value;

  logic [127:0] mem [256];
  logic [127:0] written;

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
