// ---------------------------------------------------------------------------
// fakeram_32x46.sv  Behavioural model of the 32 x 46 tag macro
// ---------------------------------------------------------------------------
module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] mem [32];

  // Stuck bit from the plusargs
  // The bit is forced on the word as it is read, from +fault_from_ns on, in
  // every instance of this model. Without +tag_fault_word the model is
  // fault-free.
  bit          fault_on      = 1'b0;
  logic [4:0]  fault_address = '0;
  int          fault_bit     = 0;
  logic        fault_value   = 1'b0;
  real         fault_from_ns = 0.0;

  initial begin : fault_setup
    int word;
    int value;
    if ($value$plusargs("tag_fault_word=%d", word)) begin
      value = 0;
      void'($value$plusargs("tag_fault_bit=%d", fault_bit));
      void'($value$plusargs("tag_fault_value=%d", value));
      void'($value$plusargs("fault_from_ns=%f", fault_from_ns));
      if (word < 0 || word >= 32 || fault_bit < 0 || fault_bit >= 46 || value < 0 || value > 1)
        $fatal(1, "fakeram_32x46: stuck bit word %0d, bit %0d, value %0d out of range", word, fault_bit, value);
      fault_on      = 1'b1;
      fault_address = 5'(word);
      fault_value   = value[0];
    end
  end

  function automatic logic [45:0] read_word(logic [4:0] address);
    logic [45:0] word = mem[address];
    if (fault_on && address == fault_address && $realtime >= fault_from_ns) word[fault_bit] = fault_value;
    return word;
  endfunction

  // Read data is only defined after an enabled read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= 'x;
    end else if (ce_in) begin
      rd_out <= read_word(addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
