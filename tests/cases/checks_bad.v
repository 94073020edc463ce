// Small netlist that the gating and threshold-voltage checks must reject.
module checks_bad (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clk;
  wire buffered_clk;
  wire inverted_clk;
  wire direct_clk;

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_SL u_clock_buffer (.A(gated_clk), .Y(buffered_clk));
  INVx1_ASAP7_75t_SL u_clock_inverter (.A(buffered_clk), .Y(inverted_clk));
  DFFHQNx1_ASAP7_75t_L \u_unit.gated_q[0]$_DFFE_PP_  (.CLK(gated_clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \u_unit.gated_q[1]$_DFFE_PP_  (.CLK(inverted_clk), .D(d[1]), .QN(q[1]));
  BUFx2_ASAP7_75t_SL u_root_buffer (.A(clk), .Y(direct_clk));
  DFFHQNx1_ASAP7_75t_SL \u_unit.free_q[0]$_DFF_P_  (.CLK(direct_clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_SL \u_other.free_q[0]$_DFF_P_  (.CLK(clk), .D(d[3]), .QN(q[3]));
  TAPCELL_ASAP7_75t_L u_tap ();
  fakeregfile_128x64 u_macro (.rclk(clk));
endmodule
