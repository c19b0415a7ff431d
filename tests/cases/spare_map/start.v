// ----------------------------------------------------------------------------
// start.v  Small layout netlist with one spare group
// ----------------------------------------------------------------------------

module small (clk, rst, a_in, b_in, scan_en);
  input clk;
  input rst;
  input a_in;
  input b_in;
  input scan_en;

  wire ra_qn;
  wire rb_qn;
  wire rc_qn;
  wire rc_tie;
  wire spare_g01_tie_lo;
  wire spare_g01_flop_0_qn;
  wire spare_g01_flop_1_qn;

  DFFHQNx1_ASAP7_75t_L \ra$_DFF_P_  (.CLK(clk), .D(a_in), .QN(ra_qn));
  DFFHQNx1_ASAP7_75t_L \rb$_DFF_P_  (.CLK(clk), .D(b_in), .QN(rb_qn));
  DFFHQNx1_ASAP7_75t_L \rc$_DFF_P_  (.CLK(clk), .D(rc_tie), .QN(rc_qn));
  TIELOx1_ASAP7_75t_L \rc$_DFF_P__1  (.L(rc_tie));
  TIELOx1_ASAP7_75t_L spare_g01_tie (.L(spare_g01_tie_lo));
  NAND2x1_ASAP7_75t_L spare_g01_nand2_0 (.A(spare_g01_tie_lo), .B(spare_g01_tie_lo));
  NAND2x1_ASAP7_75t_L spare_g01_nand2_1 (.A(spare_g01_tie_lo), .B(spare_g01_tie_lo));
  NOR2x1_ASAP7_75t_L spare_g01_nor2_0 (.A(spare_g01_tie_lo), .B(spare_g01_tie_lo));
  NOR2x1_ASAP7_75t_L spare_g01_nor2_1 (.A(spare_g01_tie_lo), .B(spare_g01_tie_lo));
  INVx1_ASAP7_75t_L spare_g01_inv_0 (.A(spare_g01_tie_lo));
  INVx1_ASAP7_75t_L spare_g01_inv_1 (.A(spare_g01_tie_lo));
  AOI21x1_ASAP7_75t_L spare_g01_aoi21_0 (.A1(spare_g01_tie_lo), .A2(spare_g01_tie_lo), .B(spare_g01_tie_lo));
  OAI21x1_ASAP7_75t_L spare_g01_oai21_0 (.A1(spare_g01_tie_lo), .A2(spare_g01_tie_lo), .B(spare_g01_tie_lo));
  XOR2x2_ASAP7_75t_L spare_g01_xor2_0 (.A(spare_g01_tie_lo), .B(spare_g01_tie_lo));
  BUFx2_ASAP7_75t_L spare_g01_buf_0 (.A(spare_g01_tie_lo));
  HB1xp67_ASAP7_75t_L spare_g01_hb_0 (.A(spare_g01_tie_lo));
  SDFHx1_ASAP7_75t_L spare_g01_flop_0 (.CLK(clk), .D(spare_g01_tie_lo), .SE(scan_en), .SI(spare_g01_tie_lo), .QN(spare_g01_flop_0_qn));
  SDFHx1_ASAP7_75t_L spare_g01_flop_1 (.CLK(clk), .D(spare_g01_tie_lo), .SE(scan_en), .SI(spare_g01_flop_0_qn), .QN(spare_g01_flop_1_qn));
endmodule
