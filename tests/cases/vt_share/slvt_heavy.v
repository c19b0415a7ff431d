// ----------------------------------------------------------------------------
// slvt_heavy.v  Two SLVT cells of five, beside six taps
// ----------------------------------------------------------------------------

module slvt_heavy (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 // 40% of the logic is SLVT. Counting the taps would bring it to 18%.
 NAND2xp5_ASAP7_75t_SL fast_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL fast_invert (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_L invert (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L buffer (.A(n3), .Y(n4));
 DFFHQNx1_ASAP7_75t_L \out_q$_DFF_P_  (.CLK(clk), .D(n4), .QN(y));
 TAPCELL_ASAP7_75t_L tap_0 ();
 TAPCELL_ASAP7_75t_L tap_1 ();
 TAPCELL_ASAP7_75t_L tap_2 ();
 TAPCELL_ASAP7_75t_L tap_3 ();
 TAPCELL_ASAP7_75t_L tap_4 ();
 TAPCELL_ASAP7_75t_L tap_5 ();
endmodule
