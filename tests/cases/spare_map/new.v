// ----------------------------------------------------------------------------
// new.v  Small netlist with one new and one changed register
// ----------------------------------------------------------------------------

module small (clk, rst, a_in, b_in);
  input clk;
  input rst;
  input a_in;
  input b_in;

  wire ra_qn;
  wire rb_qn;
  wire rn_qn;
  wire rc_qn;
  wire both;
  wire held;
  wire rst_n;
  wire rn_d;
  wire rc_d;

  DFFHQNx1_ASAP7_75t_L \ra$_DFF_P_  (.CLK(clk), .D(a_in), .QN(ra_qn));
  DFFHQNx1_ASAP7_75t_L \rb$_DFF_P_  (.CLK(clk), .D(b_in), .QN(rb_qn));
  DFFHQNx1_ASAP7_75t_L \rn$_DFF_P_  (.CLK(clk), .D(rn_d), .QN(rn_qn));
  DFFHQNx1_ASAP7_75t_L \rc$_DFF_P_  (.CLK(clk), .D(rc_d), .QN(rc_qn));
  NOR2x1_ASAP7_75t_L g1 (.A(ra_qn), .B(rb_qn), .Y(both));
  NAND2x1_ASAP7_75t_L g2 (.A(both), .B(rn_qn), .Y(held));
  INVx1_ASAP7_75t_L g3 (.A(rst), .Y(rst_n));
  AND2x2_ASAP7_75t_L g4 (.A(held), .B(rst_n), .Y(rn_d));
  XOR2x1_ASAP7_75t_L g5 (.A(ra_qn), .B(rb_qn), .Y(rc_d));
endmodule
