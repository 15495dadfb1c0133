// ---------------------------------------------------------------------------
// bist_fault_none.sv  No macro fault: every macro must pass
// ---------------------------------------------------------------------------
module bist_fault;

  int macro_index = -1;
  int address     = 0;

endmodule
