// Deliberately bad netlist for check_netlist.py: most cells are SLVT, one
// instance is the withdrawn 256x256 SRAM, and unit u_bad has only one of its
// four registers behind an enable gate. Unit u_good has all four behind gates,
// through a buffer and behind the divider gate as well.
module bad (input clk, input scan_en, input test_mode, input a, input enable, input divide, output y);
  wire n1;
  wire n2;
  wire cfg_clock;
  wire good_clock;
  wire good_clock_buffered;
  wire good_cfg_clock;
  wire bad_clock;
  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(y));
  fakeram7_256x256 u_ram (.clk(a));

  ICGx1_ASAP7_75t_R \u_clock_reset.u_cfg_gate.u_cell (.CLK(clk), .ENA(divide), .SE(test_mode), .GCLK(cfg_clock));
  DFFHQNx1_ASAP7_75t_SL \u_clock_reset.divide_enable (.CLK(clk), .D(n2), .QN(divide));

  ICGx4_ASAP7_75t_SL \u_good.gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(good_clock));
  BUFx2_ASAP7_75t_SL \u_good.clock_buffer (.A(good_clock), .Y(good_clock_buffered));
  ICGx4_ASAP7_75t_SL \u_good.cfg_gate (.CLK(cfg_clock), .ENA(enable), .SE(scan_en), .GCLK(good_cfg_clock));
  DFFHQNx1_ASAP7_75t_SL \u_good.q[0] (.CLK(good_clock), .D(n1), .QN());
  DFFHQNx1_ASAP7_75t_SL \u_good.q[1] (.CLK(good_clock_buffered), .D(n1), .QN());
  DFFHQNx1_ASAP7_75t_SL \u_good.q[2] (.CLK(good_clock_buffered), .D(n1), .QN());
  DFFHQNx1_ASAP7_75t_SL \u_good.q[3] (.CLK(good_cfg_clock), .D(n1), .QN());

  ICGx4_ASAP7_75t_SL \u_bad.gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(bad_clock));
  DFFHQNx1_ASAP7_75t_SL \u_bad.q[0] (.CLK(bad_clock), .D(n2), .QN());
  DFFHQNx1_ASAP7_75t_SL \u_bad.q[1] (.CLK(clk), .D(n2), .QN());
  DFFHQNx1_ASAP7_75t_SL \u_bad.q[2] (.CLK(clk), .D(n2), .QN());
  DFFHQNx1_ASAP7_75t_SL \u_bad.q[3] (.CLK(cfg_clock), .D(n2), .QN());
endmodule
