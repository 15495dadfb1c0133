// ---------------------------------------------------------------------------
// bist_fault_tag.sv  Tag macro of way 1 in bank 2 with a cell stuck at 0
// ---------------------------------------------------------------------------
module bist_fault;

  // Macro index 8 x bank + way
  int macro_index = 17;
  int address     = 5'h13;

  // The cell first reads wrong in the third March C- element, after the
  // second has written it to 1, at the stuck cell's own address.
  initial begin
    tb_top_bist.u_dut.u_bank_2.\u_tag.g_way[1].u_sram.u_macro .stuck_address = 5'h13;
    tb_top_bist.u_dut.u_bank_2.\u_tag.g_way[1].u_sram.u_macro .stuck_bit     = 30;
    tb_top_bist.u_dut.u_bank_2.\u_tag.g_way[1].u_sram.u_macro .stuck_value   = 1'b0;
    tb_top_bist.u_dut.u_bank_2.\u_tag.g_way[1].u_sram.u_macro .stuck         = 1'b1;
  end

endmodule
