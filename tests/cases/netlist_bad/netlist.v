// Deliberately bad netlist for check_netlist.py: three of four cells are
// SLVT, and one instance is the withdrawn 256x256 SRAM.
module bad (input a, output y);
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(y));
  fakeram7_256x256 u_ram (.clk(a));
endmodule
