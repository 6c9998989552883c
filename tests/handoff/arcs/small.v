// A two-flop netlist whose timing model the test of compare_arcs.py writes with OpenSTA
module small (input clk, input a_in, input b_in, output q_out, output r_out);
  wire n1, q1;
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(clk), .D(n1), .QN(q1));
  INV_CELL i1 (.A(a_in), .Y(n1));
  INVx1_ASAP7_75t_R i2 (.A(q1), .Y(q_out));
  DFFHQNx1_ASAP7_75t_R f2 (.CLK(clk), .D(b_in), .QN(r_out));
endmodule
