// ---------------------------------------------------------------------------
// bist_fault_data.sv  Data macro 2 of bank 5 with a cell stuck at 1
// ---------------------------------------------------------------------------
module bist_fault;

  // Macro index 8 x bank + 4 + data macro
  int macro_index = 46;
  int address     = 8'hA7;

  // March C- reads 0 there first in its second element, so the first
  // failing address is the stuck cell's own.
  initial begin
    tb_top_bist.u_dut.u_bank_5.\u_data.g_macro[2].u_sram.u_macro .stuck_address = 8'hA7;
    tb_top_bist.u_dut.u_bank_5.\u_data.g_macro[2].u_sram.u_macro .stuck_bit     = 93;
    tb_top_bist.u_dut.u_bank_5.\u_data.g_macro[2].u_sram.u_macro .stuck_value   = 1'b1;
    tb_top_bist.u_dut.u_bank_5.\u_data.g_macro[2].u_sram.u_macro .stuck         = 1'b1;
  end

endmodule
