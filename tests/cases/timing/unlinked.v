// ---------------------------------------------------------------------------
// unlinked.v  Netlist holding a block whose netlist is not read
// ---------------------------------------------------------------------------
module unlinked (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R u_first (.A(a), .Y(n1));
  missing_block u_block (.a(n1), .y(y));
endmodule
