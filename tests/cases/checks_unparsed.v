// Netlist with a connection by position, which the netlist checks must refuse to read.
module checks_unparsed (clk, d, q);
  input clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_L u_flop (q, d, clk);
endmodule
