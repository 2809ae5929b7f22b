module luque_ars (clk_core, scan_in, scan_out);
  input clk_core;
  input scan_in;
  output scan_out;
  wire q0;
  wire q1;
  wire d1;
  wire d2;
  wire d3;
  SDFHx1_ASAP7_75t_L r0 (.CLK(clk_core), .D(scan_in), .SE(scan_in), .SI(scan_in), .QN(q0));
  BUFx2_ASAP7_75t_L hold1 (.A(q0), .Y(d1));
  HB1xp67_ASAP7_75t_L hold2 (.A(d1), .Y(d2));
  HB2xp67_ASAP7_75t_L hold3 (.A(q0), .Y(d3));
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk_core), .D(d3), .SE(scan_in), .SI(d2), .QN(q1));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(q1), .Y(scan_out));
endmodule
